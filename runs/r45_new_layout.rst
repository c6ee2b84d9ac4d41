r45: a new layout with the drain fix, the timed scan enable and lane 1's own scan-enable net
============================================================================================

r44's layout predates three repairs. Resync control no longer raises
``recovery1_snap_ready`` for a cycle on its return to idle during a lane-1
drain (``rtl/resync_control.sv``, test ``drain_snapshot``). ``scan_capture``
times ``scan_en`` with 2.5 ns on both clocks, and ``pclk`` has the waveform of
``clk`` in the scan modes. Scan stitching gives lane 1 a scan-enable net of its
own (``scan_en_lane1``, driven by ``scan_en_lane1_buffer`` in ``PD_LANE1``), so
that placement's repair buffers the two domains' trees apart. The RTL change
needs a new synthesis, so the layout was run again from synthesis. The build
folder of this machine held no earlier stage.

Two runs share synthesis, floorplan, the power grid and global placement
(``make THREADS=8 synth``, then ``make THREADS=8 place``):

- r45 stitched the scan chains at commit bce9405, with the lane-1 buffer at the
  centre of its 5,197 loads, and ran the tree and global route at commit
  170ba64 (``make -o build/place/book_engine.odb THREADS=8 cts global_route``).
  CI's floorplan rules then failed ``macro_keepout`` on its stitched database:
  the centre lies inside ``u_lane1/u_level_store.u_level_sram_1``. Placement
  had legalized the buffer, so r45's placed database is legal.
- r45b stitched again from r45's global placement at commit f519d5f, with the
  buffer at the load nearest the centre (``make BUILD=... -o
  .../global_place/book_engine.odb THREADS=8 cts global_route``). Its tree
  left lane 1's first level SRAM at a lead of 81.3 ps at SS, outside the 85 to
  115 ps window, and the clock report failed (spread 32.2 ps against 30). The
  tree stage had settled each SRAM's lead once, in order, and the queue SRAM's
  later move onto the same net delayed the first. ``flow/cts.tcl`` now repeats
  the settle pass until no buffer moves (three passes at most) and settles once
  more after the moves for sink slew, refusing an option over the slew limit.
  r45b's tree was built again with that change.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - r22 and r34 (earlier RTL)
     - r45
     - r45b
   * - synthesized cells (flops)
     - 100,242 (10,987)
     - 99,847 (10,987)
     - as r45
   * - placement: WNS, TNS at SS
     - -2.0 ps, -2.6 ps (r22)
     - -90.6 ps, -13.45 ns
     - -91.7 ps, -19.72 ns
   * - placed cells; lane-1, always-on utilization
     -
     - 99,625; 65.6%, 65.3%
     - 99,619; 65.6%, 65.3%
   * - scan-enable nets after placement, mixed domains
     - 44 nets with 8 or more lane-1 loads and an always-on one (r44's final database)
     - 185 nets, none
     - 185 nets, none
   * - setup repair after the tree, hold repair: WNS at SS, hold at FF
     -
     - +0.4 ps, +9.9 ps
     - +0.3 ps, +9.7 ps
   * - clock report after hold repair
     - every figure met (r34, placement estimate)
     - met at SS, TT and FF: at SS skew 54.5 ps lane 1, 40.2 PD_AON, 50.1 across the domains, SRAM lead spread 16.6 ps; across the domains 39.3 ps at TT, 35.3 at FF
     - met at SS: skew 59.3 ps lane 1, 41.6 PD_AON, 58.0 across, spread 14.3 ps; across the domains 51.7 ps at TT against 50 and 47.0 at FF against 40, over
   * - global route: WNS before and after repair, TNS after
     - -29.8 ps after repair (r34)
     - -141.2 ps, -0.6 ps, -0.8 ps
     - -101.1 ps, -15.7 ps, -42.9 ps
   * - global route overflow; worst hold at SS
     - none
     - none; +24.7 ps
     - none; +9.7 ps

Synthesis to global route took 5,100 s for r45 (synthesis 183 s, placement
1,705 s, the tree 958 s, its setup repair 897 s, hold repair 384 s, global
route 641 s), against about 2.8 h recorded for r22 and r34.

The worst placed paths run from ``u_lane1/lookup_upper_copy[0]_reg`` to the
sequence table (``u_lane1/u_lane_ingress.sequence_table[20][20]_reg``, 52
levels), the path that r22's first placement had missed by 111.1 ps in lane
0. The tree's setup repair met it.

Checks on the new databases
---------------------------

``scripts/scan_enable_check.tcl`` on r45's stitched, placed and global-route
databases:

.. code-block:: text

   scan_stitch   10994 enable pins reached from scan_en; none of 2 scan-enable nets mixes the domains
   place         worst slack 5585.1 ps setup, 105.6 ps hold at the 5797 with a clock edge; none of 185 nets mixes
   global_route  worst slack 5599.0 ps setup, 105.5 ps hold; none of 185 nets mixes

The 5,197 lane-1 enable pins get no clock edge in OpenROAD's timer, since
lane 1's gate is held open in the scan modes and the kit's Liberty then passes
no rising edge. Their slack is sign-off's, whose view of the gate mends that
arc. The check's test refuses ``scan_en`` held at 0 (10,994 of 10,994 pins
untimed) and a lane-1 pin moved onto the always-on net.

