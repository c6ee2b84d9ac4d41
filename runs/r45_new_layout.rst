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

Not run
-------

The views, the clock report on the routed tree, the project's scripts and the
whole sign-off have not run on the final database, since they would not have
finished inside the session. Hold at FF (+2.7 ps) is below the flow's 10 ps
margin, and slew is over at 24 pins at SS and 30 at FF by the ECO's
extraction. r45b was not routed.
