r18: narrower macro halos, pins placed by the logic, port buffers and the new RTL
=================================================================================

The flow of commit 1c4ebaa, ``LEVELS`` = 25, in a separate work
tree and build folder: ``make global_route THREADS=8``. The RTL holds
``apb_pready`` to the access phase. (r17 was the same flow without the halo
change; it was stopped in global placement and superseded by this run.)

Cause
-----

r15's detailed route left its violations where cells were densest: both lanes'
channel A (0.86 to 0.89 of its area in cells after placement) and lane 1's north
band. r16 showed that the array's logic belongs next to its flops. The
floorplan had cut both channels to 83% of the width that the target
utilization asks for, since the 3.24 um keep-out on each macro's pin side left
about 1,400 um2 of each stripe empty. Global placement also ignored the pins
(``-skip_io``), and the floorplan had placed them with no cell placed: both
lanes' 128 ingress data pins sat beside the region boundary, while each lane's
ingress logic lay at the far end of its stripe. Sign-off's electrical check
found 256 ports with no buffer.

What changed
------------

* Macros keep 1.08 um free on every side (``halo_pin_side`` was 3.24). The
  floorplan now gives channel A 29.54 um and channel B 16.63 um, the full width
  at the target utilization (r15: 24.57 and 13.82), and the west logic 9.18 um.
* Global placement places the pins again by the placed logic, on the same edges
  and spans (``place_ports`` in ``flow/helpers.tcl``, shared with the
  floorplan, whose pins are unchanged).
* Placement buffers every signal port: 733 ``BUFx4_ASAP7_75t_R``.
* ``apb_pready`` is held to the access phase.

Placement
---------

.. code-block:: text

                                              r15          r18
   global placement (s)                       1,100        259
   channel A / B width (um)                   24.57/13.82  29.54/16.63
   side strip cells after placement, west/east 636/617     538/591
   WNS at SS, func (ps)                       -63.3        -39.0
   TNS at SS (ns)                             -2.2         -0.41
   placed cells                               99,281       98,411
   SLVT share                                 3.3%         2.4%
   lane 1 / always-on utilization             0.635/0.656  0.627/0.646
   estimated route: wire length (um)          1,287,438    1,121,407
   estimated route: use (M2 / M3 / M4)        42/60/33%    41/56/28%
   estimated route: use, all layers           35.4%        30.8%
   place stage (s)                            2,651        1,447

Cells over the channels' area (taps left out):

.. code-block:: text

   run  database         lane 0 A  lane 0 B  lane 1 A  lane 1 B (held to 50%)
   r15  global place       0.76      0.75      0.74      0.67
   r18  global place       0.67      0.67      0.64      0.41
   r15  place              0.89      0.87      0.86      0.77
   r18  place              0.77      0.76      0.73      0.46

The worst placed paths now start at ``ingress1_tvalid`` and end in lane 1's
decode registers (-39.0 ps, 8 levels). Lane 1's channel B, still held to 50% in
global placement, ends at 0.46: with the wider channel the hold is no longer
needed.

Clock tree and repair
---------------------

.. code-block:: text

                                              r15          r18
   clock buffers                              1,470        1,487
   cts stage (s)                              716          539
   setup repair after the tree: WNS (ps)      -59.8        -18.1
   setup repair after the tree: TNS (ns)      -0.19        -0.13
   hold repair: cells added                   3,131        3,843
   after hold repair: WNS at SS (ps)          -83.2        -23.1
   after hold repair: worst hold SS / FF (ps) 7.5 / 9.7    10.6 / 8.1
   cts_repair + hold_repair (s)               2,060+1,982  990+1,174

   clock report after hold repair (scripts/clock_report.tcl, placement parasitics)
                                              r15          r18
   clk skew at SS / FF (ps)                   142.5/102.3  176.9/120.9
   clk mean arrival at SS, lane 1 / other     558.6/523.4  594.6/521.4
   worst register clock slew at SS (ps)                    94.2
   SRAM clock pins at SS (ps)                              361 to 493

Hold at FF ends 1.9 ps inside the flow's 10 ps margin, and lane 1's registers
now arrive 73 ps after the always-on ones on average (r15: 35), so skew is
worse. The worst register clock slew, 94.2 ps at SS, is on a lane-1 working
array flop.

Global route
------------

.. code-block:: text

                                              r15          r18
   stage (s)                                  1,067        246
   extra rounds to no overflow                10           1
   use, all layers (with the reserve)         44.3%        36.0%
   M2 / M3 demand                             291,339 /    273,719 /
                                              503,506      462,480
   wire length (um)                           1,421,140    1,161,416
   WNS at SS before / after Vt swaps (ps)     n/a / -96.9  -195.4 / -132.2
   TNS at SS after Vt swaps (ns)              -43.8        -32.5
   cells swapped to another Vt                1,250        1,144

The route converges at once, with a fifth less wire than r15's. Setup reads
worse with global-route parasitics than with placement parasitics (-20.6 ps on
the same database, read again in a trial session). The worst path runs from
``u_lane0/u_lane_ingress.decode_instrument[0]_reg`` through 15 buffers and
an inverter to a ``BUFx16f`` that drives 112 loads and 98.9 fF; the next stage
takes 236.7 ps, the wire of that net. The stage's repair swaps Vt only, so
that the route stays valid, and cannot buffer it.

Detailed route
--------------

``make detail_route THREADS=8 ROUTE_END_ITER=0`` (14 threads), stopped after
the first iteration as set:

.. code-block:: text

                                              r15          r18
   violations after iteration 0               147,587      57,208
   stage (s)                                  3,414        2,305
   peak memory (GB)                           33.4         32.4

   r18's violations that the router's report lists (46,209; each type is
   capped), in 10 um bins, north at the top (. none, a digit hundreds):

    230 000001000000000.
    220 0211121233122100
    210 1111242412372100
    200 00..1222...11.00
    190 00..1322...11.00
    180 00..0221...01.00
    170 10..0111...11.00
    160 10..012100001000
    150 00..1221...10.00
    140 00.01221...00.00
    130 1000121200011000
    120 0122111323221020
    110 0011111212121110
    100 2222222223232221
     90 10..0223...11.00
     80 10..0333...32.00
     70 10..0331...33.00
     60 10..0221...22.00
     50 10..0221...22000
     40 10..0532.0012.00
     30 10..04310..23.00
     20 10..04320..11.00
     10 1100223512121000
      0 1112221323211000
        x = 0 ............ 150 um

No 10 um bin holds 1,000 or more (r15 had 10 such bins after its third
iteration, most in lane 1's north-west corner and in channel A). Later
iterations, fill, GDS and the sign-off run were not run on r18 in this
session. ``signoff run --early`` (5 checks) and ``scripts/check_floorplan.py``
pass on r18's database after scan stitching.

Next
----

* Route r18 to the end from its global route (a full schedule, not one
  iteration), then fill, GDS and the whole sign-off run.
* Repair setup with buffers after global route, or on the routed database,
  for the instrument decode's fanout in the ingress and the level SRAMs'
  write-data select.
* Lane 1's channel B hold (50%) can go: that channel now ends at 0.46.
