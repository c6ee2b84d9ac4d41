r37: r34's tree routed, the ECO's swaps and repairs on it, and its sign-off without the ECO
============================================================================================

r37 routes r34 (r29's tree with the taps' spare buffers kept, on r22's
placement) and runs the ECO of r36 on it as far as its repairs. The ECO's route
of the whole database (about 2.5 h) was not run, and the whole sign-off run
(r37s) ran on r34's detailed route with no ECO. The detailed route
ran with ``make detail_route THREADS=8 ROUTE_THREADS=14`` in a clone of the
repository whose build folder is r34's; the ECO with ``make
build/eco/repair_fast.odb THREADS=8 ROUTE_THREADS=14`` in the same clone, with
``flow/eco.tcl`` and the ``Makefile`` of this commit; r37s by hand with the Makefile's
commands, in a build folder that holds r34's detailed route as its ECO database.

Detailed route
--------------

The router's full schedule on 14 threads, from r34's global route (no
overflow, -29.8 ps at SS after its repair):

.. code-block:: text

   iteration              violations  minutes
   pin access                            7
   0                          45,962    33
   1                          10,792    44
   2                          10,034    35
   3                             384    20
   4                              25     5
   5 to 7 (guides)          6, 5, 5      3
   8 (stubborn)                    0     4
   stage                   9,070 s, 36.0 GB peak
   wire (um), vias         1,024,086, 1,319,794

r31 routed r22's tree in 8,098 s to 0 violations with 45,967, 11,077, 9,919,
386 and 18 in its first five iterations.

Extraction of the route
-----------------------

The ECO's first passes read the routed database with its own extraction, one
corner a session, with the constraints read after the parasitics (r36). Their
figures are sign-off's (r37s) to the last digit: setup -83.93 ps at SS with
2,326 endpoints and -75.9 ns in all, hold -13.73 ps at FF, and 844 slew pins
at SS and 121 at FF. In r35, read in the old order, the ECO had read +7.0 ps of
hold at FF where sign-off read -1.3 ps.

.. code-block:: text

                                r31 (r22's tree)   r37 (r34's tree)
   setup WNS at SS (ps)         -112.5             -83.9
   setup TNS at SS (ns)         -89.7              -75.9
   hold at SS, FF (ps)          +13.3, -15.2       +3.6, -13.7
   slew pins at SS, FF          905, 219           844, 121
   capacitance pins at SS       2                  1

The worst path at SS runs from ``u_lane1/lookup_upper_copy[0]_reg`` to
``u_lane1/u_lane_ingress.sequence_table[8][24]_reg`` through 38 cells, 20 of
them buffers that repair added (``load_slew*``, ``wire*``), with one wire of
94.8 ps behind a BUFx24. Its launch register is clocked at 490.9 ps and its
capture register at 425.5 ps (24.1 ps of that given back as reconvergence
pessimism), so 41 ps of the miss is skew inside lane 1.

Routed clock tree
-----------------

``scripts/clock_report.tcl`` on r37s's final database, extracted:

.. code-block:: text

   corner  skew lane 1  skew PD_AON  across   sink slew  SRAM lead spread
   SS      51.0 / 60    70.5 / 60    72.7 / 60  64.1 / 85   9.9 / 30
   TT      39.6 / 50    60.1 / 50    60.2 / 50  53.6 / 60   7.2 / 30
   FF      33.2 / 40    55.6 / 40    52.6 / 40  51.7 / 60   7.0 / 30

Every SRAM lead lies in its window at every corner (98.1 to 107.9 ps at SS).
Lane 1 and the sink slew meet the budget; ``PD_AON``'s skew, and with it the
skew across the boundary, is over it at every corner, from a few always-on
registers clocked up to 540.3 ps against a mean of 495.0 ps at SS. A timing
session on the same extraction (SS) lists 342 registers after 515 ps; the
latest, 11 registers at 538 to 540 ps (``u_lane0/read_select[9..11]``,
``edit_price``, ``edit_size``, two ``sweeping_copy`` flops), hang on three leaf
buffers, ``clkbuf_leaf_298`` to ``300_clk_regs`` (BUFx8), at x 69 to 75 um and
y 32 to 55 um in lane 0. ``u_lane0/read_select[9]_reg`` is also the capture
register of the worst hold path at FF. r35's routed tree of r22 read 95.7, 97.6
and 111.6 ps at SS.

ECO on the route
----------------

``preswap``, the threshold-voltage swaps at SS on the extracted route, took
three attempts:

