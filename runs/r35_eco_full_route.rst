r35: the ECO's detailed route, routed again from the guides
============================================================

r35 finishes the ECO of r32 on r31's route (r22b, the tree before r29). Its two
repair passes are r32's, copied from r22's build folder with their databases
and lists, since the passes' code is unchanged. Only the route pass of
``flow/eco.tcl``, its figures after the ECO, the final stage and the sign-off
run ran here. Each ran by hand with the Makefile's own command, environment
and thread counts (``THREADS=8``, ``ROUTE_THREADS=14``), in a build folder that
holds r22's detailed route and r32's ECO folder and nothing else: with the
current ``flow/cts.tcl``, ``make`` would have built the tree again.

Route of the changed nets alone
-------------------------------

Two trials read r32's ``repair_fast.odb`` and routed the 3,745 nets without
wires, with the other 103,237 nets' wires kept.

* r35a cleared the guides of the nets that keep their wires, so that track
  assignment took only the 3,745 nets (76,050 guides against 1,212,003 in r31),
  as r32's note proposed. Its first iteration went as r32's did:

  .. code-block:: text

     Completing 20% with 0 violations.        elapsed time = 00:06:50, memory = 35001.21 (MB)
     Completing 30% with 1785033 violations.  elapsed time = 00:09:39, memory = 40421.88 (MB)

  r32 had 1,783,225 at the same point. It was stopped at 40%.

* A re-run of ``detailed_route`` on r31's routed database with no change at
  all (``-droute_end_iter 0``, 12 threads) stopped at 20% of its first
  iteration with ``[ERROR DRT-1231] Pin u_lane1/action_checksum\[1\]_reg/SE
  does not have access point``, on a net that no pass touched.

In the router's public source, a net that has wires is not ripped up in the
first three iterations, so the 1.78 million are not new wires over old ones;
their types were not read, since no trial ended an iteration, and their cause
is not known. The re-run shows that pin access, computed again on the routed
database, can leave a pin that no pass touched without an access point. So the route pass now destroys the wires of every signal net and
routes the whole database again from its guides: the first global route's for
the untouched nets, the incremental route's for the changed ones.

Route of the whole database
---------------------------

The route pass destroyed the wires of the 103,237 other signal nets and ran
``detailed_route`` with the router's full schedule on 14 threads, as the
detailed route stage does. Against r31's route of the database before the ECO:

.. code-block:: text

   iteration                 r31 violations  minutes     r35 violations  minutes
   0                               45,967      34              50,890      33
   1                               11,077      40              11,684      46
   2                                9,919      29              10,447      34
   3                                  386      17                 406      18
   4                                   18       3                   9       3
   5 to 8 (r31), 5 to 25 (r35)   4, 2, 2, 0      2               6, then 2, 1, 0  11
   pin access (min)                             7                           6
   route (h:min), peak memory      2:06, 34.6 GB                 2:26, 35.4 GB
   wire (um)                       1,023,207                     1,029,702
   vias                            1,320,832                     1,339,032

The pass took 9,194 s and ended with no violation. r35's last violations sat
at 2 from iteration 7 to 23, fell to 1 in iteration 24 and to 0 in 25, each
guides or stubborn round taking between 10 seconds and 3 minutes. The route pass then exited with status 1 on ``invalid command name
"orner"`` at line 497 of ``flow/eco.tcl``, after it had written
``eco/book_engine.odb`` and ``counts_route.txt``: the script had been edited
while the pass ran, and OpenROAD reads its script as it goes. The database
and counts were written before the edited part was read, and the later passes
ran on them with the edited script. Under ``make`` the stage would have
stopped there.

Figures after the ECO
---------------------

``eco.rpt``, each corner extracted in a session of its own on the routed
database, against r32's figures on r31's route before the ECO:

.. code-block:: text

                                               before        after
   WNS at SS (ps)                              -112.5       -135.7
   TNS at SS (ns)                               -89.7        -71.5
   worst hold at SS (ps)                        +13.3        +24.7
   slew violations at SS                          905          160
   capacitance violations at SS                     2            2
   WNS at FF (ps)                              +154.4       +152.2
   worst hold at FF (ps)                        -15.2         +7.0
   slew violations at FF                          219           97
   capacitance violations at FF                     3            2
   cells added (SS pass, FF pass)                         255, 446
   router violations                                0            0

