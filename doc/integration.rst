==============================
Book engine integration guide
==============================

``book_engine`` is a hard block of 156.60 um by 235.44 um for the NIC top. It
runs two depth-book lanes on ``clk`` (800 MHz) and an APB3 register slave on
``pclk`` (100 MHz, asynchronous). Lane 0 and the shared logic are always on
(``PD_AON``, rail ``VDD``). Lane 1 and its five SRAMs sit in ``PD_LANE1`` at the
north of the block, on the rail ``VDD_L1`` that the chip switches, and ``VSS``
is shared. Port and register formats are in the interface description, and the
behaviour behind them in the specification.

The design is not signed off at this commit. The flow builds run r46 from a
clean build folder, and r46s, the whole sign-off run on its final database,
ended SIGNOFF OPEN: 26 checks pass; setup misses at SS by 36.3 ps in the
functional modes (17 endpoints), and 17, 21 and 44 pins are over the slew limit
at SS, TT and FF. Routing is finished with no router violation and no open
net, DRC found no violation in the rules it judges (85,032 markers in 17 rules
that stock blocks break too, on 77 of the die's 384 windows) and LVS is clean.
The kit has no LVS deck, so LVS traced the GDS metal and vias to the cell pins
and extracted no device. Run r45's database, from an earlier flow that the
repository no longer rebuilds, was signed off (r45u, SIGNOFF PASS).

The figures below are from run r46: r46s is the sign-off run on its final
database, and r46m the whole ``make signoff`` target on the same database, which
also wrote the hand-off views and ran their IR report, the clock report, the
reset check and the isolation, power sequence and scan shift simulations.


Outline and pins
================

The die is 156.60 um wide and 235.44 um tall, with the core inset by 2.16 um.
``PD_LANE1`` spans x = 6.48 to 150.12 um and y = 113.27 to 233.28 um, and the
region boundary seen by the pin placer is at y = 113.40 um. Coordinates are
from the block's lower-left corner. Run r46's final database contains 105,102
placed cells besides the ten SRAMs.

Pins are placed by the flow within the spans below (``place_ports`` in the flow
helpers), at least two tracks apart and 2 um from each corner. West and east
pins use the horizontal layers M4 and M6, south pins the vertical layers M5 and
M7. The north edge has no pins. The exact positions are in the abstract LEF of
the hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - Edge
     - Ports
     - Span (um)
     - Pins
   * - West
     - ``ingress0_*``
     - y = 3.16 to 112.40
     - 138
   * - West
     - ``ingress1_*``
     - y = 114.40 to 232.28
     - 138
   * - East
     - ``recovery0_*``
     - y = 3.16 to 88.90
     - 134
   * - East
     - ``egress_*``
     - y = 89.40 to 125.40
     - 139
   * - East
     - ``recovery1_*``
     - y = 125.90 to 232.28
     - 134
   * - South
     - ``clk``
     - x = 77.30 to 79.30
     - 1
   * - South
     - ``apb_*``, ``pwr_*``, ``scan_*``, ``pclk``, ``rst_n``, ``presetn``
     - anywhere on the edge
     - 105

The block has 789 signal pins, 474 inputs and 315 outputs. The west edge is the
busiest, with 138 pins in each stripe. Plan the top's ingress wiring on M4 and
M6 into the west edge and the egress and recovery wiring into the east edge.


Clocks
======

``clk`` enters at the centre of the south edge. It drives the always-on
registers, and lane 1 through one always-on clock gate. Each lane also gates
three groups of its own registers, so the ``clk`` tree contains seven clock
gates. ``pclk`` drives only the APB bridge. The trees are built inside the
block, with the SRAMs clocked early from the register tree. The figures are
from the clock report (``scripts/clock_report.tcl``) on run r46's final
extracted database:

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 34 14

   * - Corner
     - Clock
     - Registers
     - Insertion min / mean / max (ps)
     - Skew (ps)
   * - SS
     - ``clk``
     - 10,897
     - 466.3 / 510.3 / 545.0
     - 78.7
   * - SS
     - ``pclk``
     - 90
     - 187.8 / 189.7 / 192.5
     - 4.6
   * - TT
     - ``clk``
     - 10,897
     - 331.7 / 367.5 / 398.3
     - 66.7
   * - TT
     - ``pclk``
     - 90
     - 129.7 / 131.2 / 133.5
     - 3.8
   * - FF
     - ``clk``
     - 10,897
     - 258.0 / 288.7 / 317.7
     - 59.7
   * - FF
     - ``pclk``
     - 90
     - 98.3 / 99.8 / 101.9
     - 3.6

Each SRAM clock pin leads the mean register arrival of its tree by 93.6 to
118.8 ps at SS, 69.2 to 88.3 ps at TT and 56.1 to 71.2 ps at FF. The spread of
the leads meets the specification's Clock budget (under Clocks and resets) at
every corner, but lane 1's queue SRAM leads by more than the window at SS
(118.8 ps against 85 to 115). This stands open.

That budget also holds the ``clk`` register skew within each domain and between
the domains to 60 ps at SS, 50 ps at TT and 40 ps at FF. ``PD_AON`` meets it at
every corner. Lane 1's skew and the skew across the boundary are over it at
every corner, and both stand open. The clock report gives, for run r46:

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 22 26

   * - Corner
     - Budget (ps)
     - Lane 1 (ps)
     - ``PD_AON`` (ps)
     - Lane 1 against ``PD_AON`` (ps)
     - Mean arrival, lane 1 less ``PD_AON`` (ps)
   * - SS
     - 60.0
     - 78.7
     - 46.7
     - 77.8
     - -4.4
   * - TT
     - 50.0
     - 63.3
     - 41.9
     - 66.7
     - -4.3
   * - FF
     - 40.0
     - 54.6
     - 39.5
     - 59.7
     - -3.4

On average, lane 1's registers are clocked a few picoseconds ahead of the
always-on ones.

Sign-off's clock check (r46s) gives the mean arrival at the registers on port
paths, which the port budgets count from: 479.7 ps at SS, 345.5 ps at TT and
271.5 ps at FF for ``clk``, and 178.4, 123.4 and 94.0 ps for ``pclk``. In the
functional modes no register on a port path lies more than 31.9 ps from that
mean at any corner, against the 62.5 ps that the check allows on ``clk``.


Port budgets
============

The budgets are external delays against the mean clock arrival at the block's
registers, not against the ``clk`` pin. You should therefore clock the top's
registers on these interfaces about one block insertion delay after the clock
reaches the ``clk`` pin (the Liberty views carry it), or take the difference out
of the budget.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - The top's side of the path
   * - ``ingressN_*``
     - ``clk``
     - 0.500
     - 0.500
     - At most 0.500 ns from the top's register to the pin, and from the pin
       to the top's register
   * - ``egress_*``
     - ``clk``
     - 0.625
     - 0.625
     - As above with 0.625 ns
   * - ``recoveryN_*``
     - ``clk``
     - 0.560
     - 0.560
     - As above with 0.560 ns
   * - ``apb_*``
     - ``pclk``
     - 4.0
     - 4.5
     - As above on the 10 ns ``pclk``
   * - ``scan_*`` and every port above, in the scan modes
     - both at 10 ns
     - 2.5
     - 2.5
     - The tester's path

Every input budget also has a minimum of 0 ns, so an input must not change
before the mean register arrival of the edge that launched it. The budgets
assume a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output. A
weaker driver or a heavier load takes time from the block's side.

``rst_n``, ``presetn``, ``pwr_lane1_off_req`` and ``pwr_lane1_rail_good`` are
asynchronous. Each enters a two-flop synchronizer, so the top must drive them
free of glitches but needs no timing on them. ``pwr_lane1_off_ack`` comes from
a register and reaches its pin within 1.25 ns, and the switch controller must
synchronize it.


Resets
======

``rst_n`` and ``presetn`` are active low and each resets the whole block. Hold
either of them low for at least 40 ns, which is 4 ``pclk`` cycles and 32 ``clk``
cycles. Both clocks must run during the reset, since every flop has a
synchronous reset behind the synchronizers. The reset check on run r46's final
netlist held each reset low for 40 ns from an unknown start and then watched 800
``clk`` cycles without an error.

The edges at which each port takes its reset value and leaves it are given in
the interface description, section Resets seen at the ports. The ingress and
recovery handshakes then stay low until the 256-cycle sweep after release has
ended.

After release, power control starts in OFF and powers lane 1 up on its own if
``pwr_lane1_rail_good`` is high and ``pwr_lane1_off_req`` is low. If the chip
keeps lane 1 off, hold the off request high across the reset.


Lane-1 power
============

Normal operation
----------------

The chip's switch controller and power control hand the rail over with three
signals. Power control drains lane 1, closes the clamps and stops its clock
before it raises the acknowledge. On the way up it resets lane 1 before it
opens the clamps, and holds lane 1's handshakes low until the sweep has ended.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Signal
     - Dir
     - Meaning
   * - ``pwr_lane1_off_req``
     - in
     - High asks for lane 1 off. Hold it high for as long as the rail is off.
   * - ``pwr_lane1_rail_good``
     - in
     - High only while ``VDD_L1`` is within its operating range
   * - ``pwr_lane1_off_ack``
     - out
     - High only in power state OFF, with lane 1 isolated, in reset and with
       its clock stopped

To power lane 1 down:

#. Raise ``pwr_lane1_off_req`` and hold it.
#. Wait until ``pwr_lane1_off_ack`` is high. Egress also carries power event
   code 1 (clean drain) or 2 (drain time limit).
#. Lower ``pwr_lane1_rail_good``, then switch ``VDD_L1`` off.

Switch the rail off only while you hold the off request high and see the
acknowledge high, because the acknowledge is also high for the short time that
OFF lasts after a block reset.

To power lane 1 up:

#. Switch ``VDD_L1`` on, with the off request still high.
#. Raise ``pwr_lane1_rail_good`` once the rail is within its range.
#. Lower ``pwr_lane1_off_req``. Power control resets lane 1 for 16 cycles,
   opens the clamps, sweeps the level SRAMs for 256 cycles and sends power
   event code 3 on reaching ON. ``POWER_STATUS`` then reads state 3.

A change of a ``pwr_`` input reaches the power state 3 ``clk`` cycles later.
The figures below are from the power sequence simulation on run r46's final
netlist, with lane 1 busy at the off request and lane 0 in traffic throughout:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Interval
     - From the specification
     - Run r46
   * - Off request to ``pwr_lane1_off_ack``, clean drain
     - at least 28 cycles
     - 55 cycles (68.75 ns)
   * - Off request to the drain time limit and OFF, default ``DRAIN_LIMIT``
     - 3 + 1,024 + 16 + 1, about 1,044 cycles (1.31 us)
     - not run
   * - Off request withdrawn to clamps open
     - 19 cycles (3 + 16)
     - 19 cycles
   * - Off request withdrawn to power event code 3
     - 19 and the 256-cycle sweep
     - 277 cycles (346 ns)
   * - Off request withdrawn to the first lane-1 beat taken
     -
     - 325 cycles

The drain time limit is ``DRAIN_LIMIT`` (1024 cycles after reset). It ends a
drain that ``egress_tready`` holds up, and the events and snapshot it cuts are
lost.

Power intent
------------

The UPF of the hand-off views binds to the delivered flat netlist
(``book_engine.v``). ``PD_LANE1`` lists each cell of the region by its escaped
netlist name, such as ``{\u_lane1/counter_q[4][31]_reg }``, the region's repair
and clock buffers included, and ``PD_AON`` holds the rest. The clamps are named
as existing isolation cells, so your tools should insert no more. Read it with
the netlist, not with the RTL, whose own UPF names ``u_lane1``.

What lane 1 shows while it is off
---------------------------------

Every lane-1 output passes a clamp in ``PD_AON`` that forces it to 0 while
isolation is closed, from the second cycle of ISOLATE to the start of SWEEP.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Port or register
     - While lane 1 is off
   * - ``ingress1_tready``
     - 0. A beat offered waits until lane 1 is on again.
   * - ``recovery1_req_valid``, ``recovery1_req_data``
     - 0
   * - ``recovery1_snap_ready``
     - 0
   * - ``egress_*``
     - No lane-1 event. Power events still carry lane bit 1 in ``tuser[5]``, so
       tell them apart by the type in ``tuser[7:6]``.
   * - Lane-1 registers, 0x200 to 0x21C
     - Read 0 with ``pslverr`` 0. Writes are lost and complete without error.
   * - ``POWER_STATUS``
     - 0x1D0 with the rail good, 0x190 with the rail down (off request high in
       both)
   * - ``scan_out[4]`` to ``scan_out[6]``
     - 0

The lane-1 inputs are ignored while lane 1 is off, and you can hold them at 0.
The isolation simulation on run r46's final netlist forced the outputs of all
50,744 lane-1 cells unknown, the 2,429 cells of the region outside the
``u_lane1`` hierarchy included. Lane 0 ran its workload with no always-on output
unknown. Its structural check found 241 clamps and no fault, so no always-on
cell reads a lane-1 net ahead of its clamp.

Loss of the rail
----------------

If ``pwr_lane1_rail_good`` falls in RESET, SWEEP, ON or DRAIN, power control
goes to ISOLATE at once without a drain and ends in OFF with power event
code 1, about 20 cycles later. Lane-1 events in flight are lost. The clamps
close 3 to 4 ``clk`` cycles after the pin falls, 3 to reach the state and one
more because isolation follows the port enable, and until then lane-1 outputs
pass unclamped. Your controller must therefore lower rail good at least 5
``clk`` cycles (6.25 ns) before ``VDD_L1`` leaves its range.

The power sequence simulation of run r25 lost the rail this way on r15's final
netlist, with lane 1 busy. The clamps closed 3.5 cycles after rail good fell.
With the rail dropped 4 cycles after rail good the run passed, with one lane-1
event lost. With 3 cycles or none, lane 1's unknowns reached the lane-1 ports
and were latched in the egress registers. The fifth cycle covers the
synchronizer's phase. The power sequence simulation of run r46 ran only the
normal sequence above and did not repeat this case.


Supplies and bumps
==================

Each rail has bumps on a 50 um lattice over its own area, each with a 16 um
landing pad, and sign-off feeds each bump at the M9 points of its own net under
the pad. ``scripts/power_sources.py`` finds the points from the straps and
writes them into ``signoff/power_sources.toml``. The centres, in block
coordinates, are:

.. list-table::
   :header-rows: 1
   :widths: 12 30 40 18

   * - Rail
     - x (um)
     - y (um)
     - Bumps
   * - ``VDD``
     - 28.30, 78.30, 128.30
     - 7.71, 57.71, 107.71
     - 9
   * - ``VDD_L1``
     - 28.30, 78.30, 128.30
     - 123.27, 173.27, 223.27
     - 9
   * - ``VSS``
     - 3.30, 53.30, 103.30, and 153.30 in the upper two rows
     - 42.72, 92.72, 142.72, 192.72
     - 14

The ``VSS`` bumps at x = 153.30 in the two lower rows have no ``VSS`` strap
under their pads and are left out. The ``VDD`` and ``VDD_L1`` grids are split at
the region boundary, while ``VSS`` is one net across it.

The specification's IR limit is 3% of the supply at 1.25 times the peak
workload (both lanes at full update rate), which is 2.4% at the workload
itself, on each supply net. Sign-off fed the block from ideal sources at its
feed points, and the IR report feeds it at the same points, so the whole limit
was spent inside the block. The drop in the package, the bumps and the top's
own grid adds to the block's, and the top must keep its part within what is
left. The drops at the workload are from sign-off's IR check (r46s), and those
at 1.25 times the workload from the IR report of the hand-off views (r46m):

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Net
     - Block at the workload, r46s
     - Left for the top, at the workload
     - Block at 1.25 times, r46m
     - Left for the top, at 1.25 times
   * - ``VDD``
     - 1.56% (10.9 mV)
     - 0.84%
     - 1.88% (13.2 mV)
     - 1.12%
   * - ``VSS``
     - 1.10% (7.68 mV)
     - 1.30%
     - 1.88% (13.2 mV)
     - 1.12%
   * - ``VDD_L1``
     - 0.43% (3.04 mV)
     - 1.97%
     - 0.82% (5.73 mV)
     - 2.18%

At the workload ``VDD`` has the least margin, and at 1.25 times ``VDD`` and
``VSS`` have about the same. The worst ``VDD`` cell in both analyses lies at
about (4.0, 227.07) in the west side strip, far from the ``VDD`` lattice, which
covers only the south stripe. The worst ``VSS`` pin of the IR report is at
(152.74, 27.00) in the south stripe. The same report gives 2.85% on ``VDD`` and
1.96% on ``VDD_L1`` for the worst supply drop plus ground rise at one
instance.

Sign-off's drops rest on 47.93 mW at TT on the workload (its power check, run
r46s). The IR report takes the activity of the workload run on the RTL with
each SRAM at 3.5 mW, which gives 53.73 mW, and scales it to 67.17 mW. The SRAM figures come from a
typical-only view, so every drop above is an estimate.


