=================================
Book engine interface description
=================================

``book_engine`` has two ingress streams, one shared egress stream, a recovery
port for each lane, an APB3 register slave, a lane-1 power handshake and eight
scan chains. This document gives what you see at those ports and registers.
The behaviour behind them is in the specification, whose sections are cited by
name.

The streams follow the AXI4-Stream rules and the recovery ports the same
valid/ready rules: a valid holds with stable data until ready, and a transfer
happens in a cycle where both are high. The lane-1 outputs pass a clamp that
forces them to 0 while lane 1 is isolated. Data outputs are meaningful only
while their valid is high. The egress data and the APB read data are 0
outside their valid or ``pready`` cycle.


Ports
=====

The budgets are the external delays on ``clk`` (or ``pclk`` for APB). An input
budget is the delay before the port, an output budget the delay after it, and
the block has the rest of the period less 38 ps of setup uncertainty. The
ingress and egress budgets apply to the handshake signals in both directions.
Drivers are ``BUFx2_ASAP7_75t_R`` and loads 5 fF. In ``scan_shift`` and
``scan_capture`` every port with a budget gets 2.5 ns in and out. The Reset
column gives the value in reset, and the edges at which each port takes it and
leaves it are given under Resets seen at the ports.

.. list-table::
   :header-rows: 1
   :widths: 27 6 7 8 14 10 28

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ns)
     - Reset
     - Notes
   * - ``clk``
     - in
     - 1
     -
     -
     -
     - 800 MHz, 1.25 ns
   * - ``pclk``
     - in
     - 1
     -
     -
     -
     - 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - none
     - asynchronous
     -
     - Active low, at least 40 ns
   * - ``presetn``
     - in
     - 1
     - none
     - asynchronous
     -
     - Active low, at least 40 ns
   * - ``ingressN_tvalid``
     - in
     - 1
     - ``clk``
     - 0.500
     -
     - N = 0, 1
   * - ``ingressN_tready``
     - out
     - 1
     - ``clk``
     - 0.500
     - 0
     - Lane N accepts a beat
   * - ``ingressN_tdata``
     - in
     - 128
     - ``clk``
     - 0.500
     -
     - Ingress beat
   * - ``ingressN_tuser``
     - in
     - 8
     - ``clk``
     - 0.500
     -
     - Ingress beat
   * - ``egress_tvalid``
     - out
     - 1
     - ``clk``
     - 0.625
     - 0
     -
   * - ``egress_tready``
     - in
     - 1
     - ``clk``
     - 0.625
     -
     -
   * - ``egress_tdata``
     - out
     - 128
     - ``clk``
     - 0.625
     - 0
     - Event, 0 while ``egress_tvalid`` is low
   * - ``egress_tuser``
     - out
     - 8
     - ``clk``
     - 0.625
     - 0
     - Event header, 0 while ``egress_tvalid`` is low
   * - ``egress_tlast``
     - out
     - 1
     - ``clk``
     - 0.625
     - 0
     - Equal to ``egress_tvalid``, since every event is one beat
   * - ``recoveryN_req_valid``
     - out
     - 1
     - ``clk``
     - 0.560
     - 0
     - Snapshot request
   * - ``recoveryN_req_ready``
     - in
     - 1
     - ``clk``
     - 0.560
     -
     -
   * - ``recoveryN_req_data``
     - out
     - 64
     - ``clk``
     - 0.560
     - 0
     - Request format
   * - ``recoveryN_snap_valid``
     - in
     - 1
     - ``clk``
     - 0.560
     -
     - Snapshot stream
   * - ``recoveryN_snap_ready``
     - out
     - 1
     - ``clk``
     - 0.560
     - 0
     -
   * - ``recoveryN_snap_data``
     - in
     - 64
     - ``clk``
     - 0.560
     -
     - Snapshot format
   * - ``recoveryN_snap_first``
     - in
     - 1
     - ``clk``
     - 0.560
     -
     - Header beat
   * - ``recoveryN_snap_last``
     - in
     - 1
     - ``clk``
     - 0.560
     -
     - Last beat of a snapshot
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 4.0
     -
     - APB3
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - 4.0
     -
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - 4.0
     -
     -
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - 4.5
     - 0
     - 0 except in the ``pready`` cycle of a read
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - 4.5
     - 0
     - Low while either half of the bridge is in reset, and outside an access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - 4.5
     - 0
     - 0 except in the ``pready`` cycle
   * - ``pwr_lane1_off_req``
     - in
     - 1
     - none
     - asynchronous
     -
     - Synchronized in ``PD_AON``
   * - ``pwr_lane1_rail_good``
     - in
     - 1
     - none
     - asynchronous
     -
     - Synchronized in ``PD_AON``, and drives the clamps directly in
       ``scan_mode``
   * - ``pwr_lane1_off_ack``
     - out
     - 1
     - ``clk``
     - asynchronous at the receiver
     - 1
     - High only in power state OFF
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``pclk``
     - 2.5 in scan modes
     -
     - Test enable of every clock gate. Held at 0 in the functional modes and
       at 1 in ``scan_shift``. Free in ``scan_capture``, where it is timed to
       every SE pin and clock-gate test enable.
   * - ``scan_mode``
     - in
     - 1
     - ``clk``, ``pclk``
     - 2.5 in scan modes
     -
     - 0 in functional modes
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``pclk``
     - 2.5 in scan modes
     -
     - Bit n feeds chain n
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``pclk``
     - 2.5 in scan modes
     - 0 in RTL
     - Bit n ends chain n. Bits 4 to 6 pass lane-1 clamps.

