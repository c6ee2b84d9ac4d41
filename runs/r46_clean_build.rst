r46: the flow from a clean build folder, two ECO rounds and the round choice
==========================================================================

r45's signed-off database came from stages run with earlier commits of the
flow, so ``make`` from a clean checkout did not rebuild it. r46 is what the
flow builds from an empty build folder: ``make detail_route``, then ``make
ECO_ROUNDS=2 eco``, then ``make final``, with the default thread counts
(``THREADS=8``, ``ROUTE_THREADS=14``). Up to the ECO the flow is that of
commit b91e355; the ECO's rounds are unchanged since then. The final stage now
takes the round that misses the fewest sign-off figures (below).

Stages up to the route
----------------------

.. code-block:: text

   stage          seconds   result
   synthesis          135
   floorplan to scan
   stitching          274
   placement        1,210   WNS -91.7 ps, TNS -19.72 ns at SS
   tree             1,296
   setup repair       774
   hold repair        361
   global route       738   WNS -101.1 ps before repair, -15.7 ps after (TNS -42.9 ps), no overflow
   detailed route   3,757   0 violations after 8 iterations (45,352, 10,498, 9,296, 325, 17, 2, 2, 0),
                            1,017,767 um of wire, 35.9 GB peak

Placement and global route give r45b's figures to the digit: the flow repeats
with the thread count pinned. Synthesis to the routed database took 8,545 s (2.4 h).

ECO round 1
-----------

.. code-block:: text

   pass                 seconds  result
   report fast before       198  FF: hold -12.0 ps, 117 slew pins
   preswap                  325  SS: WNS -111.9 ps, TNS -36.6 ns, 923 slew pins;
                                 748 swaps, after which -56.1 ps
   slow                   1,174  916 cells added, 2 removed, 312 resized; 2,197 nets;
                                 estimate -24.6 ps (TNS -508.6 ps), 10 slew pins
   extract, fast        219, 468  437 cells added, 873 nets; estimate hold +8.3 ps
   route                  2,428  3,056 nets, one session, 0 violations after
                                 iteration 7 (21,126 after the first); 1,028,568 um
   swap                     237  14 swaps: -34.8 ps
   reports after        200, 183  SS -34.9 ps, TNS -452.1 ps, 40 slew pins, hold
                                 +22.3 ps; FF hold +8.3 ps, 46 slew pins

The worst path at SS after round 1 runs from
``u_lane0/u_update_control.step_q[4]_reg`` to
``u_lane0/u_event_builder.data_q[1][57]_reg`` (-34.9 ps). Past
``u_lane0/_46877_`` (AND3x4) it passes eight buffers in series,
``load_slew2183`` down to ``load_slew2175``, each driving 9 to 15 loads and the
next buffer: about 240 ps of the path. Placement's ``repair_design`` built that
chain, and no later repair undid it.

A probe on round 1's database (a scratch session, no database written) drove
all ten buffers of that chain straight from ``_46877_``'s output and timed the
changed nets by the ECO's estimate: the path to ``data_q[1][57]`` then read
+135.3 ps, and the design's WNS -11.1 ps, on ``egress_tuser[5]_reg`` behind
another such chain (``wire2993`` to ``load_slew2987``, seven BUFx6f in series
on the net of ``u_lane0/_46885_``). No pass of the flow flattens a chain.

ECO round 2
-----------

.. code-block:: text

   pass                 seconds  result
   report fast before       205  FF: hold +8.3 ps, 46 slew pins
   preswap                  204  no swap
   slow                     373  6 cells added; 17 nets; estimate WNS 0.0 ps, no slew pin
   extract, fast        174, 370  1 cell added, 2 nets; estimate hold +8.3 ps
   route                  1,911  19 nets, one session, 0 violations
   swap                     241  15 swaps: -46.8 to -36.3 ps
   reports after        193, 189  SS -36.3 ps, TNS -360.2 ps, 17 slew pins, hold +22.5 ps;
                                 FF hold +8.4 ps, 44 slew pins

The route of the 19 changed nets read -46.8 ps where the estimate had read
0.0 ps: the router moves nets next to the changed ones.