The early sign-off on r45's stitched database, with ``pclk`` created as a
clock of its own in the scan modes, failed ``constrained``:

.. code-block:: text

   fail crossings/scan_capture: clk to pclk: no bound on the paths to presetn_pclk_reg/SE,
        request_address[0]_reg/SE and 88 more; pclk to clk: no bound on the paths to
        acknowledge_reg/SE, clk_reset_copy_0_reg/SE and 10902 more

A one-period bound between the clocks cannot hold with 2.5 ns of outside
delay on ``scan_en``. With ``pclk`` generated from ``clk`` in the scan modes,
the same run passed ``constrained`` (33 of 33 items), ``exceptions`` and
``sdc``.

``make upf-test`` on r45's stitched database (the views' UPF written for the
netlist and read back against the ``PD_LANE1`` group):

.. code-block:: text

   PASS  generated: read-back exit 0 with "upf passed"
   PASS  rtl_level: read-back exit 1 with "element {u_lane1} is not an instance of the netlist"
   ...
   power_intent_test: 8 passed, 0 failed

On the placed database the generated UPF lists 48,349 elements in
``PD_LANE1``, 489 of them outside ``u_lane1/``, and names 241 clamps.

``signoff run --only lock,design,bench,coverage,mutants`` on the current RTL:
every check passes, 11 bench runs, lines 99.4% and branches 99.0%, mutants
100% of the draw and 95% of control logic (survivor 95, as in r26).

Detailed route
--------------

r45 went to detailed routing (``make -o build/global_route/book_engine.odb
ROUTE_THREADS=14 detail_route``), since its tree met the budget at every corner
and global route left -0.6 ps. It routed to no violation in 4,004 s (35.8 GB
peak), against 9,070 s for r34's tree in r37:

.. code-block:: text

   iteration        violations  minutes
   0                    44,969     15.8
   1                    11,189     17.2
   2                     9,457     15.0
   3                       310     10.4
   4 to 7          4, 1, 1, 0       2.7
   wire (um), vias       1,017,034, 1,303,874

The ECO's first two passes then ran on it (``make -o
build/detail_route/book_engine.odb THREADS=8 build/eco/swaps_before.txt``),
each with its own extraction:

.. code-block:: text

   pass                 seconds  result
   report fast before       246  setup +196.8 ps, hold -5.6 ps, 125 slew pins at FF
   preswap                  398  setup -130.3 ps (TNS -65.8 ns), hold +25.0 ps, 1,000 slew pins at SS;
                                 1,101 Vt swaps chosen, after which -64.4 ps (TNS -7.5 ns), 925 slew pins