The asynchronous inputs are bounded by a maximum delay of 1.25 ns to their
first synchronizer stage. Parameter ``LEVELS`` (default 25, 25 to 40 accepted)
sets the levels held per side in both lanes. The design is built at 25, where
the book depth equals the checksum depth (specification, section Units).


Ingress beat
============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - ``tdata[31:0]``
     - Price, unsigned
   * - ``tdata[63:32]``
     - Size, unsigned, 0 for no level
   * - ``tdata[95:64]``
     - Sequence, per instrument, increments by 1 and wraps modulo 2^32
   * - ``tdata[127:96]``
     - Venue checksum of the book after this update
   * - ``tuser[4:0]``
     - Instrument, 0 to 31
   * - ``tuser[5]``
     - Side, 0 bid, 1 ask
   * - ``tuser[7:6]``
     - Action, 0 add, 1 change, 2 delete, 3 verify

``ingressN_tready`` is high only when lane N can start the beat at once
(specification, section Update pipeline). A lane accepts at most one beat
every 34 cycles while beats are applied, and one every 3 cycles while they are
queued or dropped. ``tready`` is low in reset, during the sweep, while
``CONTROL`` disables the lane, from the cycle after a snapshot header until
the header is judged or the resync ends, during a replay, while the event FIFO
has no room for the events still due, and for lane 1 whenever its port enable
is low or it drains.


Egress events
=============

Every event is one beat. ``egress_tuser`` carries the header:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - ``tuser[4:0]``
     - Instrument (0 for a power event)
   * - ``tuser[5]``
     - Lane (1 for a power event)
   * - ``tuser[7:6]``
     - Type, 0 top of book, 1 book status, 2 power status

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Type
     - Bits
     - Field
   * - 0 top of book
     - ``tdata[31:0]``
     - Best bid price
   * -
     - ``tdata[63:32]``
     - Best bid size
   * -
     - ``tdata[95:64]``
     - Best ask price
   * -
     - ``tdata[127:96]``
     - Best ask size. An empty side reads as zeros.
   * - 1 book status
     - ``tdata[31:0]``
     - Sequence
   * -
     - ``tdata[35:32]``
     - Code
   * -
     - ``tdata[127:36]``
     - 0
   * - 2 power status
     - ``tdata[3:0]``
     - Code
   * -
     - ``tdata[127:4]``
     - 0

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Code
     - Book status
     - Sequence carried
   * - 1
     - Gap
     - The delta's sequence
   * - 2
     - Checksum mismatch
     - The delta's sequence
   * - 3
     - Resync done
     - The snapshot sequence S, or the newest replayed sequence
   * - 4
     - Resync failed or queue overflow
     - The overflowing delta's sequence, or after a failed replay the newest
       received sequence. Both are the instrument's sequence register after
       the event.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Code
     - Power status
   * - 1
     - Lane 1 off, after a clean drain or a loss of rail good
   * - 2
     - Lane 1 off after the drain time limit
   * - 3
     - Lane 1 on


Recovery port
=============

A request has this format:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - ``req_data[31:0]``
     - Minimum snapshot sequence that can serve
   * - ``req_data[36:32]``
     - Instrument
   * - ``req_data[63:37]``
     - 0

