r38: the ECO on r34's route, with only the changed nets routed again
===================================================================

r38 runs the whole ECO stage on r34's detailed route (r29's tree, routed to no
violation in r37) with the passes of r37: no pass that writes a database
extracts it, the SS repair reads the detailed route's extraction and the FF
repair one from an extract pass of its own. ``ECO_ROUTE=changed``: the route
pass routes the nets that the repairs left without wires and keeps every other
net's wires.

How it ran
----------

In a clone of the repository whose build folder is r34's, with ``THREADS=8``
and ``ROUTE_THREADS=14``:

* ``make eco THREADS=8 ROUTE_THREADS=14 ECO_ROUTE=changed`` at commit 38197ec
  ran every pass up to the route. Its route pass met DRT-1231 in its first
  detailed route, destroyed the two nets' wires and called ``detailed_route``
  again in the same session. That second call started from the first call's
  4,146 violations and reached 8,285 at 30% of its first iteration, so it was
  stopped.
* The route pass now runs one detailed route a session (commit f2c46da). On
  DRT-1231 it names the nets that still had wires in ``nets_retry.txt`` and
  exits with 2, and the Makefile runs it again in a new session, which destroys
  those nets' wires before it routes. The passes before the route are
  unchanged by that commit, so they were not run again; their stage stamp
  would rerun them, since it hashes ``flow/eco.tcl``. The route pass ran by
  hand from attempt 2, with the Makefile's command and a retry list holding the
  two nets of the stopped run's first attempt, and ``make -o
  build/eco/routed.odb eco`` ran the passes after it.

ECO passes before the route
---------------------------

.. code-block:: text

   pass                    seconds  peak GB  result
   report fast before          289      3.1  hold -13.7 ps at FF, 121 slew pins
   preswap (SS)                816      4.2  1,312 swaps: WNS -83.9 to -63.1 ps,
                                             TNS -75.9 to -11.9 ns
   apply before                  6      0.5  swaps applied, no wire changed
   slow (SS repair)            956      4.5  239 cells added, 7 removed, 293 resized,
                                             1,204 nets changed; by the resizer's
                                             estimate WNS -25.6 ps, TNS -0.3 ns, 21 slew
   extract fast repaired       248      2.9  FF extraction of the SS pass's database
   fast (FF hold repair)       582      4.3  123 hold-buffer insertions (388 cells),
                                             773 nets changed; hold +10.0 ps at FF by
                                             the resizer's estimate

Route of the changed nets
-------------------------

1,968 nets without wires were routed; every other net kept its wires.

.. code-block:: text

   attempt  session                     result
   1        make, 38197ec               DRT-1231 on u_lane0/u_lane_ingress.sequence_table[12][25]_reg/SI
                                        and u_lane0/u_insert_engine.level[1047]_reg/D (4,146 violations
                                        at 30%, first iteration)
   (1b)     same session, second call   8,285 violations at 30% of the first iteration; stopped
   2        by hand, 2 nets destroyed   DRT-1231 on u_lane1/edit_price[16]_reg/SE and
                                        u_rst_n_clk_sync.stage1_q_reg/SE (nets net8933, net8943)
                                        at 80 to 90% of the first iteration (9,385 violations)
   3        by hand, 4 nets destroyed   first iteration ended with 11,404 violations, no DRT-1231

Attempt 3, by iteration (14 threads):

.. code-block:: text

   iteration              violations  minutes
   pin access                            8
   0                          11,404    26
   1                           1,013    23
   2                             630     8
   3                              25     5
   4, 5                         4, 4     2
   6 to 28                    2 to 4    27  (two M2 spacing faults; 9, 12 to 14,
                                             22 and 29 skipped)
   30 (guides)                     0     0
   pass                    5,669 s, 36.9 GB peak (attempt 2: 2,091 s, 36.0 GB)
   wire (um), vias         1,026,236, 1,332,729 (r34: 1,024,086, 1,319,794)

The violations of the first iteration come in bands of the die (0 at 20%,
4,139 to 4,150 at 30%, 6,821 to 6,854 at 60%, 9,385 to 9,423 at 80%, alike in
attempts 2 and 3), and are spread over M2 to M7, shorts the most (908 on M2,
1,253 on M3, 888 on M4, 931 on M5, 576 on M6). They were not read by
location. The route of the changed nets took 1 h 35 min in its last session
and 2 h 5 min with attempt 2, against 2 h 26 min for r35's route of the whole
database.

ECO figures
-----------

