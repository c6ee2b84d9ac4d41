r12: port enable off the reset tree, frozen outline, SRAMs clocked early
=======================================================================

The flow and RTL of commit 6250534 (b63a3b4 for the RTL and the outline,
03db209 for the tree stage, 6250534 for the legalizer fix), ``LEVELS`` = 25,
``make final THREADS=8`` from a copy of that checkout.

What changed
------------

* RTL: r11's worst placed path (-69.2 ps) ran from the ``clk`` reset register
  through ten buffers of its fanout tree and an AND3 to the output
  ``recovery0_snap_ready``. Each lane's handshakes are now gated by a port
  enable that the top builds from a register pair of its own, loaded from the
  two synchronized resets at the same edge as the reset register, and the
  units gate their handshakes with the port enable alone. The behaviour is
  unchanged: the bench passes, coverage is 99.1% of lines and 98.0% of
  branches, and all 30 mutants of the draw (20 in control logic) are caught.
* Floorplan: the change grew the synthesized always-on area by 62 um2, and
  the floorplan, which derived the outline from each synthesis, raised the
  south stripe by a row pair; the macros then sat off the rows and the
  legalizer stopped (``DPL-0017``). The floorplan now uses the outline fixed at
  freeze and reports the derived one beside it (``152.280 x 112.320 x
  119.880`` derived against 111.24 um used for the south stripe).
* Placement: the legalizer stopped again (``[ERROR DPL-0017] cannot place
  instance u_lane1/u_level_store.u_queue_sram.u_macro``). The named macro was
  not the cause: the legalizer places a region's cells one by one, and when one
  fails it erases the whole group, macros included, and places it again brick
  by brick, which fails on the first macro. A database written just before the
  legalizer showed five lane-1 buffers from repair lying up to 0.22 um across
  the region edge, which the domain assignment had judged by their centre;
  the legalizer searches only inside the region, from the cell's own site, and
  finds no start for such a cell. Cells are now judged by their whole outline.
* Tree stage: see the end of the r11 record. The clock gates are ICGx4 in LVT
  on the layout, the SRAM clock pins are off the clock nets while the trees
  are built, and each SRAM then gets its own BUFx8 beside its clock pin, fed
  from its tree where the SRAM arrives about 120 ps ahead of the tree's mean
  register arrival at SS.

Placement
---------

.. code-block:: text

   Placement
   WNS at SS, constraints/flow.sdc (ps)      -21.8
   TNS at SS, constraints/flow.sdc (ps)     -391.5
   placed cells                              99556
   SLVT share of cells                       0.046
   lane1 utilization                         0.636
   aon utilization                           0.660

The worst path is now inside lane 1's resync control (a 25-cell path from
``count_q[0]`` to ``snap_ready_q``, -21.8 ps), then the insert loop at
-21.6 ps; the ports from the reset register no longer appear. The placed
target (-62 ps) is met. Placement took 2,729 s.

The global route estimate after placement overflowed 5,364 times, against
257 in r11, at 44.9% average use (r11 39.6%) and 1.60 m of wire (r11
1.42 m). Every overflow lies in lane 1 between x = 100 and 140 um and y = 160
and 220 um, that is over the third and fourth level SRAMs and the channel
between them, whose pins both face it, on every layer from M2 to M7. Cell
density there is the same as in r11 (65 to 68% in the channel, 10 um bins),
and the same channel in lane 0 does not overflow. The cause of the difference
from r11 was not found. Two trials on the same netlist, one with
``global_placement -routability_driven`` added and one without
``-timing_driven``, gave the same global placement to the last micron
(legalized HPWL 849,213.9 um in all three) and were stopped. Neither mode
engaged: the placer's log has no timing-driven or routability step in any of
the three runs, so the flow's global placement has been wirelength-driven
only, and the change from r11 comes from the netlist alone. A placement whose
overflow moves from 257 to 5,364 with a netlist change of a few cells sits on
a cliff; lane 1's CRC engine lies in the same channel in both runs (its cells'
centre at x = 124 um, y = 158 um), while lane 0's sits in the south-east
corner below its macros.

Clock tree
----------

``clock_tree_synthesis`` inserted 18 delay buffers (r11: 69).
``flow/cts.tcl`` wrote ``build/cts/sram_clock.rpt``:

.. code-block:: text

   SRAM                                              arrival     lead
   u_lane0/u_level_store.u_level_sram_0.u_macro        422.9    109.2
   u_lane0/u_level_store.u_level_sram_1.u_macro        382.8    149.3
   u_lane0/u_level_store.u_level_sram_2.u_macro        421.1    111.0
   u_lane0/u_level_store.u_level_sram_3.u_macro        403.8    128.3
   u_lane0/u_level_store.u_queue_sram.u_macro          385.7    146.4
   u_lane1/u_level_store.u_level_sram_0.u_macro        439.6    117.1
   u_lane1/u_level_store.u_level_sram_1.u_macro        465.0     91.7
   u_lane1/u_level_store.u_level_sram_2.u_macro        479.3     77.4
   u_lane1/u_level_store.u_level_sram_3.u_macro        479.7     77.0
   u_lane1/u_level_store.u_queue_sram.u_macro          420.4    136.3