You answer a request with one snapshot of the named instrument whose sequence
S is at or past the minimum. A snapshot is a header beat with ``snap_first``
high, then level beats, the last one with ``snap_last`` high. A header with
``snap_last`` high is a snapshot of an empty book.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Beat
     - Bits
     - Field
   * - Header
     - ``snap_data[31:0]``
     - Snapshot sequence S
   * -
     - ``snap_data[36:32]``
     - Instrument
   * -
     - ``snap_data[45:40]``
     - Bid level count B
   * -
     - other bits
     - Ignored
   * - Level
     - ``snap_data[31:0]``
     - Price
   * -
     - ``snap_data[63:32]``
     - Size, greater than 0

The first B level beats are bid levels best first, the rest ask levels best
first. Beats beyond the first ``LEVELS`` of a side are ignored by their
position, whatever their prices, and missing levels are empty. The lane reads every beat up to ``snap_last``. Between snapshots
``snap_ready`` is high, so a header is taken at once. It is held low only in
these cases:

* in reset and during the sweep,
* while lane 1's port enable is low,
* after a header until the lane has judged it, which can take up to about 37
  cycles while an update in flight completes,
* for a few cycles between beats while rows are written or queued deltas are
  replayed,
* while lane 1 drains with no snapshot in flight, from the third cycle of
  power state DRAIN. The lane registers the drain, so a header can still be
  taken in the first two cycles. That snapshot is then in flight, and like
  any snapshot in flight at a drain it is read to ``snap_last`` and
  discarded.

How each snapshot is judged, and what the server sees after a lane reset, is
in the specification, section Resync.


Registers
=========

The registers are 32 bits at word-aligned byte addresses. A read of any other
address (including one with ``paddr[1:0]`` not 0) or a write to any other
address or to a read-only register completes with ``pslverr`` = 1, changes
nothing and reads 0. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 22 9 13 42

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x424B0100
     - Identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x3
     - Ingress enables
   * - 0x008
     - ``POWER_STATUS``
     - RO
     - 0x110, bits 6 and 7 as the inputs
     - Lane-1 power state
   * - 0x00C
     - ``DRAIN_TIMEOUTS``
     - RW
     - 0
     - Counter of drains ended by the time limit
   * - 0x010
     - ``DRAIN_LIMIT``
     - RW
     - 1024
     - Drain time limit
   * - 0x100 + 4n
     - Lane 0 register n
     -
     -
     - Lane block, n = 0 to 7
   * - 0x200 + 4n
     - Lane 1 register n
     -
     -
     - Lane block, n = 0 to 7. Reads 0 while lane 1 is isolated.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Register
     - Bits
     - Field
   * - ``CONTROL``
     - 0
     - Lane 0 ingress enable. 0 holds ``ingress0_tready`` low.
   * -
     - 1
     - Lane 1 ingress enable. 0 holds ``ingress1_tready`` low.
   * - ``POWER_STATUS``
     - 3:0
     - Power state: 0 OFF, 1 RESET, 2 SWEEP, 3 ON, 4 DRAIN, 5 ISOLATE, 6 STOP
   * -
     - 4
     - ``iso_lane1``
   * -
     - 5
     - Lane-1 clock enable
   * -
     - 6
     - Rail good, synchronized
   * -
     - 7
     - Off request, synchronized
   * -
     - 8
     - ``pwr_lane1_off_ack``
   * - ``DRAIN_TIMEOUTS``
     - 31:0
     - Drains ended by the time limit. The count wraps.
   * - ``DRAIN_LIMIT``
     - 15:0
     - Drain time limit in ``clk`` cycles

The lane block is the same for both lanes:

.. list-table::
   :header-rows: 1
   :widths: 8 24 10 58

   * - n
     - Name
     - Access
     - Content (reset 0)
   * - 0
     - ``updates_accepted``
     - RW
     - Beats accepted at ingress
   * - 1
     - ``updates_verified``
     - RW
     - Applied ingress updates whose checksum matched
   * - 2
     - ``checksum_mismatches``
     - RW
     - Applied ingress updates whose checksum did not match
   * - 3
     - ``sequence_gaps``
     - RW
     - Gaps, including every delta to an UNSYNCED instrument
   * - 4
     - ``resyncs_completed``
     - RW
     - Resyncs that ended with status code 3
   * - 5
     - ``deltas_dropped``
     - RW
     - Deltas neither applied nor queued. The gap or mismatch that makes an
       instrument STALE counts here and in ``sequence_gaps`` or
       ``checksum_mismatches``. The delta that overflows the queue counts only
       in ``queue_overflows``.
   * - 6
     - ``queue_overflows``
     - RW
     - Queue overflows
   * - 7
     - ``RESYNC_STATUS``
     - RO
     - [4:0] resyncing instrument, kept after the resync ends (0 after
       reset), [8] resync active, [9] request outstanding (handshake done and
       header not yet decided, 0 while ``req_valid`` waits for ``req_ready``),
       [10] sweep done (set after the last sweep write)