The route reads 130 ps worse than global route, as r34's did (-29.8 to
-83.9 ps), since the stages before the route estimate with the kit's wire RC.
The worst hold at FF is on the input ``ingress0_tdata[44]``. A probe of the
extraction puts the 125 FF slew pins on five nets that repair buffers drive,
each with loads in one domain, and none of the 185 nets of the scan enable's
tree. At SS the pins lie mostly on nets that an INVx1 or an AO21x1 drives over
a long wire.

The passes of the first round up to its route then ran as well (``make -o
build/detail_route/book_engine.odb THREADS=8 build/eco/repair_fast.odb``):

.. code-block:: text

   pass                 seconds  result
   apply before               5  the 1,101 swaps
   slow                     753  874 cells added, 288 resized, 452 swapped; 2,125 nets changed;
                                 estimate -31.1 ps (TNS -1.41 ns), hold +11.3 ps, 0 slew pins
   extract fast repaired    200
   fast                     438  416 cells added; 831 nets changed; estimate hold +10.0 ps, 0 slew pins

First round's route and second round
------------------------------------

The route of the first round's 2,944 changed nets then ran (``make -o
build/detail_route/book_engine.odb -o build/eco/repair_fast.odb THREADS=8
build/eco/eco.rpt``). The router stopped twice with DRT-1231 on nets that no
pass had touched (``u_lane0/u_event_builder.data_q[1][68]_reg/SE`` in the first
iteration of session 1, ``u_lane1/u_lane_ingress.sequence_table[18][16]_reg/SI``
in the third iteration of session 2). Session 3 destroyed both nets' wires and
routed to no violation in 37 minutes (20,847, 1,955, 1,069, 29, 3, 2, 2, 0;
1,026,543 um of wire). The three sessions took 5,539 s.

The second round (``make -o build/detail_route/book_engine.odb -o
build/eco/book_engine.odb -o build/eco/eco.rpt THREADS=8 build/eco2/eco.rpt``)
routed its 365 changed nets in one session (1,753 s) to no violation.

.. code-block:: text

   figure                      detailed route   round 1, estimate   round 1, routed   round 2, routed
   WNS at SS (ps)                    -130.3            -31.1              -6.2             -52.8
   TNS at SS (ps)                   -65,828           -1,410             -14.6          -1,702.4
   slew pins at SS                    1,000                0                24                48
   hold at FF (ps)                     -5.6            +10.0              +2.7              +3.3
   slew pins at FF                      125                0                30                75

Round 1's route read -55.2 ps before its 44 swaps after the route, and -6.2 ps
after them, on ``u_level_sram_3``'s ``addr_in[2]`` in lane 0. Round 2's
estimate before its route was +13.6 ps. Its route then read -52.8 ps from
``u_update_control.step_q[3]_reg`` to ``u_event_builder.data_q[1][80]_reg``,
so the router's moves of nets next to the changed ones cost more than the
round repaired. The final database (``make ... ECO_ROUNDS=1 final``, 44 s) is
therefore written from round 1.

Sign-off on round 1's database (r45s)
-------------------------------------

``signoff run signoff/book_engine.toml --record`` ran from the repository's
root on the final database of round 1 (2,243 s), beside the views and their
readbacks (``make -o build/detail_route/book_engine.odb -o
build/eco/book_engine.odb -o build/eco/eco.rpt ECO_ROUNDS=1 -k views``) and the
Makefile's clock report, bump-source check and scripts, each with the
Makefile's command and the same ``-o`` arguments.

It ended SIGNOFF OPEN: 26 checks pass, and slack and electrical are open.

.. code-block:: text

   figure                           r44s (earlier RTL)   r45s
   setup at SS, func (ps)           -3.0                 -6.2
   endpoints that miss              9, -15.9 ps          4, -14.6 ps
   setup at TT, FF (ps)             +106.7, +157.1       +153.6, +195.9
   hold at SS, TT, FF (ps)          +29.1, +17.4, +10.0  +27.8, +15.6, +2.7
   slew pins at SS, TT, FF          64, 64, 72           24, 16, 30
   capacitance pins over            0                    0
   power (mW, workload, TT)         47.97                47.96
   IR drop VDD, VDD_L1, VSS         1.56, 0.43, 1.13%    1.57, 0.43, 1.11%
   DRC markers in stock rules       86,318 in 18         84,702 in 17 (0 judged)
   wire (um)                        1,029,146            1,026,543