Scan and test modes
===================

There are eight scan chains, each within one power domain and one clock. Every
flop is an SDFH, which has only QN, so a bit leaves a chain of n flops inverted
n times. Chains 0, 4 and 5 have odd lengths and invert. The lengths are from the
scan shift simulation on run r46's final netlist, which shifted all eight chains
without a mismatch:

.. list-table::
   :header-rows: 1
   :widths: 14 22 34 30

   * - Chains
     - Domain
     - Clock
     - Length (flops)
   * - 0 to 3
     - ``PD_AON``
     - ``clk``
     - 1,425, 1,426, 1,426, 1,426
   * - 4 to 6
     - ``PD_LANE1``
     - ``clk`` through the lane-1 clock gate
     - 1,731, 1,731, 1,732
   * - 7
     - ``PD_AON``
     - ``pclk``
     - 90

``scan_in[n]`` feeds chain n and ``scan_out[n]`` ends it. ``scan_en`` is also
the test enable of every clock gate. In ``scan_mode`` the clamps follow
``pwr_lane1_rail_good`` directly, so chains 4 to 6 read 0 unless the tester
powers lane 1 and holds rail good high. The lane-1 reset is released and the
lane-1 clock gate is open in ``scan_mode``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Mode
     - Clocks
     - Inputs
   * - ``func``
     - ``clk`` 1.25 ns, ``pclk`` 10 ns
     - ``scan_mode`` 0, ``scan_en`` 0
   * - ``func_lane1_off``
     - as ``func``
     - as ``func``, with lane 1 isolated
   * - ``scan_shift``
     - both 10 ns, ``pclk`` with the waveform of ``clk``
     - ``scan_mode`` 1, ``scan_en`` 1
   * - ``scan_capture``
     - as ``scan_shift``
     - ``scan_mode`` 1. ``scan_en`` is free, with a 2.5 ns input budget on
       both clocks to every SE pin and clock-gate test enable.