The counters are 32 bits and wrap. A replay counts in neither
``updates_verified`` nor ``checksum_mismatches``. Requests and discarded
snapshots are not counted, and ``RESYNC_STATUS`` shows the request state.

APB access
----------

The bridge takes the address, direction and write data in the setup phase,
hands the access across to ``clk`` and back, and drives ``pready`` high for one
``pclk`` cycle with ``prdata`` and ``pslverr``. ``pready`` is high only in an access
phase, from power-up on. An access takes 5 ``pclk``
cycles, the setup phase and then ``pready`` in the 5th. It takes 6 when its
setup phase comes straight after the cycle in which the previous access
completed, because the handshake must first return to idle. You should still
wait for ``pready`` rather than count cycles. A write returns ``prdata`` = 0.

After a reset the bridge sees setup phases from the 3rd ``pclk`` edge after the
later of the two reset ports rises. An access phase whose setup phase it
missed completes once, with ``pready`` and ``pslverr`` high in the cycle that
ends at the 4th ``pclk`` edge after the rise, and has no effect.


Resets seen at the ports
========================

``rst_n`` and ``presetn`` each reset the whole block, and the two behave the
same. ``ingressN_tready``, ``recoveryN_snap_ready`` and
``recoveryN_req_valid`` are low from the 3rd ``clk`` edge after either port
falls. The other ``clk`` outputs take their reset values at the 4th edge, so an
egress beat can still be taken there. The ``clk`` logic acts again from the 4th
edge after the rise. ``apb_pready`` is forced low from the 2nd ``pclk`` edge
after the fall to the 2nd after the rise. The lane-1 power sequence resets
lane 1 alone.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Interface
     - At ``rst_n`` or ``presetn``
     - At a lane-1 power-down
   * - Ingress
     - ``tready`` low until the 256-cycle sweep after release has ended. Beats
       accepted before the reset are lost without an event. A beat still
       offered waits.
     - ``ingress1_tready`` low from the third cycle of DRAIN until the next
       power-up has reached ON.
   * - Egress
     - ``tvalid`` drops, and an event offered but not yet taken is lost. No
       event is cut, since every event is one beat. Lane events resume with
       the first update after the sweep.
     - Lane-1 events in flight are delivered during the drain, or lost at the
       drain time limit. An event already in the arbiter output register is
       delivered.
   * - Recovery
     - ``req_valid`` drops and a request not yet taken is withdrawn.
       ``snap_ready`` is low until the sweep has ended. Every instrument is
       UNSYNCED, so new requests follow the first deltas. The rest of a cut
       snapshot (no ``snap_first``) is then read and discarded, and a late
       reply to an old request is judged as described in the specification,
       section Resync.
     - A request already offered, or raised in the first cycle of DRAIN,
       completes its handshake during the drain, and no later one is raised.
       A snapshot in flight is read to ``snap_last`` and discarded. What the
       time limit cuts is discarded after the next power-up.
   * - APB
     - ``pready`` low while either half is in reset. An access in progress
       either completed before the reset or completes once after it with
       ``pslverr`` = 1. Either way every register then holds its reset value.
     - Lane-1 registers read 0 while lane 1 is isolated and return to 0 at the
       next power-up.
   * - Power
     - ``pwr_lane1_off_ack`` high (state OFF). Lane 1 is reset with the block.
       If rail good is high and no off request is seen, power control leaves
       OFF for RESET at the 4th ``clk`` edge after the later reset port rises,
       and the power-up runs on its own.
     - ``pwr_lane1_off_ack`` rises when OFF is reached.


Concurrent requests
===================