Round choice
------------

``flow/final.tcl`` reads each round's figures after its route
(``figures_after_slow.txt`` and ``figures_after_fast.txt``) and takes the
round that misses the fewest of: setup at SS, hold at SS or FF, slew at SS,
slew at FF, and capacitance; ties go to the least setup TNS at SS, then to the
fewest slew pins, then to the later round. It fails on a missing or unparsed
figure file. On three made-up rounds it took the one with one miss over two
with three, and stopped with "has no tns", "is missing" and "gives hold as x" on a
damaged, a deleted and a non-numeric file.

.. code-block:: text

   round      WNS SS       TNS SS    hold SS    hold FF  slew SS  slew FF    cap  misses
   eco         -34.9       -452.1       22.3        8.3       40       46      0       3
   eco2        -36.3       -360.2       22.5        8.4       17       44      0       3 chosen

Both rounds miss setup at SS and slew at both corners; round 2 has the lesser
TNS. The final stage (``make final``) wrote the final database from it.

Sign-off (r46s)
---------------

``signoff run signoff/book_engine.toml --record --out
build/signoff/book_engine`` on the final database ended SIGNOFF OPEN: 26
checks pass, slack and electrical are open under the two rows that
``signoff/pending`` now holds, and frozen, antenna, rebuilt, levels, faults and
record do not apply. ``runs/signoff.csv`` holds its figures.

.. code-block:: text

   figure                           r45u (earlier flow)    r46s
   setup at SS, func (ps)           +0.6                   -36.3 (17 endpoints, TNS -0.36 ns)
   setup at TT, FF (ps)             +153.2, +195.4         +47.5, +77.9
   setup at SS, scan modes (ps)     met                    +19.7
   hold at SS, TT, FF (ps)          +28.4, +16.0, +3.1     +22.5, +12.8, +5.7 (scan_capture)
   slew pins at SS, TT, FF          0, 0, 0                17, 21, 44
   power (mW, workload, TT)         47.96                  47.93
   IR drop, worst rail              1.57%                  1.56%
   DRC markers in 17 stock rules    84,721                 85,032 (0 judged)
   wire (um)                        1,026,308              1,028,401

The worst setup path runs from the input ``egress_tready`` to
``egress_tuser[7]_reg``; the worst slew pin is ``_4860_/A1`` (341.4 ps at SS,
385.1 ps at FF).

The project's scripts on the final database, run beside sign-off with the
Makefile's commands (the clock reports directly with ``openroad``):

.. code-block:: text

   clock report      fails at each corner: lane 1's skew 78.7, 63.3, 54.6 ps
                     against 60, 50, 40; across the boundary 77.8, 66.7, 59.7;
                     PD_AON 46.7, 41.9, 39.5 (met); SRAM lead spread 25.2 ps at
                     SS (met); lane 1's queue SRAM leads by 118.8 ps at SS
                     against 85 to 115; sink slew 64.2 ps at SS (met)
   cell report       105,102 placed cells, SLVT 5.4%; placed_cells open as listed
   bump sources      equal to signoff/power_sources.toml

A third ECO round was not run; three rounds of the same flow read -55.9 ps at
SS in sign-off. The chain-flattening probe is not part of the flow.

The whole ``make signoff`` on the final database (r46m)
-------------------------------------------------------