* r37a, with the global router loaded from the guides: 1,312 swaps, but the
  router dropped the detailed wires of 3,497 nets of the swapped cells, and the
  SS pass stopped on its routed-net check.
* r37b, with the placement source named and no global route: signal 11 in
  ``GlobalRouter::addDirtyNet`` at the first swap, as in r36's trial 5.
* r37: the swaps are chosen in one session (the router loaded, as r37a) and
  applied to the database as read in a second session with no timing
  (``apply``, 8.7 s), which fails if a net loses its wires. No net lost its
  wires.

.. code-block:: text

   pass        figures (ECO's own)                                   time (s)
   before      SS -83.9 ps, TNS -75.9 ns, 844 slew; FF hold -13.7 ps   430 (FF)
   preswap     1,312 cells swapped to a faster threshold voltage        1,517
               SS -63.1 ps, TNS -11.9 ns, 829 slew, hold +3.6 ps
   apply       the swaps applied, every net keeps its wires                 9
   slow        repair_design: 229 buffers in 191 nets, 58 resized          1,366
               repair_timing: 597 endpoints; 7 buffers removed, 9 added,
               237 resized (232 Vt swaps), 32 pin swaps
               end, before legalization: -25.6 ps, TNS -0.3 ns, 21 slew
               cells added, removed, resized: 239, 7, 293; 1,204 nets
               changed, 965 wires destroyed; global route without overflow,
               every net without wires has guides
   fast        377 endpoints under the 10 ps hold margin at FF, 123 hold       946
               buffers; 388 cells added, 773 nets changed, 376 wires
               destroyed; end, before legalization: hold +10.0 ps, 58 slew

The SS pass now changes 1,204 nets where r32's changed 2,873, since the swaps
had already taken setup to -63.1 ps. The FF pass times the 1,204 nets that the
SS pass left without wires at no wire at all, which makes their hold look worse
(its 123 buffers may include some that the route will not need). Before the
ECO's route the passes took 4,268 s in all.

Route of the changed nets
-------------------------

The route mode ``changed`` was tried on r36's trial 4 database (r31's route
with the new SS and FF passes, 3,400 nets without wires, every net with guides
from a new global route), on 12 threads. Pin access ended with no DRT-1231,
and the first iteration went as r32's and r35a's did:

.. code-block:: text

   Completing 20% with 0 violations.
   Completing 30% with 1796702 violations.

A memory guard stopped it when the machine had 4 GB left. The router's
progress lines count the violations found at the start of each batch of
workers, and a batch covers a quarter of the die in a checkerboard, so the
1.8 million come from the whole die, not from one region. A check of the
routed database of r34 with the router's own ``check_drc`` in a 30 by 30 um box
found 69 violations (44 end-of-line keep-out, 10 metal spacing, 7 corner
spacing, 6 end-of-line spacing, 2 minimum width), each naming one net, where
the route had ended with none. The same check in the same box, on other databases:

.. code-block:: text

   database                                                    violations in the box
   r31's detailed route (r22's tree)                            91
   r34's detailed route                                         69
   r34's route with r37's swaps applied (read_db, swaps,        69
   write_db: no extraction in the session)
   r34's route after read_db, extract_parasitics, write_db      60,360
   r37's repair_slow.odb (SS pass: extraction, repairs)         59,540
   r36's trial 4 repair_fast.odb (the route trial's input)      58,134

Each of the last three holds 10,000 or more shorts (signal nets on M2 against
VSS), rect-only, minimum-area and metal-spacing violations. So a database
that a session writes after ``extract_parasitics`` reads back into the router
with its wires changed; every ECO repair pass so far extracted and wrote its
database in one session, which accounts for the 1.8 million violations of
r32, r35a and this trial. Whether the wires themselves or only the router's
reading of them changed was not read: r35's sign-off passed DRC, but its
route pass had destroyed every wire first. No pass that writes a database now
extracts it: the SS pass reads the preswap pass's extraction of the detailed
route (the swaps change no wire and no net), and a pass of its own,
``extract``, writes the SPEF of the SS pass's database at FF for the FF pass.
``ECO_ROUTE`` stays at ``full`` until the route of the changed nets alone has
run on a database written so.

A short trial of that route (r37c) destroyed the wires of 200 signal nets of
r34's route in a session with no extraction, wrote the database and ran the
route pass with ``ECO_ROUTE=changed`` on 12 threads:

