r33: whole sign-off on r31's route without the ECO
==================================================

Since the ECO's detailed route did not finish (r32), the final stage was run
on r31's routed database as it stood, so that the whole sign-off run and the
project's scripts could judge a route of the current RTL without violations.
The build folder ``/var/cache/book_engine/r22n`` took r22's stages through
detailed route, with r31's routed database as its ECO output, and
``flow/final.tcl`` of commit 6e9683d ran on it by hand (fill, final database,
DEF, netlist and GDS, 51 s). The sign-off run was ``signoff run
signoff/book_engine.toml --record``. The views, the IR report, the read-backs,
the clock report at each corner and the project's scripts ran by hand with the
commands of ``make signoff``, beside the sign-off run, since ``make`` would
have run the ECO again first.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL book_engine (not signed off): 21 passed; failed: gatesim, routing, drc, lvs, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

   FAIL  routing      6 of 7 items passed, 4859 s
           fail pending/*: nothing fails under the pending row book_engine:routing: remove the row
   FAIL  drc          3 of 4 items passed, 1742 s
           fail pending/*: nothing fails under the pending row book_engine:drc: remove the row
           note: 86015 markers lie in 18 rules that stock blocks break too, and are not judged
   FAIL  lvs          7 of 8 items passed, 889 s
           fail pending/*: nothing fails under the pending row book_engine:lvs: remove the row
   FAIL  gatesim      20 of 21 items passed, 1332 s
           fail pending/*: nothing fails under the pending row book_engine:gatesim: remove the row
   FAIL  clocks       28 of 32 items passed, 4061 s
           fail slew/func/TT: 90.633 ps (at most 60), u_lane0/u_lane_ingress.decode_sequence[21]_reg/CLK; 1 of 10987 pins over
   OPEN  slack        66 of 72 items passed, 1992 s
   OPEN  electrical   1 of 25 items passed, 1983 s

Compared with r15, the last whole run (older RTL, route stopped after one
iteration), routing, DRC, LVS and gate-level simulation now pass, and the
pending rows of the last three are removed.

.. code-block:: text

   figure                              r15                   r33
   setup at SS, func (ps)              -267.4 (6,159 ends)   -112.5 (2,363 ends)
   setup TNS at SS, func (ns)          -521                  -89.4
   hold at SS / FF (ps)                -21.6 / -13.1         met / -15.2 (17 ends)
   slew over 320 ps at SS (pins)       1,858                 905
   capacitance misses (pins)           1 at FF               2 at SS and TT, 3 at FF
   DRC judged markers                  7,652 in 22 rules     none
   LVS                                 3,308 shorts          pass
   gate-level simulation               fail (apb_pready)     pass
   power on the workload (mW)          48.0                  48.0
   wire (um)                           1,223,655             1,023,207

The run took 4,859 s, the routing check the longest. The four failures of
routing, DRC, LVS and gate-level simulation are their pending rows alone,
which each check reports once nothing fails under them. The clock check is a
new miss: one register clock pin at 90.6 ps of slew at TT against 60, the
register that the tree builder tied to the far end of a branch net (r29).

The worst setup path is the one that the ECO's extraction found
(``decode_upper_copy[1]_reg`` to ``decide_register[29]_reg``, -112.5 ps), and
the worst hold path at FF, -15.2 ps from ``u_lane0/compare_price[80]_reg`` to
the scan input of ``u_insert_engine.level[1472]_reg``, is the ECO's figure
too. Hold at SS reads +13.3 ps in both. The ECO stage's extraction and timing
therefore agree with sign-off's at SS and FF to the tenth of a picosecond on
this database, so the gap from which the flow's hold margin is to be set is
zero at both corners. The flow does not time TT, where sign-off reads hold at
+0.9 ps. The margin stays at 10 ps. The repair that the ECO
would have made (slew buffers, sizing, 446 hold buffers at FF) is what these
misses need.

Read-data hold of the SRAMs now passes at every corner, with leads of 100.7 to
134.6 ps at SS and 65.5 to 81.2 ps at FF.

The project's scripts
---------------------

.. code-block:: text

   views                  SS, TT and FF Liberty and SPEF, LEF, netlists, read-backs: pass
   IR view (TT, workload) VDD 1.88%, VDD_L1 0.86%, VSS 1.95% of 0.7 V at 1.25 times 53.8 mW
   clock report           over budget at every corner (below)
   power_sources          equal to signoff/power_sources.toml
   cell_report            PASS, 104,586 cells (+0.6% on 104,000), SLVT 3.3%
   reset_check            PASS, rst_n and presetn, 800 cycles each
   isolation_simulation   PASS, 50,152 lane-1 cells unknown, structure 241 clamps and no fault
   power_sequence_sim     PASS, 50,152 lane-1 cells
   scan_shift_sim         PASS, 8 chains, 10,987 flops, 606 s

The isolation structure check now passes on a final layout: the fault that
r15 showed (12 always-on buffers reading lane-1 nets ahead of their clamps)
is gone since repair buffers take their domain from their ends, so its pending
row is removed.

.. code-block:: text

   clock report, routed (ps)          SS            TT            FF
   register skew, lane 1              97.9 (60)     81.0 (50)     71.2 (40)
   register skew, PD_AON              98.3 (60)     77.6 (50)     76.1 (40)
   skew across the boundary           115.6 (60)    87.5 (50)     81.9 (40)
   mean, lane 1 less PD_AON           -21.9         -15.9         -12.6
   SRAM leads                         100.7-134.6   80.6-100.4    65.5-81.2
   SRAM lead spread                   33.8 (30)     19.9 (30)     15.6 (30)
   worst sink clock slew              127.2 (85)    124.1 (60)    123.6 (60)

The worst sink slew is at the clock pin of lane 0's instrument-table gate,
``u_lane0/u_lane_ingress.u_table_gate.u_cell/CLK``. Run r29 rebuilds the tree
to the budget at the tree stage.

Run time
--------

The stages of r22 and r22b (``THREADS=8``, detailed route on 14 threads), the
ECO passes of r32 and this run, on this machine (15 cores, 48 GB):

.. code-block:: text

   stage                         s        stage                          s
   synth                         307      global route (r22b)        2,012
   floorplan to scan stitch      531      detailed route (r31)       8,098
   place                       1,774      ECO report and passes      1,881
   cts                         1,198      final                         51
   cts_repair                  1,305      sign-off run               4,859
   hold_repair                   772      project scripts           ~1,500

Without the ECO's detailed route, ``make signoff`` from a clean checkout would
take about 6.7 hours, over the five hours that one run should fit. The
detailed route (2.2 h), the sign-off run (1.3 h) and the tree's two repair
stages (0.6 h) are the largest items. The views and scripts ran beside the
sign-off run here, where ``make signoff`` runs them in turn.

Not run
-------

The ECO (r32). ``make signoff`` itself, whose ECO step would have run first.
This run's figures are not those of a signing database.
