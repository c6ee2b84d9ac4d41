r40: a second ECO round on r38's database
=========================================

r38's ECO left setup at SS at -96.8 ps after its route, where the resizer's
estimate before the route had read -25.6 ps, and 60 slew pins at SS. r40 runs
the ECO again on r38's final database (``ECO_ROUNDS`` = 2, in ``build/eco2/``),
so that the nets that r38 changed are timed by their extraction. Two changes
came with it: the SS repair keeps a 20 ps setup margin and a 10% slew margin
(commit d066019), and a cell that a repair only swaps to another threshold
voltage in its place keeps its nets' wires (commit cea24bd). The kit's three
flavours of a cell differ only in their threshold-voltage marker layers (read
from the three cell LEFs: the 424 pairs differ in nothing else).

How it ran
----------

In the clone whose build folder is r34's, with ``THREADS=8`` and
``ROUTE_THREADS=14``: ``make -o build/eco/book_engine.odb -o
build/eco/counts_route.txt -o build/eco/eco.rpt build/final/book_engine.odb``,
which keeps r38's first round as it stands (its stage stamp would rerun it,
since ``flow/eco.tcl`` changed) and runs the second round and the final stage.

* The first start, at d066019, unrouted every net of a resized cell. Its SS
  pass made 648 resizes, 634 of them threshold-voltage swaps, and left 1,916
  nets without wires. It was stopped after that pass, before the route, and
  the SS pass ran again at cea24bd with ``-o build/eco2/swapped.odb`` (the
  passes before it are unchanged by that commit). Both SS sessions are in
  ``build/eco2/runtime.txt`` (964 and 847 s).
* The route's first attempt stopped with DRT-1231 on
  ``u_rst_n_clk_sync.stage1_q_reg/SE`` (net ``net8933``), a pin that no pass
  had touched and that r38's second attempt had also named; the Makefile's
  second attempt destroyed that net's wires and routed to no violation.

Passes
------

.. code-block:: text

   pass                    seconds  peak GB  result
   report fast before          363      3.2  hold +8.2 ps at FF, 63 slew pins
   preswap (SS)                592      4.2  4 swaps: WNS -96.8 ps, TNS -34.1 to -34.0 ns
   apply before                  7      0.5
   slow (SS repair)            847      4.5  repair_design: 167 slew pins with the margin, 245 buffers
                                             in 163 nets, 12 resized; repair_timing: 22 buffers,
                                             648 resized (634 threshold-voltage swaps), 17 pin
                                             swaps, 4 clones; by the resizer's estimate WNS +1.1 ps,
                                             TNS 0, no slew pin. Legalized: 271 cells added, 22
                                             resized, 632 swapped in place, 542 nets changed
   extract fast repaired       362      3.0
   fast (FF hold repair)       651      4.3  32 hold buffers for 39 endpoints (36 cells), 72 nets;
                                             hold +10.0 ps at FF by the estimate
   route, attempt 1          1,852     36.1  DRT-1231 at 90% of the first iteration
                                             (5,598 violations at 80%)
   route, attempt 2          3,650     37.0  612 nets routed, no violation after iteration 6
   swap (SS)                   637      4.2  93 swaps
   apply routed                  4      0.5
   report slow after           289      3.3
   report fast after           273      3.2

Route, attempt 2 (14 threads): pin access 7 min, then

.. code-block:: text

   iteration        violations  minutes
   0                     7,174     20.1
   1                       648     21.0
   2                       408      5.4
   3                        23      3.7
   4, 5                   2, 2      1.1
   6                         0      1.1
   wire (um), vias       1,027,399, 1,341,129 (r38: 1,026,236, 1,332,729)

The first iteration's violations again came in bands of the die (2,250 at 30%,
3,830 at 60%, 5,598 at 80% in attempt 1, alike in attempt 2), on M2 to M7,
shorts the most. They were not read by location.

ECO figures
-----------

From ``build/eco2/eco.rpt``; each corner extracted in a session of its own:

.. code-block:: text

                                   before (r38's final)   after the second round
   WNS at SS (ps)                  -96.8                  -94.9
   TNS at SS (ns)                  -34.1                  -33.7
   worst hold at SS (ps)           +28.6                  +28.8
   slew pins over at SS            60                     14
   worst hold at FF (ps)           +8.2                   +8.6
   slew pins over at FF            63                     31
   router violations               0                      0
   WNS at SS after the route,      -93.5 (TNS -39.8 ns)
   before the 93 swaps

Setup after the route again reads far worse than the resizer's estimate
(-93.5 against +1.1 ps). The worst path runs from
``u_lane0/lookup_upper_copy[0]_reg`` to
``u_lane0/u_lane_ingress.sequence_table[6][25]_reg``. The repair split the
loads of ``u_lane0/load_slew4572`` and added a load to the net of
``u_lane0/_50558_`` (an INVx13 at x = 109.4 um driving 43 loads across 74 um);
that net, now without wires, was timed by its estimate. Routed, the stage into
``load_slew4572`` takes 194.9 ps (161.6 ps in r38) and the next, into
``load_slew4571``, 105.6 ps. r42 reads the cause from the estimate itself.

Clock report and project scripts
--------------------------------

The final stage wrote the database, DEF, netlist and GDS from ``build/eco2/``.
Then, with the Makefile's commands in the same clone, beside the sign-off run:

.. code-block:: text

   script                     result
   clock report, SS           over: PD_AON skew 71.5 ps (budget 60), across the boundary 70.9;
                              lane 1 49.8, SRAM lead spread 11.4, sink slew 64.1 ps met
   clock report, TT           over: PD_AON 61.1 ps (50), across 58.1; lane 1 38.1 met
   clock report, FF           over: PD_AON 56.5 ps (40), across 50.7; lane 1 32.0 met
   bump sources               pass
   cell report                pass: 105,247 cells (+1.2% against 104,000), SLVT 6.0%
   reset check                pass (presetn 35.5 ns)
   isolation simulation       pass: 50,489 lane-1 cells unknown, 241 clamps and no fault,
                              update period 34 and latency 38 cycles
   power sequence simulation  pass
   scan shift simulation      pass: 8 chains, 10,987 flops

Sign-off run r40s
-----------------

``signoff run signoff/book_engine.toml --record`` from the repository's root,
with ``build`` linked to r34's build folder (4,277 s, beside the scripts and
views). It ended **SIGNOFF OPEN**: 26 checks pass, and slack and electrical
are open, both on the pending list.

.. code-block:: text

   check        r38s (first round)               r40s (second round)
   routing      pass, 1,026,236 um               pass, 1,027,400 um, 0 router violations
   drc          pass, 85,691 stock markers       pass, 85,935 stock markers, 0 judged
   lvs          pass                             pass
   gatesim      pass                             pass
   clocks       pass                             pass
   slack        setup SS -96.8 ps (823 ends,     setup SS -94.9 ps (918 endpoints, -33.7 ns);
                -34.1 ns); hold met              hold met: SS +28.8, TT +17.1, FF +8.6 ps
   electrical   slew 60/21/63 pins SS/TT/FF      slew 14/8/31 pins (worst clone13411/A, 363.0 ps
                                                 at SS, 381.5 at FF), capacitance met
   power        47.9 mW                          48.0 mW (47.95)
   ir           VDD 1.56%, VDD_L1 0.43%,         VDD 1.56%, VDD_L1 0.43%, VSS 1.13%
                VSS 1.13%

The worst slew pins sit on the nets that the second round changed and timed by
estimate: ``clone13411/A`` and ``u_lane0/load_slew4572/A`` (359.2 ps at TT),
the far load of ``u_lane0/_50558_``'s net.

The hand-off views of this database were rebuilt with the Makefile's
commands, one session a corner, and each read back once (database, abstract,
netlist, UPF); every step exited 0. The IR report reads 1.875% (13.1 mV) on
VDD at 34.0 mW, 0.893% (6.2 mV) on VDD_L1 at 33.2 mW and 1.943% (13.6 mV) on
VSS at 67.2 mW, at 1.25 times the workload.

What was not run
----------------

* ``make signoff`` as one command: the first round is r38's, kept by ``-o``;
  the second round's SS pass ran again by hand after its first start was
  stopped; sign-off, the clock reports, the scripts and the views ran as
  separate commands.
* r40 ran without the estimate's wire RC of r42 (commit 08f34cb), which came
  after it: the ECO as committed now estimates the changed nets with that RC.
* The first iteration's violations by location.