.. code-block:: text

   Completing 20% with 0 violations.
   [ERROR DRT-1231] Pin u_lane0/u_lane_ingress.sequence_table\[12\]\[25\]_reg/SI does not have access point
   Completing 30% with 209 violations.
   Completing 40% with 209 violations.
   [ERROR DRT-1231] Pin u_lane0/u_insert_engine.level\[1047\]_reg/D does not have access point
   eco: DRT-1231 on attempt 1, wires of 2 more nets destroyed

So on a database written without an extraction the first iteration holds 209
violations at 30%, not 1.8 million, and the router stops on pins of nets that
no pass touched, as on r31's unchanged route in r35; the pass destroyed those two nets'
wires and began its second attempt (28 GB at its peak). The second attempt's
first iteration read 209 violations at 10% and 20% (the first attempt's) and
418 at 30% and 40%, with no new DRT-1231; it was stopped there, 43 minutes
after the pass began, so whether the route ends clean, and in how long, is not
known.

Sign-off run r37s
-----------------

``signoff run signoff/book_engine.toml --record`` on r37s's final database
(fill, GDS and netlist of r34's detailed route, with no ECO) took 5,009 s and
ended ``SIGNOFF FAIL``: 25 checks passed, slack and electrical are open on the
pending list, and clocks failed only on its pending row, which no longer
fails (``nothing fails under the pending row book_engine:clocks: remove the
row``). r22's register's 95.5 ps of clock slew at TT is gone with r29's tree.
The row is removed, so the next run reads clocks as passed; the run was not
repeated for that.

.. code-block:: text

   check        r35 (r31's route, ECO)          r37s (r34's route, no ECO)
   setup, SS    -135.7 ps, 1,870 endpoints      -83.9 ps, 2,326 endpoints, -75.9 ns
   hold, FF     -1.3 ps func, -5.3 ps scan      -13.7 ps in every mode (17 to 20 endpoints)
   hold, TT     met                             -0.6 ps func, -2.3 ps scan modes
   slew pins    160 / 75 / 97 (SS/TT/FF)        844 / 83 / 121
   capacitance  2 pins                          1 pin (23.2 fF against 23.04)
   clocks       one pin at 95.5 ps (TT)         passes
   IR drop      VDD 1.57%, VDD_L1 0.43%,        VDD 1.56%, VDD_L1 0.43%,
                VSS 1.09%                       VSS 1.13%
   power        48.1 mW                         47.9 mW
   DRC, LVS     pass (86,365 stock markers)     pass (85,171 stock markers, 77 windows)
   cells        105,287 (SLVT 4.1%)             104,320 (+0.3%, SLVT 3.4%)

The hold misses at FF are scan-shift paths, QN to SI between neighbouring
flops (``u_lane0/u_insert_engine.level[727]_reg`` to
``u_lane0/read_select[9]_reg``), which the ECO's FF pass repairs with the scan
enable left free; here no ECO ran. The project scripts on r37s's final
database: cell count and Vt share, reset check, isolation simulation (50,024
lane-1 cells forced unknown), power sequence and scan shift pass; the clock
report fails on ``PD_AON``'s skew (above). The views and read-backs were
written; the TT view and the IR report first stopped on the missing workload
activity (``build/activity``, which ``make`` builds from the RTL bench) and ran
again with r35's activity file, made from the same RTL, bench and cases. The
IR view at 1.25 times the peak workload (67.1 mW, SRAMs at 3.5 mW each) reads
a worst static drop of 1.88% on VDD, 0.91% on VDD_L1 and 1.94% on VSS (r35:
1.88% on VDD).

Checks of the new passes on bad inputs
--------------------------------------

Each was run once by hand: ``apply`` with a list that names a cell the
database does not hold stopped with ``eco: ERROR no cell no_such_cell or master
BUFx2_ASAP7_75t_R for the swap`` (status 1, no database written); the summary
stopped on a missing ``counts_swap_routed.txt`` and on a line of it with no
value (``unparsed line``), each with status 1, and wrote the whole table from a
complete set of made-up figure files. The SS pass's routed-net check stopped
on r37a's swapped database; ``apply`` now makes the same check before it
writes one, and was not yet run on a database that fails it.

Not run
-------

The ECO's route of the whole database, its swaps after that route, its
figures after the ECO and its summary, so r37 has no final database with the
ECO. The ``extract`` pass and the repair passes that read a SPEF instead of
extracting were written after r37's passes and have not run; r37's
``repair_slow.odb`` and ``repair_fast.odb`` were written by sessions that
extracted, so only a route of the whole database would serve them. Why the three late leaves sit 45 ps after the mean was not read.