Leads are measured against the mean register arrival of the SRAM's own tree
at SS (532.1 ps always-on, 556.7 ps lane 1), with placement parasitics and
clock wires on M5.

Setup repair after the tree (1,624 s, 518 cells) went from -95.6 ps to
-18.4 ps, TNS -0.14 ns. The worst endpoints are now SRAM address pins
(``u_lane1/u_level_store.u_level_sram_3.u_macro/addr_in[2]``), which lose the
SRAM's lead.

Hold repair at SS and FF (1,914 endpoints below the 10 ps margin, the worst
-95.9 ps at FF on ``u_lane1/u_lane_ingress.decode_price[1]_reg/D``, behind an
input port) inserted 3,342 hold buffers, against 9,672 in r11, whose SRAM
clocks arrived with the registers. Legalizing them moved cells by 0.1 um on
average and 67.4 um at most, and the wire length grew by 2%:

.. code-block:: text

   Hold repair after the clock tree
   WNS at slow (ps)                         -129.4
   TNS at slow (ps)                       -58651.2
   worst hold at slow (ps)                    10.0
   WNS at fast (ps)                          238.9
   worst hold at fast (ps)                     9.8
   cells from repair                          3342

Setup fell from -18.4 ps to -129.4 ps. The worst path (read at SS from the
saved database) runs from ``u_lane1/u_resync_control.state_q[1]_reg`` through
six gates to the insert array's enable, which repair after placement had
buffered as a chain of twenty BUFx10 and BUFx12 cells in series, about 35 ps
each, to ``u_lane1/u_insert_engine.level[1046]_reg/D``. No hold buffer is on
it; the chain's cells were among those the legalizer moved. The flow repairs
setup again only at global route, with that stage's parasitics.

``scripts/clock_report.tcl`` on the database after hold repair:

.. code-block:: text

   corner  clock        registers   min    mean    max    skew  (ps)
   SS      clk          10662       492.5  571.3   655.4  162.8
   SS      clk lane 1    5081       559.0  604.0   655.4   96.3
   SS      clk other     5581       492.5  541.6   594.0  101.4
   SS      pclk            90       206.5  213.7   218.7   12.2
   FF      clk          10662       271.1  327.8   394.2  123.1
   FF      clk lane 1    5081       318.4  350.7   394.2   75.8
   FF      pclk            90       122.5  127.8   132.8   10.3

   worst slew at SS: 254 ps at the root buffer's input from the clk port,
   137 ps at the lane-1 gate output, 44 ps at an SRAM clock pin, 36 ps at a
   register clock pin; at FF 188 ps at the lane-1 queue SRAM's own buffer

Insertion fell by 88 ps at SS (mean 571 against 659 in r11), and skew within
each tree is about 100 ps; the spread across the whole clock comes from lane 1
arriving 62 ps later on average, behind its gate.

Cells after the tree are the setup repair's placed count (101,537, clock
buffers included) and the 3,342 hold buffers: 104,879.

Project scripts on the netlist after hold repair
------------------------------------------------

The database after hold repair was written as a netlist (``write_verilog``,
112,679 instances, taps included) and the three netlist scripts were run on it:

* ``scripts/reset_check.py``: PASS, each reset held 40 ns, 800 cycles
  watched.
* ``scripts/scan_shift_sim.py``: first FAIL, ``chain 4 ends after
  \u_lane1/u_lane_ingress.decide_register[22]_reg``. The chain is whole: the
  next scan input hangs 54 buffers down a repair buffer chain on that flop's
  output, and the script followed at most 24 buffers. With the bound at 256 it
  passes (8 chains, 10,752 flops, 206 s), and with chain 4 broken on purpose
  (``--break-chain 4``) it fails.
* ``scripts/isolation_sim.py``: FAIL, ``ERROR unknown output: scan_out`` from
  the release of reset on. The always-on chains end on data registers without
  a reset (chain 0 on ``u_lane0/u_lane_ingress.decode_price[8]_reg``, chain 3
  on ``u_lane0/u_crc_engine.term[4]_reg``, chain 7 on
  ``request_address[1]_reg``), whose value reaches ``scan_out`` in functional
  mode and is unknown until they are written; lane 1's chains pass its clamps
  and read 0. The unknown does not come from lane 1. The check stands as it is
  and is listed as a miss; the stitcher could end each chain on a flop with a
  reset, or the interface could declare ``scan_out`` undefined outside scan
  mode.

Global route
------------

``flow/global_route.tcl`` on the database after hold repair ran FastRoute's 30
extra iterations to remove overflow, took the non-default rule off clock nets
to reduce congestion (``GRT-0273``, from ``lane1_clk`` and
``clknet_0_lane1_clk`` on), ran 30 more, and started a third round. It was
stopped after 5,753 s, as r11's was, without an overflow figure: the stage
writes its congestion report only when it ends. The lane-1 overflow of the
placement estimate (5,364) was not resolved by the router's own iterations,
and routing waits for a placement without it.