Sign-off's setup, hold and slew figures equal the ECO's own extraction. The
worst setup path runs from ``u_lane0/u_update_control.step_q[4]_reg`` to
``u_lane0/u_level_store.u_level_sram_3``'s ``addr_in[2]``, every cell on it
already SLVT, so the swap pass after the route had nothing left to swap there.
The other three endpoints are lane-1 working-array registers
(``u_insert_engine.level[1111]_reg`` and its neighbours) at the end of the
reset's chain of 25 repair buffers from ``u_power_control.reset_q_reg``. The
worst slew pins are ``u_lane0/_77556_/B`` at SS (371.8 ps) and
``u_lane1/_73362_/C`` at FF (364.2 ps), 29 of the 30 FF pins on one lane-1
net. The worst hold at FF is ``u_lane0/job_edit_price[11]_reg`` to
``u_lane_ingress.state_table[5][0]_reg/SI``, a shift path.

The project's scripts on the final database:

.. code-block:: text

   clock report      fails. SS: lane 1 52.5, PD_AON 55.8 against 60 (met), across
                     the boundary 61.9 (over); TT: 43.7, 46.9, 49.8 against 50
                     (met); FF: 38.8 (met), 42.3, 43.1 against 40 (over); SRAM
                     lead spread 20.5 / 19.4 / 18.3 ps (met), but 2 / 2 / 3 SRAMs
                     lead outside their window (lane 0's level SRAMs 1 and 3 and
                     its queue SRAM lead 75.6, 72.5 and 75.6 ps at FF against 42
                     to 72); sink slew 68.9 ps at SS against 85 (met)
   cell report       104,767 placed cells (+0.7% on the corrected plan), SLVT
                     5.7%; placed_cells open as listed
   reset check       pass
   isolation sim     50,537 lane-1 cells unknown, 241 clamps, 0 faults: pass
   power sequence    pass
   scan shift        8 chains, 10,987 flops: pass
   scan enable       10,994 enable pins reached from scan_en in scan_capture;
                     at the 5,797 always-on pins worst setup +5,619.8 ps and hold
                     +105.2 ps; none of 187 nets mixes the domains; its test
                     refuses both damaged inputs: pass
   bump sources      equal to signoff/power_sources.toml
   views             SS, TT and FF each in a session of its own, IR report and
                     four readbacks: every step exited 0; PD_LANE1's 50,537 UPF
                     elements equal the database's group, and the UPF's 241
                     isolation cells are the database's clamps; IR report VDD
                     1.89%, VDD_L1 0.80%, VSS 1.88% at 1.25 times the workload

The tree met every figure after hold repair by the placement estimate
(skew across the domains 50.1, 39.3 and 35.3 ps). On the route and the ECO it
misses the skew across the domains at SS and FF, PD_AON's skew at FF, and
three SRAM leads, which the placement estimate had held in their windows.

Second round without margins, and its sign-off (r45t)
-----------------------------------------------------

Round 2 above had used the first round's margins (setup 20 ps, slew 15%, hold
10 ps) on a database that is routed and extracted throughout. For four setup
endpoints at -6.2 ps it changed 365 nets, and its route read -52.8 ps: a new
repair buffer, ``wire13556``, took 87 of the 88 loads of ``wire12256``, and its
routed net reached ``u_lane0/_46877_`` 62 ps later than before (230.0 against
168.1 ps of arrival after the driver, by a probe on both databases). From
commit a5a652a a later round repairs only what misses on the extraction:
setup and slew with no margin, and hold to 6 ps. That round 2 ran again from
round 1's database (``make -o build/detail_route/book_engine.odb -o
build/eco/book_engine.odb -o build/eco/eco.rpt ECO_ROUNDS=2 THREADS=8 eco``;
the first try's folder was kept aside, uncommitted).