The ``signoff`` target of the Makefile then ran whole on r46's final database
(``make -o build/final/book_engine.odb MAKE='make -o
build/final/book_engine.odb' signoff``). The ``-o`` arguments keep make from
rebuilding the ECO rounds and the final stage: their content stamps now hash
``flow/eco.tcl`` and ``flow/final.tcl`` as committed, which differ from the
text that r46's rounds ran only by the figure-file reader moved into
``flow/figures.tcl``. Without the second ``-o``, the sub-make of the views
began round 1 again, and that attempt was stopped. Every step of the target ran,
one after the other, in 79 minutes (4,745 s; the sign-off run 2,292 s of it).
The target ended with ``signoff: failed: clock_report``; every other step passed
or was open under ``signoff/pending``.

.. code-block:: text

   step              result
   views             SS, TT and FF each in a session of its own; GDS, netlist,
                     UPF, LEF, Liberty and SPEF of each corner; the readbacks
                     pass: LEF 156.600 x 235.440 um, 789 signal pins, VDD,
                     VDD_L1 and VSS on M9; each Liberty view 792 pin bits and
                     2,378 arcs; netlist 105,112 instances and 106,856 signal
                     nets, as the database; UPF: PD_LANE1's 50,744 elements
                     equal the database's group, and iso_lane1's 241 cells are
                     the database's clamps
   IR report         at 1.25 times the workload (67.17 mW at TT: 41.62 mW by
                     the workload's activity on the RTL, 53.73 mW with each
                     SRAM at 3.5 mW): VDD 1.88% (13.16 mV), VDD_L1 0.82%
                     (5.73 mV), VSS 1.88% (13.17 mV); supply drop plus ground
                     rise at one instance VDD 2.85%, VDD_L1 1.96%
   clock report      fails at SS, TT and FF with r46s's figures above
   bump sources      equal to signoff/power_sources.toml
   signoff           SIGNOFF OPEN, 27 pass; slack and electrical open with
                     r46s's figures; record passes (20 items)
   cell report       105,102 placed cells, SLVT 5.4%; placed_cells open as listed
   reset check       pass: each reset held 40 ns from an unknown start, 800
                     cycles watched without an error
   isolation sim     pass: 50,744 lane-1 cells forced unknown (2,429 of them
                     outside u_lane1/), lane 0's workload with no always-on
                     output unknown; structure 241 clamps, 0 faults
   power sequence    pass: off request to acknowledge 55 cycles, clamps open 19
                     cycles and power event code 3 277 cycles after the request
                     is withdrawn, first lane-1 beat after 325; 209 of 241 clamp
                     inputs unknown before the lane-1 reset
   scan shift        pass: 8 chains, 10,987 flops, no mismatch
   scan enable       pass: 10,994 enable pins reached from scan_en in
                     scan_capture; at the 5,797 always-on pins worst setup
                     +5,599.0 ps and hold +105.5 ps; none of 186 nets mixes the
                     domains; its test refuses both damaged inputs

The clock report is a rule of the project's own that stands open in
``signoff/pending`` (``clock_tree``), but the script did not read that list, so
``make signoff`` exited with an error while sign-off itself was OPEN. The
script now takes a miss on the final database as open where that list holds a
``clock_tree`` row, and fails as before at every other stage or without the
row. At FF on r46's final database it ended "OPEN 2 figures over the clock
budget" (exit 0) with the list as committed, and "ERROR 2 figures over" (exit
1) with a copy of the list without the row; on r46's hold-repair database it
failed with the row listed (47.0 ps across the boundary at FF against 40).
The Makefile's rule then wrote the three reports on the final database again,
each ending OPEN; the rest of the target was not run again.

Trial: flattening buffer runs in ECO round 1 (r47, stopped)
------------------------------------------------------------

A probe on r46's detailed route at SS (the extraction on untouched nets, the
ECO's estimate on changed ones, no database written) moved each buffer after
the first of every run of three or more buffers in series, on the paths to the
2,540 endpoints under 20 ps, to the net that feeds the run's first buffer: 849
buffers in 214 runs. Before any repair, WNS went from -111.9 to -55.4 ps and
TNS from -36.6 to -5.5 ns; slew pins rose from 923 to 1,000.

The same move, as a step ahead of ``repair_design`` in the ECO's SS pass, ran as
r47 in a separate build folder from r46's detailed route (699 buffers moved on
the paths to 1,393 endpoints under 20 ps after the threshold-voltage swaps). Its
repair ended at -46.1 ps (TNS -1,443.9 ps) by the estimate, against -24.6 ps
(TNS -508.6 ps) for r46's round 1 without the move, and its detailed route
stopped at once with DRT-0222 on 35 buffer outputs that the move had left
without a load. The trial was stopped there, and the step is not in the flow.