Your tester must drive ``clk`` and ``pclk`` with one waveform in the scan
modes, since the block's scan timing takes them as one clock family there.

Tie ``scan_mode`` and ``scan_en`` to 0 in functional use. The block's timing
takes them as 0 in the functional modes.


Placing four engines
====================

Four engines take 4 x 36,869.9 um2 (0.147 mm2) before the channels between
them, and about 192 mW at TT on the workload (4 x 47.93 mW, run r46s).

You can place an engine as N or mirrored about its vertical axis (FN), which
keeps its SRAMs in N and MY. Do not rotate it by 90 degrees, because its pins
and straps follow the layers' preferred directions. Do not flip it vertically
(FS or S) either, since that turns the SRAMs to MX and R180 and moves the bump
lattices off the die's grid. The bump lattices of an engine are symmetric about
its vertical centre line, so N and FN engines share one die lattice if their
origins lie on a common 50 um grid.

A layout that keeps one lattice for the whole die:

* Two columns at an x pitch of 200 um, the left one N and the right one FN, so
  that both columns face their egress and recovery pins into the 43.4 um
  channel between them and their ingress pins outward.
* Two rows at a y pitch of 250 um, which leaves a 14.56 um channel above each
  lower engine. The upper engine's south pins (APB, power, scan and clocks) face
  into it, and the lower engine's north edge has no pins.