.. code-block:: text

   pass                 seconds  result
   report fast before       214  hold +2.7 ps at FF
   preswap                  323  no swap
   slow                     508  4 cells added, 1 removed, 1 resized; 16 nets;
                                 estimate +0.3 ps, 1 slew pin
   extract, fast        306, 487  no change (estimate hold +7.1 ps at FF)
   route                   1882  16 nets, one session, 0 violations after
                                 iteration 6 (364 after the first)
   swap                     285  no swap: +0.6 ps at SS
   reports after        241, 243  SS +0.6 ps, TNS 0, 1 slew pin; FF hold
                                 +3.3 ps, 0 slew pins

``make ... ECO_ROUNDS=2 final`` (46 s) wrote the final database, and
``signoff run signoff/book_engine.toml --record`` ran on it (2,382 s). It ended
SIGNOFF FAIL with 26 checks passing. Setup is met in every mode at every corner
(+0.6 ps at SS, from ``u_lane1/u_lane_ingress.decode_upper_copy[1]_reg`` to
``decide_register[13]_reg``; +153.9 ps at TT; +196.4 ps at FF), so slack fails
only on the two pending rows for setup, which nothing fails under any more.
Hold is +27.3, +16.2 and +3.3 ps at SS, TT and FF. Electrical stays open on
one pin at SS in every mode: ``u_lane0/_77556_/B``, 371.9 ps, the only load of
the two-pin net ``u_lane0/_37744_``. Its driver ``u_lane0/_77555_``
(AO21x2, RVT) stands 63 um from the load, and the net's routed wire has
35.9 fF, about three times a straight route's. repair_design found the pin
over the limit but judged its moves by the placement estimate and changed
nothing. The clock report on this database reads the figures of round 1
within 0.6 ps, and at TT the skew across the domains is now 50.4 ps against
50 (over).

Third round: a buffer on the detoured net
-----------------------------------------

From commit 1bb3bc0 a later round buffers each net that stays over the slew
limit after repair_design, halfway from its driver to the pins over the limit
(``flow/eco.tcl``, ``buffer_slew_misses``). Round 3 ran on round 2's database
with that ``flow/eco.tcl`` (``make -o build/detail_route/book_engine.odb
-o build/eco/book_engine.odb -o build/eco/eco.rpt -o build/eco2/book_engine.odb
-o build/eco2/eco.rpt ECO_ROUNDS=3 THREADS=8 ROUTE_THREADS=14 eco``).

.. code-block:: text

   pass                 seconds  result
   report fast before       263  hold +3.3 ps at FF
   preswap                  259  no swap
   slow                     421  one BUFx6f_ASAP7_75t_R on u_lane0/_37744_ at
                                 (86.27, 40.77) um, always-on; 2 nets; no other
                                 change
   extract, fast        250, 357  no change (estimate hold +7.6 ps at FF)
   route                   1888  2 nets, one session, 0 violations after
                                 iteration 6 (83 after the first); 1,026,308 um
   swap                     229  no swap
   reports after        215, 202  SS +0.6 ps, TNS 0, hold +28.4 ps, 0 slew
                                 pins; FF hold +3.1 ps, 0 slew pins

The final database is written from round 3 (``make ... ECO_ROUNDS=3 final``,
35 s), and ``ECO_ROUNDS`` defaults to 3.

Sign-off on round 3's database (r45u)
-------------------------------------

``signoff run signoff/book_engine.toml --record`` ran from the repository's
root on the final database of round 3 (2,246 s), after the two setup rows and
the slew row were taken out of ``signoff/pending``. Beside it ran the views and
their readbacks (``make`` with the ``-o`` arguments of round 3 and
``ECO_ROUNDS=3 -k views``), and the clock report at each corner, the
bump-source check and the scripts, each with the Makefile's command.

It ended **SIGNOFF PASS**: 28 checks pass, and frozen, antenna, rebuilt,
levels, faults and record do not apply.