From ``build/eco/eco.rpt``; each corner extracted in a session of its own, the
constraints read after the parasitics (r37 found these figures equal to
sign-off's slack figures at SS and FF):

.. code-block:: text

                                   before (r34's route)   after the ECO
   WNS at SS (ps)                  -83.9                  -96.8
   TNS at SS (ns)                  -75.9                  -34.1
   worst hold at SS (ps)           +3.6                   +28.6
   slew pins over at SS            844                    60
   worst hold at FF (ps)           -13.7                  +8.2
   slew pins over at FF            121                    63
   router violations               0                      0
   cells added                                            627 (239 at SS, 388 at FF)
   cells swapped (Vt)                                     1,312 before the repairs, 503 after the route

Setup after the route reads 71.6 ps worse than the resizer's estimate after
the SS pass (-97.2 against -25.6 ps), and the 503 swaps after the route gain
0.4 ps of WNS and 12.8 ns of TNS. The worst path at SS runs from
``u_lane0/lookup_upper_copy[0]_reg`` to
``u_lane0/u_lane_ingress.sequence_table[4][13]_reg``: its launch clock arrives
at 483.2 ps and its capture clock at 439.7 ps (43.5 ps of skew against it),
and two stages, ``u_lane0/load_slew4572`` (BUFx24, 66 loads, 82.6 fF) and
``clone9137`` (BUFx16f), take 161.6 and 162.3 ps. r37's worst path ran from
lane 1's copy of the same register to the same table, with 41 ps of skew
against it. The capacitance count of this stage reads 0 at SS where r37s's
sign-off found one pin over (23.21 fF against 23.04).

Final database and project scripts
----------------------------------

``make -o build/eco/book_engine.odb final`` wrote the final database, DEF,
netlist and GDS (53 s). Then, by hand with the Makefile's commands in the same
clone, the clock report at each corner and the project's scripts, beside the
sign-off run:

.. code-block:: text

   script                     result
   clock report, SS           over: PD_AON skew 72.4 ps (budget 60), across the boundary 72.3;
                              lane 1 50.0, SRAM lead spread 10.2, sink slew 64.1 ps met
   clock report, TT           over: PD_AON 62.2 ps (50), across 59.5; lane 1 38.2 met
   clock report, FF           over: PD_AON 57.6 ps (40), across 52.0; lane 1 32.0 met
   bump sources               pass (signoff/power_sources.toml matches the database)
   cell report                pass: 104,940 cells (+0.9% against 104,000), SLVT 5.3%
                              (LVT 23.6%, RVT 71.1%)
   reset check                pass (rst_n 33.1 ns, presetn 34.0 ns)
   isolation simulation       pass: 50,321 lane-1 cells unknown, 241 clamps and no fault,
                              update period 34 and latency 38 cycles
   power sequence simulation  pass
   scan shift simulation      pass: 8 chains, 10,987 flops

The hand-off views of this database ran beside the sign-off run, with the
Makefile's commands, one session a corner: GDS, netlist, UPF, abstract LEF,
Liberty and SPEF at SS, TT and FF, the SDC of each mode, and the IR report of
each rail at 1.25 times the workload. Every session and read-back (database,
abstract, netlist, UPF) exited 0. The IR report reads 1.876% (13.1 mV) on VDD
at 34.0 mW and 0.894% (6.3 mV) on VDD_L1 at 33.2 mW, from the bumps of
``signoff/power_sources.toml``.

Sign-off run r38s
-----------------

``signoff run signoff/book_engine.toml --record`` from the repository's root,
with ``build`` linked to r34's build folder (4,274 s, beside the project's
scripts and views). It ended **SIGNOFF OPEN**: 26 checks pass, and slack and
electrical are open, both on the pending list. The first start of the run, in
the clone, was stopped after 2 minutes, since from there its lock check found
no locked limits to compare (N/A).

.. code-block:: text

   check        r37s (no ECO)                    r38s (ECO)
   routing      pass, 1,024,086 um               pass, 1,026,236 um, 0 router violations
   drc          pass, 85,171 stock markers       pass, 85,691 stock markers, 0 judged
   lvs          pass                             pass
   gatesim      pass                             pass
   clocks       pass (failed on a stale row)     pass
   slack        setup SS -83.9 ps (2,326 ends),  setup SS -96.8 ps (823 endpoints, -34.1 ns);
                hold FF -13.7, TT -0.6/-2.3 ps   hold met: SS +28.6, TT +16.9, FF +8.2 ps
   electrical   slew 844/83/121 pins SS/TT/FF,   slew 60/21/63 pins (worst u_lane1/_58268_/B,
                capacitance 1 pin                373.9 ps at SS), capacitance met
   power        47.9 mW                          47.9 mW
   ir           VDD 1.56%, VDD_L1 0.43%,         VDD 1.56%, VDD_L1 0.43%, VSS 1.13%
                VSS 1.13%

What was not run
----------------

* ``make signoff`` as one command: the stages ran as described above, the
  route pass from its second attempt by hand, and the final stage, views,
  clock reports, sign-off run and scripts as separate commands.
* The route of the first iteration's violations by location: their bands
  were read from the log only.
* CI on this commit: the Makefile's new route recipe was tested with a
  stand-in for OpenROAD (a retry that passes, a failure, and DRT-1231 in every
  attempt, which fails after four), and ``make -n ci-place`` parses.
