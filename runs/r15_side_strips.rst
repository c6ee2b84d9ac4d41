r15: lane 1's side strips held for placement, a layer reserve on M2 to M4, one routed pass and the whole sign-off run
=====================================================================================================================

The flow of the commit that adds this record, ``LEVELS`` = 25, from an empty
build folder on a new machine: ``make cts THREADS=8``, ``make global_route
THREADS=8``, then ``make signoff ROUTE_END_ITER=2 THREADS=8`` (detailed route on
14 threads). The RTL is r13's.

Cause
-----

r13's detailed route stopped at 207,674 violations after three iterations, most
of them in lane 1's north-west quarter. Global placement had filled the
always-on strips west and east of ``PD_LANE1`` with lane-0 logic: 2,577 cells
in the west strip after global placement (224 of them ``u_lane0/counter_q``
flops) and about 1,000 in the east one. The west strip is 6.5 um wide beside
the queue SRAM, whose pins all face it on M4, so lane 0's wires through it
crossed lane 1's busiest corner. r13's route also left M2 and M3 at 44% and 62%
use with no layer reserve.

What changed
------------

* Global placement holds both side strips to 20% of their sites with soft
  blockages, as it already did for the channels, and removes them afterwards.
* Global route reserves 25% of M2 and M3 and 10% of M4, none above.
* Detailed route takes ``ROUTE_END_ITER`` (``-droute_end_iter``) and writes its
  database with any violations left, so that fill, GDS and the whole sign-off
  run follow.
* Sign-off lists bits 63 to 37 of each recovery request as constant outputs,
  which the request format gives as 0.

Placement to global route
-------------------------

Cells in the side strips beside lane 1, taps left out:

.. code-block:: text

   database after          west strip   east strip
   global placement (r13)     2,577       about 1,000
   global placement (r15)       498          506
   placement stage (r15)        636          617

.. code-block:: text

   stage                        r13        r15
   placement WNS (ps)           -0.8      -63.3
   placement TNS (ns)           -0.0       -2.2
   placed cells               99,658     99,281
   estimate average use       36.9%      35.4%
   estimate wire (m)           1.34       1.29
   tree setup repair WNS (ps) -11.1      -59.8
   hold repair WNS (ps)      -103.3      -83.2
   hold repair TNS (ns)        -4.4       -1.9
   worst hold at FF (ps)        8.2        9.7
   hold repair cells          3,907      3,131
   clk skew at SS (ps)        189.6      142.5
   clk skew at FF (ps)        139.2      102.3
   global route WNS (ps)     -106.8      -96.9
   global route TNS (ns)      -50.0      -43.8

After hold repair there are 104,175 cells (101,044 after the tree's setup repair
and 3,131 hold buffers, against 1,809 endpoints below the margin). Placement is
62 ps worse: lane-0 logic that sat in the west strip now sits
further from its neighbours. Everything after the tree is better. The placement
stage took 2,651 s, the tree's setup repair 2,060 s and the whole flow to hold
repair 153 minutes on 8 threads.

The global route after hold repair converged with the new reserve in 10 extra
rounds, with no overflow:

.. code-block:: text

   Layer   Resource   Demand    Usage (%)   Overflow
   M2        583395    291339     49.94%      0
   M3        747408    503506     67.37%      0
   M4        669152    296920     44.37%      0
   M5        909314    440340     48.43%      0
   M6        882675    311615     35.30%      0
   M7        893229    229582     25.70%      0
   Total    4685173   2073302     44.25%      0
   wire length 1,421,140 um

M2 and M3 carry 291,000 and 504,000 units of demand against r13's 354,000 and
632,000. A lighter reserve (15% on M2 and M3, 5% on M4) converged in 9 rounds
on the same database; a heavier one (35%, 15%, then 10% and 5% above) had not
converged after 17 rounds on the placement, and was stopped. The Vt-swap repair
swapped 1,250 cells.

Detailed route
--------------