.. code-block:: text

   figure                           r45s (round 1)       r45t (round 2)       r45u (round 3)
   setup at SS, func (ps)           -6.2 (4 endpoints)   +0.6                 +0.6
   setup at TT, FF (ps)             +153.6, +195.9       +153.9, +196.4       +153.2, +195.4
   hold at SS, TT, FF (ps)          +27.8, +15.6, +2.7   +27.3, +16.2, +3.3   +28.4, +16.0, +3.1
   slew pins at SS, TT, FF          24, 16, 30           1, 0, 0              0, 0, 0
   power (mW, workload, TT)         47.96                47.96                47.96
   IR drop VDD, VDD_L1, VSS         1.57, 0.43, 1.11%    1.57, 0.43, 1.11%    1.57, 0.43, 1.11%
   DRC markers in 17 stock rules    84,702               84,732               84,721 (0 judged)
   wire (um)                        1,026,543            1,026,395            1,026,308
   verdict                          OPEN                 FAIL (pending rows)  PASS

The worst setup path at SS runs from
``u_lane1/u_lane_ingress.decode_upper_copy[1]_reg`` to
``decide_register[13]_reg`` (+0.6 ps). The worst slew pin is
``u_lane1/_66545_/B``, 316.9 ps at SS against 320. The worst hold at FF is the
shift path from ``u_lane0/job_edit_price[11]_reg`` to
``u_lane_ingress.state_table[5][0]_reg/SI`` (+3.1 ps).

The project's scripts on the final database:

.. code-block:: text

   clock report      fails at each corner. SS: lane 1 52.5, PD_AON 54.9 against
                     60 (met), across the boundary 61.2 (over); TT: 43.7, 46.0,
                     49.1 against 50 (met); FF: lane 1 38.7 (met), PD_AON 42.2
                     and across 42.5 against 40 (over); SRAM lead spread 20.2 /
                     19.1 / 18.5 ps (met); lane 0's level SRAM 1 and queue SRAM
                     lead outside their window at SS (116.2, 116.9 ps against 85
                     to 115) and TT (90.5, 90.5 against 60 to 90), and with its
                     level SRAM 3 at FF (75.7, 72.4, 75.3 against 42 to 72);
                     sink slew 68.9 ps at SS against 85 (met)
   cell report       104,771 placed cells (+0.7% on the corrected plan), SLVT
                     5.7%; placed_cells open as listed
   reset check       pass
   isolation sim     50,537 lane-1 cells unknown, 241 clamps, 0 faults: pass
   power sequence    pass
   scan shift        8 chains, 10,987 flops: pass
   scan enable       10,994 enable pins reached from scan_en in scan_capture;
                     at the 5,797 always-on pins worst setup +5,619.8 ps and hold
                     +105.2 ps; none of the nets mixes the domains; its test
                     refuses both damaged inputs: pass
   bump sources      equal to signoff/power_sources.toml
   views             SS, TT and FF each in a session of its own, IR report and
                     four readbacks: every step exited 0; PD_LANE1's 50,537 UPF
                     elements equal the database's group, and the UPF's 241
                     isolation cells are the database's clamps; IR report VDD
                     1.89%, VDD_L1 0.80%, VSS 1.88% at 1.25 times the workload

Not run and weak points
-----------------------

* ``make`` from the current commit does not repeat r45. Its stages up to the
  detailed route ran with the flow at commit d05e1f5, whose stitched database
  CI's floorplan rules refuse; the current flow builds r45b to the route.
  Round 1 ran with ``flow/eco.tcl`` as at commit 1ac4185, round 2 with that of
  a5a652a, whose later rounds do not yet buffer a detoured net, and round 3
  with that of 1bb3bc0. The current ``flow/eco.tcl`` would buffer the net of
  ``u_lane0/_77556_`` in round 2 already.
* Setup at SS is met by 0.6 ps, and hold at FF by 3.1 ps. Flat timing at a top
  has read a block's hold 4 to 6 ps worse than the block alone; round 3's FF
  pass estimated hold at +7.6 ps before its route, over its 6 ps target, and
  changed nothing.
* The clock report fails on the routed tree (the clock_tree row of
  ``signoff/pending``); no pass of the flow repairs a tree after the route.
* r45b was not routed. The first try of round 2 is kept in the build folder
  only.