Each engine has its own lane-1 handshake. If engines share one ``VDD_L1``
switch, the controller must hold every off request of that rail high and see
every acknowledge high before it switches the rail off. Each engine also has
its own eight scan chains, and the tester sees 32.

Balance the top's ``clk`` tree to the four ``clk`` pins so that each engine's
registers and the top's registers on its ports see the same edge, within the
port budgets above.


Concurrent requests
===================

The interface description gives the outcome of every meeting of two requests on
one address or resource, in its table under Concurrent requests. These are the
ones that a top sees most often:

* An APB write to a counter in the cycle that the lane increments it leaves the
  written value plus one. A read in that cycle returns the value before or
  after the increment, and the order is free.
* An APB access during a reset of the block either completes before the reset
  or completes once after it with ``pslverr`` 1. During a lane-1 power-down a
  read of a lane-1 register returns 0 while lane 1 is isolated, a write while
  lane 1 is in reset or has its clock stopped is lost, and both complete without
  error.
* Lane 0, lane 1 and power control offering egress events in one cycle are
  served round-robin, one a cycle, starting after the source granted last.
* A snapshot header and an ingress beat in one cycle are both taken, and the
  beat completes first. A header that comes while the request still waits for
  ``req_ready`` is read to ``snap_last`` and discarded.