``detailed_route`` on 14 threads with ``-droute_end_iter 2``. Pin access took
about 11 minutes, and the three search and repair iterations:

.. code-block:: text

   iteration   violations r15   minutes   violations r13
   0                147,587       49           265,859
   1                103,198       61           209,113
   2                101,860       52           207,674

   after iteration 2, by type (M2 / M3 / M4):
   Short              6,466 /  8,299 /  5,473
   eolKeepOut        11,376 / 10,516 / 13,208
   Metal Spacing      1,822 /  9,694 /  2,030
   EOL                2,517 /  3,347 /  2,198
   CutSpcTbl (V3, V4) 3,876 /  3,013

   total wire 1,223,328 um: M2 132,583, M3 308,384, M4 210,834, M5 246,379,
   M6 188,559, M7 136,587; the stage took 10,423 s and 37.8 GB at its peak

The route holds 44 to 51% fewer violations than r13's at each iteration, but it is
still not converging: the third iteration removed 1.3%. The router's report
lists 48,944 of them (each type is capped), in 10 um bins, north at the top
(. none, a digit hundreds, # 1,000 or more):

.. code-block:: text

    230 2#6000000000.00.
    220 ###061000000000.
    210 17001#220001100.
    200 0...0#42..013...
    190 0...0#33..005...
    180 0...0922..005...
    170 0...061000005..0
    160 0...0#210.006...
    150 0...0921...16...
    140 0...0931..002...
    130 00..011000000...
    120 1000000000000010
    110 0000000000000011
    100 0000000100010010
     90 0...0120...00..0
     80 0...0130...11..0
     70 0...0120..034..0
     60 0...0000..025..0
     50 0...0210...10..0
     40 0...0#61..000..0
     30 0...1930..010..0
     20 0...1#31...00...
     10 0000359100010000
      0 001343521000000.
        x = 0 ............ 150 um

Lane 1's north-west corner is still the worst spot, with channel A of both
lanes (x = 50 to 70 um) next, and lane 1's channel B (x = 110 to 120 um) after
it. Channel A is not held in global placement, and hold repair fills it.

The routed database was lost. The stage wrote it, then stopped on its own wire
length report (``Error: detail_route.tcl, 47 expected integer but got
"_107d1d797d550000_p_uint64_t"``: ``dbWire getLength`` returns a pointer in
Tcl), and make's ``.DELETE_ON_ERROR`` deleted
``build/detail_route/book_engine.odb``. The stage now writes only the
violation count to its report, from the router, and writes the database last.
Its report and write were run once on a stand-in value; the whole stage was not
run again.

On r15's database after scan stitching, ``signoff run --early`` (5 checks)
and ``scripts/check_floorplan.py`` pass, and ``signoff run --only
lock,design,bench`` passes (13 bench items, 107 s).

In that session, fill, GDS, DEF, final netlist, SPEF, the hand-off views, the
whole sign-off run, IR drop and the project's scripts on a final netlist were
not run, since a new detailed route of three iterations takes about three hours
at this size. They were run in the next session, below.

Routed once, GDS and the whole sign-off run
-------------------------------------------

In a later session, on the same machine and the same database after global
route, ``make signoff ROUTE_END_ITER=0 THREADS=8`` ran detailed route again,
stopped after its first iteration, and then fill, the final database, DEF,
netlist and GDS, the clock reports and the three views. That make was stopped
as its sign-off step began and was run again with ``SIGNOFF_ARGS=--record``,
which redid the bump-source check and ran ``signoff run`` whole, recording
``runs/signoff.csv``. The RTL is r13's, before the ``apb_pready`` change.

.. code-block:: text

   stage              result
   detailed route     147,587 violations after iteration 0 (as in the first
                      pass), 3,414 s on 14 threads, 33.4 GB peak
   final              115,554 fill cells, placement legal, GDS of 208 cells
                      with the SRAMs as empty cells, 76 s
   views              SPEF, Liberty model at SS, TT and FF, LEF, netlists

   clock tree on the routed, extracted database (scripts/clock_report.tcl)
   corner  clock   registers  insertion min / mean / max   skew   buffers
   SS      clk     10,662     454.9 / 509.9 / 590.2        135.3  1,465
   SS      pclk        90     190.5 / 198.9 / 214.1         23.6     15
   FF      clk     10,662     254.0 / 292.7 / 349.5         95.5
   FF      pclk        90     112.6 / 118.4 / 130.7         18.1
   SS: lane-1 registers 523.5 mean, always-on 497.6; SRAM clock pins at
   329.6 to 418.7 ps; worst slew 200.9 ps at the root buffer's input,
   40.2 ps at a register, 39.4 ps at an SRAM

Sign-off, whole, in the four modes at SS, TT and FF (4,250 s, the routing check
the longest): SIGNOFF FAIL, 22 checks passed.

.. code-block:: text

   failed      gatesim, routing, drc, lvs, slack, electrical
   N/A         frozen, antenna, rebuilt, levels, faults, record
   passed      lock, design, bench, coverage, mutants, size, equiv, rtl,
               structure, crossings, placement, macros, grid, parasitics,
               corners, power, ir, clocks, sdc, constrained, exceptions, goals

   setup at SS, func           -267.4 ps, 6,159 of 22,696 endpoints, -521 ns
   setup at TT / FF, func      -9.6 ps / +105.0 ps
   setup, scan modes, SS       +21.7 ps
   hold SS / TT / FF           -21.6 / -8.6 / -13.1 ps (3 / 9 / 28 endpoints)
   slew                        1,858 pins over 320 ps at SS, worst 790 ps
   ports without a buffer      256
   router violations           105,846 (sign-off's count); 30,032 shorts
   DRC                         7,652 judged markers in 22 rules, 77 of 384 windows
   LVS                         3,308 shorts in the GDS
   power                       48.0 mW on the workload, 35.0 of it the SRAMs
   IR drop                     1.83% (12.8 mV), within 2.4%
   placed cells                104,175; cell area 13,967 um2
   wire                        1,223,655 um

The worst setup path runs from ``u_lane1/u_update_control.store_active_q_reg``
to ``wd_in[127]`` of lane 1's first level SRAM. The worst hold path at SS starts
at a queue SRAM's read data, whose view is typical only. Gate-level simulation
failed in every test on the synthesized netlist (random and all-ones starts)
and on the final netlist from all ones: ``apb_pready`` was high outside an
access phase at the 1st and 2nd ``pclk`` edges, before the synchronized reset
reached the bridge. The RTL now holds ``pready`` to the access phase; on it,
``signoff run --only lock,design,bench,coverage,mutants,gatesim`` passed every
item but the final netlist's, which was not built. The electrical check also
found 256 ports that meet logic with no buffer: the flow had no port buffers,
and placement now adds them (733 on this run's stitched database, in a trial
session; not run through the flow).

The project's scripts in ``make signoff``, on the final database and netlist:

.. code-block:: text

   power_sources          PASS  the bump sources equal signoff/power_sources.toml
   cell_report            FAIL  stopped reading the routed database (dbWire has
                                no getShapes in Tcl); after the dump was changed
                                to walk the wire encoding, run by hand: PASS,
                                104,175 cells, SLVT 4.9%, PD_AON 68.6%,
                                PD_LANE1 65.5%
   reset_check            PASS  rst_n and presetn, 800 cycles each
   isolation_simulation   PASS  47,385 lane-1 cells forced unknown, 129 s
   scan_shift_simulation  PASS  8 chains, 10,752 flops, 498 s

Next
----

* Route until the router converges. The first iteration's violations gather
  where the standard-cell area share is highest: channel A of both lanes (0.88
  to 0.91 after hold repair) and lane 1's north band.
* Build the new RTL, with the port buffers, through the flow, and repair
  setup, slew and hold on the routed database as a scripted stage.