Where two requests can meet on one address or resource, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Meeting
     - Outcome
   * - APB write to a counter in the cycle it increments
     - The counter takes the written value plus one. This also holds for
       ``DRAIN_TIMEOUTS`` against a time-out.
   * - APB read of a counter in the cycle it increments
     - The order is free. The read returns the value before or after that
       increment.
   * - Lane 0, lane 1 and power control all offer an event in one cycle
     - One is granted, and the round-robin order starts after the source
       granted last (lane 0, lane 1, power control, lane 0). After a reset
       lane 0 is first.
   * - A new power event while the previous one waits for egress
     - The new event replaces the old one.
   * - Two events of one lane
     - Egress order is verdict order.
   * - Snapshot header and an ingress beat in the same cycle
     - Both are taken. Ingress closes from the next cycle, the beat completes
       first, and the header is judged once the update path is empty. Ingress
       stays closed until the resync ends, or until the header has been
       judged if the snapshot is discarded.
   * - Snapshot header while the request is still waiting for ``req_ready``
     - No request is outstanding yet, so the snapshot is read to
       ``snap_last`` and discarded. ``req_valid`` still holds until
       ``req_ready``, and the reply to that request is judged as usual.
   * - Snapshot header in the same cycle as the request handshake
     - Taken as the reply. The handshake makes the request outstanding at the
       edge that takes the header, and the header is judged in the next cycle.
   * - Snapshot for another instrument while a request is outstanding
     - Read to ``snap_last`` and discarded, with no new request.
   * - A second snapshot for one request
     - Read to ``snap_last`` and discarded, since no request is outstanding.
   * - A header arriving inside a snapshot
     - Read as a level beat. ``snap_first`` is looked at only between
       snapshots.
   * - A delta for the resyncing instrument and the end of its resync
     - They cannot meet, because ingress is stalled from the header to the
       end of the resync.
   * - Two instruments entering resync
     - Beats are decided one at a time, so the first becomes RESYNC and the
       second STALE.
   * - Queue overflow and a snapshot
     - An overflow can only occur while a request is pending. The pending
       request's snapshot is discarded, and a new request follows when its
       header is decided. A request still waiting for ``req_ready`` goes out
       unchanged.
   * - Reply from before a lane reset and a new request
     - The reply can be taken as the reply to the new request. At most one
       surplus request and one surplus snapshot per reset follow, and the
       surplus snapshot is discarded.
   * - Off request during a resync
     - The drain completes an offered request, raises no new one, reads a
       snapshot in flight to ``snap_last`` and skips the rest of its resync.
       The lane-1 reset then abandons the resync.
   * - Off request during a snapshot
     - The snapshot is read to ``snap_last`` and discarded. If the time limit
       cuts it, the remaining beats are discarded after the next power-up.
   * - Off request in RESET or SWEEP
     - Acted on once the power-up has reached ON.
   * - Off request withdrawn during a drain
     - The power-down runs to OFF, and the next power-up starts from there.
   * - Rail good falling in RESET, SWEEP, ON or DRAIN
     - ISOLATE at once, without a drain, then power event code 1 at OFF.
       ``DRAIN_TIMEOUTS`` does not count it.
   * - Off request and a fall of rail good seen in the same cycle in ON
     - The rail loss wins, and lane 1 goes to ISOLATE without a drain.
   * - Write to ``DRAIN_LIMIT`` during a drain
     - Applies from the next cycle. A limit at or below the cycles already
       spent in DRAIN ends the drain at once by time-out. The drain lasts at
       least 8 cycles, so a limit below 8 always ends it by time-out.
   * - Write of 0 to a ``CONTROL`` enable while a beat is offered
     - A beat can still be accepted until the write's ``pready``, and none
       after it. Updates in flight, snapshots and requests carry on.
   * - Reset during an APB access
     - As in the table above. An access is never performed twice and never
       completes with stale data.
   * - Read of a lane-1 register while lane 1 is isolated
     - Reads 0 with ``pslverr`` = 0.
   * - Write to a lane-1 register while lane 1 is in reset or its clock is
       stopped
     - Lost, and completes with ``pslverr`` = 0.
   * - Write to a lane register during the sweep after a reset or power-up
     - Takes effect, since the lane is out of reset during the sweep. The lane
       registers the write for one cycle before it applies it, so a write
       issued in the last cycle before a lane reset is lost.
   * - Lane-1 register access in the cycles that isolation is applied
     - The order is free. The read returns the register or 0.
   * - Read of ``POWER_STATUS`` while the power state changes
     - Returns the state of the ``clk`` cycle in which the register file
       captures the read. The order is free.