The ECO repaired what it saw: hold at FF is met (though 3 ps inside the
flow's 10 ps margin), TNS at SS fell by a fifth, and 745 of the 905 slew
violations at SS are gone. But the worst setup path is now 23 ps worse than
before the ECO, and the resizer's own end figure of -25.3 ps (r32) is 110 ps
from what the new route gives. The worst path starts at
``u_lane0/compare_price[77]_reg``, whose ``QN`` drives 10 loads and 34.6 fF
with 450.9 ps of slew (214 ps in the flop, 197 ps in the next ``AO22x1``), and
runs through a chain of five ``load_slew`` buffers into
``u_insert_engine.level[1518]``; three of the five worst endpoints share that
start. The second, -135.2 ps, runs from ``u_lane1/action_valid_reg`` through
fourteen buffers, one of them driving 80 loads, into lane 1's queue SRAM.
The likely cause, not checked net by net, is that the repairs were sized
against r31's wires and every net was then routed anew, so the nets that the
ECO did not touch got new routes and new loads too. That start net's slew
before the ECO was not read.

Run time
--------

With the ECO routing the whole database again, ``make signoff`` from a clean
checkout would take about 10 hours on this machine, each stage from the run
that last timed it on the current flow:

.. code-block:: text

   stage                                      time (s)   run
   synthesis to placement                        2,611   r22
   cts, cts_repair, hold_repair                  4,803   r34
   global route                                  2,581   r34
   detailed route                                8,098   r31
   ECO: report before, SS and FF passes          1,880   r32
   ECO: route of the whole database              9,194   r35
   ECO: reports after, summary                     494   r35
   final, with GDS                                  78   r35
   sign-off run, views and scripts beside it     7,209   r35
   total                                        36,948   (10.3 h)

The sign-off run took 4,859 s in r33 and 7,209 s here, both with the views
and scripts beside it. The two detailed routes are half of the total. Since the ECO routes every net again,
the first route serves only to give the ECO its extracted parasitics; stopping
it after its first iteration (about 42 minutes with pin access in r31 and
r35, 40,000 to 51,000 violations left) would save about 1.6 hours, at the cost
of parasitics from a route that still has its shorts. That was not tried.

Project scripts on the final database
-------------------------------------

Run beside the sign-off run, each with the Makefile's command:

.. code-block:: text

   script                         result
   views, SS, TT and FF           written, one session a corner
   IR view                        41.78 mW at TT from the workload; at 1.25 times the peak with 3.5 mW
                                  SRAMs, VDD 1.882%, VDD_L1 0.864%, VSS 1.950%
   read-backs                     database, abstract, netlist and UPF read back
   bump sources                   equal to signoff/power_sources.toml
   cell report                    105,287 placed cells (+1.2% of 104,000), SLVT 4.1%
   reset check                    pass, each reset held 40 ns
   isolation simulation           pass, 50,447 lane-1 cells unknown, update period 34 and latency
                                  38 cycles; structure 241 clamps, no fault
   power sequence simulation      pass
   scan shift simulation          pass, 8 chains, 10,987 flops
   clock report, each corner      fails: 6 figures over the budget at SS, 5 at TT and at FF

The clock report on the final database, against r33's on the route before the
ECO:

.. code-block:: text

   figure (ps)                           corner  budget    r33     r35
   register skew, lane 1                   SS      60      97.9    95.7
   register skew, PD_AON                   SS      60      98.3    97.6
   register skew, lane 1 against PD_AON    SS      60     115.6   111.6
                                           TT      50      87.5    86.9
                                           FF      40      81.9    81.2
   SRAM lead spread                        SS      30      33.8    35.1
   worst sink clock slew                   SS      85     127.2   128.1

The worst sink is lane 0's table gate's clock pin in both. This is r22's tree,
which r34 replaces.

Sign-off run
------------

``signoff run signoff/book_engine.toml --record`` on the final database, from
the repository's root with ``build`` linked to r35's folder. A first start
stopped at once on the size check, since the folder had no synthesis netlist;
r22's synthesis folder was linked in and the run started again. It took
7,209 s, against r33's 4,859 s, with the views and scripts beside it: the
timing audits ended 6,323 s after the start and the routing check, the last,
at 7,209 s. It ended ``SIGNOFF OPEN
book_engine (not signed off): 25 passed; open: slack, clocks, electrical``,
and wrote ``runs/signoff.csv``.

.. code-block:: text

   checks passed (25)   lock, size, design, structure, bench, coverage, grid, equiv, mutants,
                        gatesim, lvs, rtl, drc, placement, crossings, parasitics, macros,
                        corners, power, exceptions, constrained, sdc, ir, routing, goals
   open                 slack (66 of 72 items), electrical (1 of 25), clocks (28 of 32)

   setup/func/SS         -135.7 ps, u_lane0/compare_price[77]_reg/QN to u_insert_engine.level[1518]_reg/D,
                         1,870 of 23,166 endpoints, -71.46 ns in all (func_lane1_off: 1,841, -70.88 ns)
   hold/func/FF          -1.3 ps, port ingress1_tdata[81] to u_lane1/u_lane_ingress.decode_sequence[17]_reg/D,
                         1 endpoint (func_lane1_off the same)
   hold/scan_*/FF        -5.3 ps, port scan_in[1] to u_lane0/u_lane_ingress.sequence_table[18][3]_reg/SI,
                         3 endpoints
   slew at SS, TT, FF    160, 75 and 97 pins over 320 ps (worst u_lane0/_60422_/A2, 491 ps at SS)
   capacitance           2 pins at every corner (worst u_lane0/_63572_/Y, 26.0 fF at SS)
   clock slew at TT      95.5 ps at u_lane0/u_lane_ingress.decode_sequence[21]_reg/CLK, every mode
   IR drop               VDD 1.57%, VDD_L1 0.43%, VSS 1.09% (at most 2.4%), power 48.1 mW
   DRC                   86,365 markers in 18 rules that stock blocks break too, not judged
   wire                  1,029,700 um; cell area 14,164.3 um2

WNS at SS agrees with the ECO's own extraction to 0.1 ps and TNS to 0.1%.
Both hold misses start at input ports, where the ECO's extraction read +7.0 ps
at FF as its worst hold; why its pass does not see these paths (its
constraints or its reading of the ports) was not read.

Not run
-------

The ECO on r34's tree. Bench, coverage and mutants ran again inside the
sign-off run on the unchanged RTL and passed.