Open points
===========

* The block is not signed off. Setup misses at SS by 36.3 ps in the functional
  modes in r46s (17 endpoints), from the input ``egress_tready`` to
  ``egress_tuser[7]_reg`` and from ``u_lane0/u_update_control.step_q[4]_reg``
  to ``u_lane0/u_event_builder.data_q[1][*]_reg``, and 17, 21 and 44 pins are
  over the slew limit of 320 ps at SS, TT and FF (worst ``_4860_/A1``, 341.4 ps
  at SS). Setup at TT and FF is met by 47.5 and 77.9 ps.
* Hold is met at FF by 5.7 ps in ``scan_capture``, from ``scan_en`` to
  ``u_lane0/u_lane_ingress.sequence_table[5][14]_reg``, and by 8.4 ps in
  ``func``, from ``u_lane1/u_event_builder.data_q[1][249]_reg`` to
  ``u_lane1/u_update_control.unedited_best_q[39]_reg`` (r46s). Flat timing at
  a top can read a block's hold a few picoseconds worse than the block alone,
  so time the block flat with the top before tape-out.
* Lane 1's ``clk`` skew and the skew across the boundary are over the
  specification's Clock budget at every corner (77.8 ps across the boundary at
  SS against 60 ps, run r46), and lane 1's queue SRAM leads its registers by
  more than the budget's window at SS (Clocks, above). Sign-off's clock check,
  which judges the port registers, passes.
* A reply still owed by the recovery server from before a lane reset can leave
  the server with one surplus request, and one surplus snapshot that the lane
  discards, per lane reset (specification, section Lane reset and the recovery
  server). It never changes book data. A fix needs a request tag in the
  recovery protocol, which is a port change.
* The SRAM Liberty is a typical view at every corner. SRAM timing is derated by
  10% and is an estimate, and so are the SRAM power (3.5 mW each), the block's
  power and the IR drop above. In r46s none of the worst setup and hold paths
  of the functional modes at any corner starts or ends at an SRAM.
* A loss of ``VDD_L1`` with less than 5 cycles' warning on rail good corrupts
  always-on state (above). The chip's controller must give that warning.
