=========================
Book engine specification
=========================

The book engine (``book_engine``) keeps two independent depth books, one for
each lane, and publishes top of book only after the venue's CRC32 has
confirmed the updated levels. Each lane takes decoded level updates on its own
128-bit AXI4-Stream ingress, checks their sequence numbers, edits the book
held in SRAM, checksums the top 25 levels of both sides and reports the result
on one shared 128-bit AXI4-Stream egress. When a lane loses sequence or fails
a checksum it requests a snapshot on its recovery port, queues the deltas that
arrive meanwhile and replays them onto the snapshot.

The block is flat and built in ASAP7 for 800 MHz (``clk``, 1.25 ns). Registers
are reached over APB3 on ``pclk`` (100 MHz, asynchronous to ``clk``). Lane 0
and all shared logic are always on (``PD_AON``). Lane 1 and its five SRAMs sit
in ``PD_LANE1`` on the rail ``VDD_L1``, which the chip switches off in its
single-venue build.

You find every port, register, field and event format in the interface
description. This document gives the behaviour behind them, the timing of the
update pipeline, the power and reset sequences, the floorplan and the test
structure.


Units
=====

Each lane is one instance of ``book_lane`` (``u_lane0``, ``u_lane1``) with
identical RTL and the parameter ``LEVELS`` (levels held per side, 25 to 40
accepted). Every lane holds 32 instruments.

The plan set ``LEVELS`` at 32 and left the final value to the first synthesis,
which was to bring the placed cell count nearest the 49,000-cell estimate. The
synthesized count is 111,375 cells at 32 levels and 100,830 at 25, so both are
about twice the estimate and 25 is the nearest value. ``LEVELS`` is therefore
25, the default of ``book_engine``.

The planned size of the block is corrected to about 100,000 synthesized and
104,000 placed cells at ``LEVELS`` = 25. The difference from the estimate lies
in the mapping and not in extra function: each working-array entry's
delay-mapped compare and five-way select, and the instrument table held in
flops. Nothing is added or removed to move the count. Run r18's synthesis
gave 100,293 cells. Its module-by-module copy, mapped for area rather than
for the clock, gives about 77,300 cells in all and shows where they lie in
each lane.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit, each lane
     - Cells
     - Flops
   * - ``insert_engine``
     - 16,179
     - 1,625
   * - ``lane_ingress``
     - 7,655
     - 1,573
   * - ``update_control``
     - 4,200
     - 622
   * - ``resync_control``
     - 3,108
     - 358
   * - ``event_builder``
     - 2,112
     - 540
   * - ``crc_engine``
     - 1,687
     - 65
   * - ``book_lane`` itself and ``level_store``
     - 2,184
     - 295

The shared logic (egress arbiter, registers, power control, clamps and
synchronizers) takes about 3,000 cells. The placed count, without fill, taps
or decap, must lie within 10% of 104,000. Run r15 grew by 5% from placement
to routing, through the clock tree, hold repair and port buffers.

At 25 the book depth equals the checksum depth. A delete from a full side
then leaves the deepest level empty until a later add fills it, while the venue may still hold a deeper level there. The
next checksum of that instrument mismatches and a resync restores the book.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Job
   * - ``lane_ingress``
     - Ingress handshake, field decode, per-instrument state and sequence
       register table (32 entries of a 2-bit state and a 32-bit sequence,
       behind a clock gate)
   * - ``update_control``
     - Runs one beat at a time through the sequence decision, load, edit,
       checksum, write-back and verdict, and schedules every level SRAM access
   * - ``level_store``
     - K = ceil(``LEVELS``/8) ``sram_256x128`` wrappers and the row address
       mapping
   * - ``insert_engine``
     - Working array of ``LEVELS`` entries of 64 bits with empty flags, one
       compare-and-shift a cycle
   * - ``crc_engine``
     - CRC-32 at 128 bits a cycle, data term one cycle ahead of the state step
   * - ``resync_control``
     - Snapshot request, delta queue (one ``sram_256x128``), snapshot receive,
       replay
   * - ``event_builder``
     - Top-of-book and book-status events, 4-entry event FIFO
   * - ``egress_arbiter``
     - Round-robin over lane 0, lane 1 and power control, output register with
       skid buffer
   * - ``apb_bridge``, ``register_file``
     - APB3 slave on ``pclk``, four-phase handshake into ``clk``, control and
       counters
   * - ``power_control``
     - Lane-1 power sequence, isolation, lane-1 reset, clock enable and port
       enable, drain time limit
   * - ``sram_256x128``, ``clock_gate``, ``sync_2ff``, ``iso_clamp``
     - Wrappers for the kit SRAM, the ICG, the two-flop synchronizer and the
       clamp gate

A lane with ``LEVELS`` up to 32 (25 included) has four level SRAMs and one
queue SRAM, so the block has ten macros. At 33 to 40 levels a fifth level SRAM is added to each
lane, which makes twelve.


Book rules
==========

Each side of an instrument holds ``LEVELS`` entries. A level is a 32-bit price
and a 32-bit size, and a level of size 0 is empty. Outside the working array an
empty level always reads as price 0 and size 0. Bid entries are kept sorted by
price descending and ask entries ascending, with every non-empty entry ahead of
every empty one. A price is "better than p" when it is higher than p on the bid
side and lower than p on the ask side. An empty entry is worse than every price
on both sides. The working array carries an empty flag for each entry, set at
load from size 0 and shifted with the entry, to avoid sorting the zero prices
of empty levels ahead of real ask prices.

The actions on a side with price p and size s are:

* Add with s > 0. If a non-empty entry has price p, its size becomes s.
  Otherwise the level is inserted at k, the number of non-empty entries better
  than p. Entries k to ``LEVELS``-2 move down by one and entry ``LEVELS``-1 is
  lost. When k = ``LEVELS`` the add changes nothing.
* Change with s > 0. If a non-empty entry has price p, its size becomes s.
  Otherwise nothing changes.
* Add or change with s = 0 acts as a delete.
* Delete. If a non-empty entry at index k has price p, entries k+1 to
  ``LEVELS``-1 move up by one and entry ``LEVELS``-1 becomes empty. Otherwise
  nothing changes.
* Verify makes no edit. The checksum is computed and compared as for every
  other action.


Checksum
========

The checksum is CRC-32/ISO-HDLC, the one computed by zlib's ``crc32``
(reflected, polynomial 0xEDB88320 in reflected form, initial value 0xFFFFFFFF,
final XOR 0xFFFFFFFF). The message is 400 bytes taken from the book after the
update. For level j from 0 to 24 in turn it holds bid price, bid size, ask price
and ask size, each as 4 bytes little-endian. The reference is, in Python::

   zlib.crc32(b"".join(struct.pack("<IIII", bp[j], bs[j], ap[j], asz[j])
                       for j in range(25)))

In hardware the word of level j is ``{ask_size, ask_price, bid_size,
bid_price}`` with bid price in bits 31:0. Bit 0 is the first message bit, so
each word is exactly one 128-bit step of the reflected CRC. ``crc_engine``
registers the data term of a word in the cycle the word is presented and folds
it into the 32-bit state in the next cycle, so only the state feedback stays
in the one-cycle loop. The update is verified when the final CRC equals the
beat's venue checksum.


Level store
===========

SRAM k (k = 0 to K-1) of a lane holds, at row address ``{instrument[4:0],
side, r[1:0]}`` with r = 0 to 3, level 8k+2r in bits 63:0 and level 8k+2r+1 in
bits 127:64. A level in a row is ``{size[63:32], price[31:0]}``, and side 0 is
bid. The 256 rows of each SRAM cover 32 instruments, two sides and four rows.
Entries at or beyond ``LEVELS`` are always written as empty.

Because every SRAM holds four rows of a side at every ``LEVELS``, a side loads
in four parallel reads and is written back in four parallel writes. The update
period therefore does not depend on ``LEVELS``. Bid and ask of one level sit in
the same SRAM, which fixes the conflict schedule below.

After every lane reset a sweep writes zeros into all 256 rows of every level
SRAM, one row a cycle, for 256 cycles. Every instrument then starts UNSYNCED.
The queue SRAM is not swept, since a queue row is read only after it has been
written.


Update pipeline
===============

``update_control`` handles one beat at a time. Cycle c0 is the ingress
handshake, and at its end the beat is captured into the decode register. That
one register is the whole input stage, so ``ingressN_tready`` (a registered
output) rises only when the beat can start at once. It rises only when all of
these hold:

* no beat is in c1 or c2,
* no snapshot header has been taken and resync control holds no stall,
* the event FIFO holds, or is still due, at most three events,
* the lane is idle, a short beat is in its decision cycle, or an applied
  update has reached c33.

An accepted beat therefore never waits behind another, and its latency counts
from the handshake. The schedule of an applied update is the same at every
``LEVELS`` up to 32:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Step
   * - c0
     - Beat captured into the decode register
   * - c1
     - Instrument table read. A table write in the same cycle is forwarded.
   * - c2
     - Sequence decision. For an applied beat, row 0 of the edited side is
       read in all K SRAMs.
   * - c3
     - Decision registered, table write (expected + 1), counters. For a short
       beat, the queue write, gap event or overflow event. Row 1 read, row 0
       loaded.
   * - c4, c5
     - Rows 2 and 3 read, rows 1 and 2 loaded
   * - c6
     - Row 3 loaded, edit operands registered next to the working array
   * - c7
     - Compare-and-shift, unedited read m = 0
   * - c7+2m, m = 0 to 12
     - Unedited read of SRAM m/4, row m%4
   * - c8, c10, c12, c14
     - Edited-side write-back of rows 0 to 3 in all K SRAMs
   * - c8
     - CRC clear, unedited best level captured
   * - c8+j, j = 0 to 24
     - CRC word j staged. The odd level comes from a copy of ``rd_out`` taken
       one cycle after its read, because the write-backs change ``rd_out``.
   * - c9 to c33
     - ``word_valid`` to ``crc_engine``
   * - c10 to c34
     - CRC state steps
   * - c33
     - ``tready`` set for c34
   * - c35
     - Checksum compared, verdict registered
   * - c36
     - Event into the FIFO. On a mismatch, table write, resync start and
       queue write. Earliest c2 of the next update.
   * - c37
     - Lane ``event_valid``
   * - c38
     - ``egress_tvalid``

The latency from the handshake to ``egress_tvalid`` is 38 cycles (37 to the
lane's ``event_valid``), two under the 40-cycle limit. The 38 cycles are the
handshake and table read (c0, c1), the decision and side load (c2 to c6), the
edit (c7), the CRC (c8 to c34, that is 25 staged words plus the data term and
state step of the last), the compare (c35), and the FIFO write and arbiter
register (c36, c37). They hold only because the first unedited read overlaps
the edit cycle c7.

A beat accepted in c34 reads the table in c35 and decides in c36, so the next
update's c2 is at the earliest the previous update's c36. The update period at
full rate is therefore 34 cycles, six under the limit of 40, and a lane
sustains 23.5 M updates per second against the 20 M required.

SRAM schedule
-------------

The edited side comes from the working array during the CRC. The unedited side
is read from the SRAMs at c7+2m (m = 0 to 12, SRAM m/4, row m%4), which
delivers levels 2m and 2m+1 one cycle later. The write-back of the edited side
takes the even cycles c8 to c14 in all K SRAMs, so no SRAM ever sees a read and
a write in one cycle. The same schedule serves a bid or an ask edit, and only
the side bit of the row address and the half of the CRC word taken from the
working array change. A verify runs the full schedule and writes back its
unchanged side.

.. list-table::
   :header-rows: 1
   :widths: 10 17 17 17 17 22

   * - Cycle
     - SRAM 0
     - SRAM 1
     - SRAM 2
     - SRAM 3
     - CRC word staged
   * - c2 to c5
     - read edited r0 to r3
     - read edited r0 to r3
     - read edited r0 to r3
     - read edited r0 to r3
     -
   * - c6
     -
     -
     -
     -
     -
   * - c7
     - read unedited r0
     -
     -
     -
     -
   * - c8
     - write r0
     - write r0
     - write r0
     - write r0
     - level 0
   * - c9
     - read unedited r1
     -
     -
     -
     - level 1
   * - c10
     - write r1
     - write r1
     - write r1
     - write r1
     - level 2
   * - c11
     - read unedited r2
     -
     -
     -
     - level 3
   * - c12
     - write r2
     - write r2
     - write r2
     - write r2
     - level 4
   * - c13
     - read unedited r3
     -
     -
     -
     - level 5
   * - c14
     - write r3
     - write r3
     - write r3
     - write r3
     - level 6
   * - c15, c17, c19, c21
     -
     - read unedited r0, r1, r2, r3
     -
     -
     - levels 7, 9, 11, 13
   * - c23, c25, c27, c29
     -
     -
     - read unedited r0, r1, r2, r3
     -
     - levels 15, 17, 19, 21
   * - c31
     -
     -
     -
     - read unedited r0
     - level 23
   * - c16 to c32, even
     -
     -
     -
     -
     - levels 8 to 24, even

A fifth SRAM (``LEVELS`` above 32) takes part only in the edited-side reads and
writes, since the CRC covers levels 0 to 24. The last SRAM access of an update
is at c31, and the next update's first read is at its c2, no earlier than this
update's c36. The write-back ends at c14, so the next update of the same
instrument always reads the written rows.

The unedited row read at c7+2m must be captured whole (both levels) at the end
of c8+2m. The write-back into SRAM 0 in cycles c8 to c14 follows each of its
reads by one cycle and may change ``rd_out``, so the odd level cannot be taken
from ``rd_out`` a cycle later. More generally, a register loads from
``rd_out`` only in the cycle after a read.

Short slots and stalls
----------------------

A delta that is queued or dropped, or that opens a resync on a gap, does not
touch the level store. It takes a short slot of 3 cycles (c0 to c2), and the
next handshake can be in its c3. Its table write, counters and queue write or
event are in c3, and a beat whose c1 falls in that cycle reads the written
entry through the forwarding in c1.

A checksum mismatch is known in c35 and written to the table in c36, together
with the resync start and the queue write. The write is registered because the
path from the c35 compare into the table took 2.2 ns in a placement trial. A
beat accepted in c34 read its table entry in c35, before that write, and
decides in c36. When both beats are for the same instrument, the decision
therefore takes the state and register from the mismatch (RESYNC, or STALE if
another instrument is resyncing, with the failed delta's sequence). Without
this forwarding the beat would be applied to a book that is about to be
replaced instead of being queued (finding P2 under Resync model checking).

The event FIFO limit in the admission rule keeps an admitted beat from ever
waiting at the FIFO write. Snapshot receive and replay stall ingress as
described under Resync. The sweep after a lane reset holds ``tready`` low.

Register copies
---------------

Some registers drive hundreds of loads spread over a stripe. Each of them has
copies, and each copy drives one group of loads that sit together on the
floorplan, so that no buffer tree has to cross the stripe. A copy is a plain
register with the same next-state logic and reset as its original, so it
always holds the same value. The original keeps the loads that no copy takes.
Synthesis would merge the copies back into one register. It therefore keeps
every flop that drives a name containing ``_copy``, and the process that writes
each original is marked ``keep`` as well, because an original left unmarked is
merged into one of its kept copies.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Register (unit)
     - Copies
     - Loads of each copy
   * - ``decode_instrument[1:0]`` (``lane_ingress``)
     - 8
     - Table read of one group of four instruments
   * - ``decode_instrument[2]`` (``lane_ingress``)
     - 2
     - Table read of instruments 0 to 15 or 16 to 31
   * - ``decode_instrument[4:3]`` (``lane_ingress``)
     - 1
     - Last two stages of the table read
   * - ``stale_index_q[1:0]`` (``resync_control``)
     - 8
     - Promotion lookup of one group of four instruments
   * - ``stale_index_q[2]`` (``resync_control``)
     - 2
     - Promotion lookup of instruments 0 to 15 or 16 to 31
   * - ``stale_index_q[4:3]`` (``resync_control``)
     - 1
     - Last two stages of the promotion lookup
   * - ``decode_valid`` (``lane_ingress``)
     - 4
     - Load enable of the decide register's price, size, sequence or checksum
   * - ``decide_valid`` (``lane_ingress``)
     - 5
     - Load enable of the action register's price, size, sequence, checksum or
       table write sequence
   * - ``side_q`` (``update_control``)
     - 4
     - CRC word bits 63:0 or 127:64, ``top_bid`` or ``top_ask``
   * - ``level_index_q[3]`` (``update_control``)
     - 4
     - Unedited-row select between SRAMs 0 and 1 or 2 and 3, bits 63:0 or
       127:64
   * - ``level_index_q[4]`` (``update_control``)
     - 2
     - Select between the two SRAM pairs, bits 63:0 or 127:64
   * - ``level_index_q[0]`` (``update_control``)
     - 2
     - Odd-level select, bits 31:0 or 63:32
   * - ``hold_grant_q`` (``update_control``)
     - K + 1
     - Compare operands of one group of eight entries, or the edit operands
   * - ``store_active_q`` (``update_control``)
     - K
     - Row select of one level SRAM's write data
   * - ``sweeping_q`` (``update_control``)
     - 2K
     - Zeroing of one half of one level SRAM's write data
   * - ``read_pending_q`` (``resync_control``)
     - 1
     - Replay edit price
   * - ``replay_q`` (``resync_control``)
     - 1
     - Final sequence bits 31:16
   * - ``skid_valid`` (``egress_arbiter``)
     - 2
     - ``egress_tdata`` bits 63:0 or 127:64
   * - ``clk_reset`` (``book_engine``)
     - 4
     - Reset of lane 0, lane 1, ``register_file`` or ``power_control``
   * - ``lane_reg_index`` (``register_file``)
     - 1
     - Lane 1's counter read

The unedited-row select takes only SRAMs 0 to 3, because the CRC covers levels
0 to 24. Nets that are a gate of several registers are not copied. The largest
are the working array's clear and its shift and load selects, which the
one-cycle compare-and-shift loop needs as single gates, and each level SRAM's
write-data row select, a gate of its own copy of ``store_active_q``. These are
left to the placement repair.


Resync
======

Instrument state
----------------

Every instrument of a lane is in one of four states. Its sequence register
holds the expected sequence when SYNCED, and the last received sequence when
STALE or RESYNC. All sequence comparisons are on d = a - b as a 32-bit two's
complement number, so "newer" means d > 0 and sequence numbers wrap modulo
2^32.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Handling of a delta
   * - UNSYNCED
     - Every instrument after a lane reset. Any delta is treated as a gap
       (status event code 1, counter ``sequence_gaps``) and the instrument
       enters resync.
   * - SYNCED
     - With d = sequence - expected: at d = 0 the update is applied and
       checked, and expected is incremented. A match gives a top-of-book
       event. A mismatch gives status event code 2, counter
       ``checksum_mismatches``, and the instrument enters resync with this
       delta as its first queued one (its edit has been written back, and the
       snapshot replaces it). At d < 0 the delta is dropped silently (counter
       ``deltas_dropped``). At d > 0 it is a gap (status event code 1, counter
       ``sequence_gaps``) and the instrument enters resync with this delta as
       its first queued one.
   * - STALE
     - Waiting for its turn to resync. Every delta is dropped (counter
       ``deltas_dropped``). If it is newer than the sequence register, the
       register takes its sequence.
   * - RESYNC
     - The one instrument of the lane being resynchronized. A delta newer than
       the register is written to the queue and the register takes its
       sequence. An older or equal one is dropped (counter ``deltas_dropped``).

An instrument enters resync as follows. If no resync is active in the lane, the
instrument becomes RESYNC, the delta is written to the queue and a request goes
out with minimum = sequence - 1. If another instrument is resyncing, it becomes
STALE, its register takes the delta's sequence, and the delta is not queued.
It is counted in ``deltas_dropped`` as well as in ``sequence_gaps`` or
``checksum_mismatches``, and its gap or mismatch event is sent. When a resync completes (status code 3), the
lowest-numbered STALE instrument becomes RESYNC and its request goes out with
minimum = its sequence register. Its queue is empty at that point,
since its deltas were dropped while it waited.

Queue and request
-----------------

The queue is one 256x128 SRAM a lane with one delta a row, so it holds 256
deltas and a replay reads one a cycle. The sequence of the first queued delta
and the venue checksum of the newest are kept in registers. A row holds:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:0
     - Price
   * - 63:32
     - Size
   * - 95:64
     - Sequence
   * - 96
     - Side
   * - 98:97
     - Action
   * - 127:99
     - 0

A lane has at most one resync active and at most one request pending. A
request is valid from the cycle ``req_valid`` rises until ``req_ready``, as the
AXI rules require, and outstanding from that handshake until a header has been
read and decided. ``RESYNC_STATUS`` bit 9 shows the outstanding state. Requests
raise no event.

The minimum M is the first queued sequence - 1, or the instrument's sequence
register when the queue is empty. The lane takes M when it decides a header,
not when it sends the request. M can grow while a request is outstanding, so a
true reply can be older than M. For example, a request with an empty queue at
register r asks for r, and after a lost r+1 the delta r+2 is queued, which
gives M = r+1. A reply at S = r is then discarded and requested again, because
the book at r lacks r+1.

Snapshot acceptance
-------------------

A header is read as soon as it is offered, since ``snap_ready`` is high
between snapshots. Ingress closes from the next cycle for every header, even
one that is later discarded. The snapshot (header, then level beats, see the
interface description) is then judged in this order:

1. While no snapshot is being received, a beat without ``snap_first`` is
   accepted and discarded. Inside a snapshot, ``snap_first`` is not looked at,
   and every beat up to ``snap_last`` is a level beat.
2. With no request outstanding, the snapshot is read to ``snap_last`` and
   discarded. This includes a header that arrives while ``req_valid`` still
   waits for ``req_ready``.
3. A snapshot for another instrument than the resyncing one is read to
   ``snap_last`` and discarded. No new request is sent, because the reply to
   the outstanding one is still due.
4. The lane waits until the update path is empty (no beat in c0 to c3 and no
   update in flight, up to about 37 cycles) and then decides S against M. A
   snapshot sequence S older than M (S - M < 0) is discarded, and a new
   request with the current minimum is raised at once. A discarded snapshot
   is not counted.
5. Otherwise the snapshot is written.

Steps 2 and 3 are judged in the cycle after the header is taken. The wait in
step 4 keeps a beat that was accepted before the header from being queued
while the snapshot is written (finding P1 under Resync model checking).

The bid side is built in the working array. One cycle clears it, and each bid
beat among the first ``LEVELS`` of the side is then applied as an add edit.
Later beats of that side are read and ignored by their position, whatever
their prices, and missing levels stay empty. Because every kept beat is an add,
duplicate or unsorted prices among them are merged or sorted. The side is
stored in the level store in 4 write cycles plus 2, and ``snap_ready`` is low
meanwhile. The ask side is built and stored in the same way up to
``snap_last``.

If the queue is empty or S is at or past the newest queued delta
(S - newest >= 0), the queue is emptied, the instrument becomes SYNCED with
expected = S + 1, and status event code 3 carries S (counter
``resyncs_completed``). No top-of-book event is sent at that point, and the
next applied update sends one.

Replay
------

Otherwise the queued deltas are replayed while the sides are built. Queued
deltas with sequence at or below S are skipped, and the rest must be exactly
S+1, S+2 and so on up to the newest. After the bid beats, the queue is read one
delta a cycle (N + 2 cycles for N deltas), the bid deltas are applied to the
working array and the continuity is checked in this pass. The bid side is then
stored. After the ask beats a second pass over the queue applies the ask
deltas. A check job then runs update steps c7 to c36 (bid reads, ask
write-back and CRC, about 31 cycles) against the newest queued delta's
checksum. One cycle writes the event and the table, and 1 to 3 more promote
the lowest STALE instrument and release ingress.

* On a match with no gap, the instrument becomes SYNCED with expected = newest
  + 1, and status event code 3 carries the newest sequence (counter
  ``resyncs_completed``).
* On a mismatch or a gap the resync fails. Status event code 4 carries the
  sequence register (the newest received), the queue is emptied, and a
  request goes out with minimum = the sequence register. The instrument stays
  RESYNC.

Each side reads every queued delta, so a replay of N deltas takes about
2N + 60 cycles, about 570 for a full queue of 256. These times from the
header to the resync-done event were measured in RTL simulation:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Snapshot
     - Header to event (cycles)
   * - Empty queue, 2 levels
     - 26
   * - 1 to 3 deltas replayed
     - 58 to 78
   * - 200 deltas replayed
     - 452

A replay is not an ingress update, so it counts in neither
``updates_verified`` nor ``checksum_mismatches``.

Queue overflow
--------------

A 257th delta overflows the queue. Status event code 4 carries its sequence,
``queue_overflows`` counts it, and the queue is emptied. The delta counts as
received, so the sequence register takes its sequence. The snapshot of the
pending request is then read and discarded when it arrives, and a new request
with the current minimum M is raised when its header is decided. A
request still waiting for ``req_ready`` goes out unchanged, since its data must
stay stable, and its snapshot is discarded in the same way.

The RTL also requests at once after an overflow with no request pending, but
that case does not occur. The snapshot write stalls ingress, and every new
request is raised when a header is decided, so a request is always pending
when the queue overflows.

Lane reset and the recovery server
----------------------------------

A lane reset (either reset port, or the lane-1 power sequence) abandons the
resync and returns every instrument to UNSYNCED. A recovery server sees the
following:

* ``req_valid`` drops, and a request not yet taken is withdrawn.
* ``snap_ready`` stays low until the sweep has ended. The rest of a snapshot
  cut by the reset is then read and discarded, because it lacks
  ``snap_first``.
* The first delta of each instrument after the sweep opens a new resync and a
  new request.
* A request taken before the reset is still owed by the server, but the lane
  no longer knows it. If that reply arrives while a new request for the same
  instrument is outstanding, it is taken as the reply. With S at or past the
  new minimum it is written as a good snapshot, and when older it is discarded
  and requested again. Either way the server then holds one request more than
  the lane, and the snapshot for it later arrives with no request outstanding
  and is discarded.

At most one surplus request, and one surplus snapshot, per lane reset can
therefore reach the server. The surplus never grows and drains by itself, and
it never changes book data, because the lane accepts a snapshot on its content
alone (instrument, and S against M). Exact ownership would need a request tag
that the server echoes in the header and that cannot repeat across a reset.
That is a port change and was not adopted (finding M1 under Resync model
checking).

Cases settled by the second review
----------------------------------

These rules close the cases listed as S3 to S6 in the design review:

* A snapshot can be ahead of the delta stream. Deltas older than expected that
  still arrive after the resync are dropped silently, so they never start a new
  resync.
* A request with an empty queue (a promoted STALE instrument, after an overflow
  or after a failed replay) asks for the last received sequence, and the replay
  checks continuity from S+1 to the newest.
* A lane never has two requests pending. An overflow waits for the pending
  snapshot and discards it, and a snapshot for another instrument raises no
  request.
* ``snap_first`` marks the header, so the remaining level beats of a snapshot
  cut by a drain time-out or a reset are discarded, not read as a header.


Events
======

A lane writes one event into its event FIFO for every applied update (top of
book on a match, status code 2 on a mismatch), for every gap (status code 1),
and for every end of a resync (code 3 or 4) and overflow (code 4). Dropped and
queued deltas, requests and discarded snapshots raise no event. The top-of-book
event carries level 0 of both sides after the update, also for a verify.

The arbiter serves lane 0, lane 1 and power control round-robin and grants at
most one a cycle. After a reset the order is lane 0, lane 1, power control, and
afterwards the source after the one granted last goes first. An event reaches
``egress_tvalid`` one cycle after its source valid is seen when the skid
register is empty, and egress carries one beat a cycle. While
``egress_tready`` is low the output register and one skid beat are held. A lane
whose FIFO has no room for the events still due admits no beat, which stalls
that lane only. Every event is a single beat with ``egress_tlast`` high, so a
reset or a clamp never cuts an event in half.

Power control has a one-entry event register. If a new power event is due
while the previous one has not been granted, the new one replaces it, so
``pwr_lane1_off_ack`` never waits for egress.


Registers
=========

The register map, and the outcome of every access that meets an update of
the same register, are in the interface description. Every register is in
``register_file`` on ``clk``, and both resets clear it. ``CONTROL`` holds only
the ingress ``tready`` of a lane low, so updates in flight, snapshots and
requests carry on.

Lane registers are read through ``reg_index`` with one cycle of latency. The
lane registers ``drain``, ``ingress_enable`` and counter writes on the way in,
so a counter write takes effect 2 cycles after ``reg_write``. The
lane-1 read data passes a clamp and reads 0 while lane 1 is isolated. A write
to the lane-1 block while lane 1 is held in reset or has its clock stopped is
lost, and the access still completes without error.


Clocks and resets
=================

``clk`` feeds lane 0 and the shared logic directly and lane 1 through one
always-on ``clock_gate`` at the region boundary, enabled by power control.
``pclk`` feeds only ``apb_bridge``. Every flop has a synchronous active-high
reset, since no ASAP7 scan flop has an asynchronous one, and the reset
synchronizer flops have no reset at all. A synchronous reset acts only on a
running clock, so every clock gate enable includes its bank's reset. The
gated banks are the working array, the instrument state table and the event
FIFO. The SRAM clock pins are never gated.

``rst_n`` and ``presetn`` are each synchronized by ``sync_2ff`` into both
domains. The ``clk`` logic is reset while either synchronized reset is active,
and ``apb_bridge`` likewise in ``pclk``. A reset of one port alone therefore
resets the whole block. It clears every register, both books and the APB
handshake, and sends power control to OFF, and ``rst_n`` alone behaves
exactly as ``presetn`` alone. The reset timing is:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Side
     - In reset
   * - ``clk`` logic
     - The ``clk`` reset register is set at the 3rd ``clk`` edge after the
       port falls and cleared at the 3rd after it rises. The flops take their
       reset values at the 4th edge after the fall, and the logic acts again
       from the 4th edge after the rise.
   * - ``apb_bridge``
     - ``pready`` forced low from the 2nd ``pclk`` edge after the port falls
       to the 2nd after it rises. Setup phases are seen from the 3rd ``pclk``
       edge after the rise.

Lane 1 is reset a third way, by ``lane1_reset`` from power control, which is
ORed with the ``clk`` reset.

No port accepts a transfer while the logic behind it is in reset.
``ingressN_tready``, ``recoveryN_snap_ready`` and ``recoveryN_req_valid`` are
low from the edge that sets the ``clk`` reset register until the sweep has
ended. ``egress_tvalid`` is cleared with the other flops one edge later, so an
event offered when the reset arrives can still be taken at that edge.
``apb_pready`` stays low while either half of the bridge is in reset, and is
high only in an access phase, even before the first reset reaches the bridge.
Lane 1's handshakes are also held low by its port enable (see Power).

Each lane's handshakes are gated by a port enable that the top builds from a
register pair of its own, loaded from the two synchronized resets at the same
edge as the ``clk`` reset register, so that it is low in exactly the cycles in
which the lane is in reset. The wide fanout tree of the reset register then
stays off the paths to the ports: in run r11 the worst placed path ran from that
register through ten buffers to ``recovery0_snap_ready``. Lane 1's port enable
is also low while power control holds its port enable low or asserts
``lane1_reset``.

Minimum reset length
--------------------

Each reset port must be held low for at least 40 ns, which is 4 ``pclk``
cycles and 32 ``clk`` cycles. The APB handshake is the only state that spans
both clocks, and it sets the shortest safe length:

* Every flop clears on the first clock edge at which its synchronized reset is
  active, because the clock gates open with reset. The update pipeline, the
  event FIFOs, the arbiter and the lane-0 state need one ``clk`` edge. The
  SRAMs are not reset, and the sweep after release rewrites the level store.
* A pulse of at least 10 ns is sampled low by a ``pclk`` edge. The bridge's
  reset is the second synchronizer stage, active from the 2nd ``pclk`` edge
  after the fall, so its request register clears at the 3rd, no later than
  30 ns after the port falls.
* The ``clk`` side sees that cleared request through its synchronizer within
  3 ``clk`` cycles, by 33.75 ns. Its first edge out of reset, the 4th after
  the rise, acts on what the synchronizer held after the 3rd, which comes no
  earlier than 2.5 ns after the rise. It therefore comes out of reset seeing
  the request low, and never repeats an access, if the pulse is longer than
  31.25 ns. At 40 ns the margin is 8.75 ns.
* The ``clk`` side clears the acknowledge at the 4th ``clk`` edge after the
  fall, within 5 ns of it. The bridge's acknowledge synchronizer flushes it by
  25 ns, and the bridge leaves reset no earlier than 10 ns after the rise, so
  no access completes from a stale acknowledge. At 40 ns the margin is 25 ns.

Lane 1 is cleared by the port reset as well, because the ``clk`` reset also
opens the lane-1 clock gate. After release, power control starts in OFF. If
rail good is high and no off request is seen, it leaves OFF for RESET at the
4th ``clk`` edge after the later reset port rises, the first edge at which the
``clk`` logic acts, and powers lane 1 up on its own through RESET (16 cycles
with the clock running) and the sweep. Lane 1 has no clock crossing of its
own.

After a reset an APB access phase whose setup phase the bridge did not see
(for example a master that kept ``psel`` and ``penable`` high across the
reset) completes once with no register access, with ``pready`` and
``pslverr`` high in the cycle that ends at the 4th ``pclk`` edge after the
rise.

Clock budget
------------

The ``clk`` tree has one root at the port. The always-on trunk feeds lane 0,
the shared logic and the lane-1 gate, whose clock input taps the trunk at the
point from which lane 1's registers arrive, on average, with the always-on
ones. Each SRAM has a clock buffer of its own, driven from the ungated part of
its own tree, so that it is clocked ahead of that tree's mean register arrival
by the lead below. The clock report holds the tree to this budget at every
corner, on the placed and on the routed database.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - Register skew in a domain (lane 1, ``PD_AON``)
     - 60
     - 50
     - 40
   * - Register skew between a lane-1 and an always-on register
     - 60
     - 50
     - 40
   * - SRAM lead on its own tree's mean register arrival
     - 100
     - 75
     - 57
   * - Spread of the SRAM leads, centred on the lead
     - 30
     - 30
     - 30
   * - Slew at a register, gate or SRAM clock pin
     - 85
     - 60
     - 60
   * - Slew at any other pin of the tree
     - 320
     - 320
     - 320

Skew is the spread of the late rising arrivals at the register clock pins, and
the skew between the domains is the larger of lane 1's latest arrival less the
earliest always-on one and the reverse. Skew comes straight off the setup slack
of the paths that it crosses. The two one-cycle loops (the insert step and the
CRC state step) close inside one gated bank each, so only that bank's spread
reaches them. The paths between banks and across the boundary, such as lane
1's event FIFO through the clamps into the egress arbiter, see the whole
figure. With 60 ps of skew and 38 ps of uncertainty at SS, such a path keeps
1,152 ps of the period for its logic. Skew is also hold that the repair must
add. At FF a scan flop's ``QN`` reaches its neighbour's ``SI`` about 31 ps
after the clock (``SDFHx1`` in LVT, early derate included), against a hold
requirement of about 5 ps and the 10 ps margin, so a pair stands 16 ps of skew
unaided. The 40 ps at FF leaves at most 24 ps to add on the shortest paths,
two hold buffers. TT lies between.

The lead is set by the SRAM's read data at SS and by its inputs at FF. The
SRAM's Liberty gives 218 ps from clock to read data at every corner, 196 ps
with the 10% early derate. A read register needs about 10 ps of hold at SS and
the 10 ps margin, and the 5% derates on the unshared clock branches add about
25 ps to the lead there. The read data therefore meets hold with no added delay
while the lead stays under 151 ps at SS. The top of the window (115 ps) leaves
36 ps for the routed tree. At the inputs the macro needs 50 ps of hold and the
margin. A flop's ``QN`` arrives about 31 ps after its clock at FF, and the
derates take about 10 ps off the lead, so a direct wire meets hold from a lead
of 39 ps at FF. The FF lead is the SS lead scaled by the tree's delay at FF
(0.57 of that at SS in run r18), and the bottom of its window (42 ps) meets
that. The lead also comes off the setup of every SRAM input, which is why it is
no larger. Where an input path is shorter than a wire, hold repair adds
buffers, and no read path gets any.

The clock-pin slew limit at TT (60 ps) is sign-off's. SS allows for the slower
cells. The other pins of the tree are held to Liberty's 320 ps.


Power
=====

Domains and isolation
---------------------

``PD_LANE1`` holds ``u_lane1``, its four level SRAMs and its queue SRAM, on
``VDD_L1``. Everything else is ``PD_AON`` on ``VDD``, and ``VSS`` is shared.
Every lane-1 output that reaches always-on logic or a port passes an
``iso_clamp`` in ``PD_AON``, which ANDs it with ``lane1_output_enable`` (the
inverse of ``iso_lane1``), so a clamped output is 0. The clamps cover the event
FIFO outputs, the register read data, ``ingress1_tready``, every
``recovery1_`` output, ``drained``, ``sweep_done`` and the lane-1 scan outputs.
``pwr_lane1_off_req`` and ``pwr_lane1_rail_good`` are synchronized in
``PD_AON`` by ``sync_2ff``. The UPF of the RTL (both supply sets,
``PD_LANE1`` states ON and OFF, and an isolation strategy that names the RTL
clamps) names ``u_lane1`` and the clamp instances. The hand-off UPF is written
with the flat netlist from the final database. It lists every cell of the
layout's ``PD_LANE1`` group by its netlist name, and names each clamp cell as an
existing isolation cell with the lane-1 pin that it isolates, with
``lane1_output_enable`` as isolation signal, sense low. Both are views only.

Power sequence
--------------

``power_control`` steps through the states below. The port enable
``lane1_port_enable`` holds lane 1's ingress ``tready``, ``snap_ready``,
``req_valid`` and event valid low inside the lane. It rises only after
isolation has been lifted and falls before isolation is applied. This keeps
lane 1 from completing a handshake that the partner cannot see behind a closed
clamp.

.. list-table::
   :header-rows: 1
   :widths: 11 7 7 7 10 58

   * - State
     - Iso
     - Reset
     - Clock
     - Port enable
     - Leaves for
   * - OFF
     - 1
     - 1
     - 0
     - 0
     - RESET when rail good and no off request. ``pwr_lane1_off_ack`` is 1
       only in OFF. Every reset of the block returns here, and the lane-1
       clock runs while the ``clk`` logic is in reset.
   * - RESET
     - 1
     - 1
     - 1
     - 0
     - SWEEP after 16 cycles
   * - SWEEP
     - 0
     - 0
     - 1
     - 0
     - ON when ``sweep_done`` is seen through the open clamp
   * - ON
     - 0
     - 0
     - 1
     - 1
     - DRAIN on the off request. Power event code 3 on entry.
   * - DRAIN
     - 0
     - 0
     - 1
     - 1
     - ISOLATE when lane 1 is drained, or at the drain time limit (event code
       2 at OFF, ``DRAIN_TIMEOUTS`` incremented)
   * - ISOLATE
     - 1 from its second cycle
     - 1
     - 1
     - 0
     - STOP after 16 cycles with the clock running
   * - STOP
     - 1
     - 1
     - 0
     - 0
     - OFF, with power event code 1, or code 2 after a time-out

A change of a ``pwr_`` input reaches the state 3 cycles later. RESET and
ISOLATE last 16 cycles each and STOP one. Isolation rises one cycle after port
enable falls at the entry to ISOLATE. DRAIN lasts at least 8 cycles, because
``lane1_drained`` is ignored in its first 8 cycles to cover a beat or header
that the lane can still accept in the first two cycles of DRAIN (see Drain).
A clean power-down therefore takes at least 28 cycles from the off request to
``pwr_lane1_off_ack``.

A fall of rail good in RESET, SWEEP, ON or DRAIN goes to ISOLATE at once,
without a drain, and the sequence ends in OFF with power event code 1. It is
not counted in ``DRAIN_TIMEOUTS``. The off
request is acted on only in ON, so a power-up runs to ON before a power-down
starts, and a drain once started runs to OFF even if the request is
withdrawn. The chip must switch the rail off
only while it holds the off request high and sees ``pwr_lane1_off_ack`` high,
since the acknowledge is also high for the short time that OFF lasts after a
reset.

Drain
-----

With ``lane1_drain`` high, lane 1 stops accepting ingress beats, finishes an
update in flight, completes a request handshake already started and lets its
event FIFO drain. It raises no new request, and ``snap_ready`` stays low while
no snapshot is in flight, so no new header is taken. Lane 1 sees
``lane1_drain`` through a register, one cycle after DRAIN is entered, and
``ingress1_tready`` and ``recovery1_snap_ready`` are registered as well and
fall at the start of the third cycle. A beat or a header can therefore still
be taken in the first two cycles of DRAIN, and a request raised in the first
cycle goes out. A snapshot in flight, including one whose header was taken in
those cycles, is read to ``snap_last``, and the rest of its resync is
skipped.
``lane1_drained`` is high when no beat is in c0 to c3, no update or level
store job runs, resync control is idle (no header handled, no snapshot being
read, no ``req_valid``) and the event FIFO is empty.

The drain times out after exactly ``DRAIN_LIMIT`` cycles in DRAIN (a limit of
0 acts as 1) unless it has ended cleanly before, so a limit below 8 always
times out. When lane 1 reports drained in the cycle that the limit is reached,
the drain ends cleanly. A time-out increments ``DRAIN_TIMEOUTS`` and ends in
power event code 2. The limit exists because ``egress_tready`` can be held low
indefinitely. The default of 1024 cycles (1.28 us) covers an update in flight,
the rest of a snapshot and the FIFO drain with room to spare. An event or a
snapshot cut by the time-out is lost. The lane-1 reset in ISOLATE then
abandons its resync, and the partner's remaining snapshot beats are discarded
after the next power-up because they lack ``snap_first``.

Scan mode
---------

In ``scan_mode`` the clamp enable follows the port ``pwr_lane1_rail_good``
directly (clamps closed while the rail is down), the lane-1 reset is released
and the lane-1 clock gate is open. Lane 0's port enable is low only in reset,
and its drain is tied to 0.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk`` 1.25 ns, ``pclk`` 10 ns
     - ``scan_mode`` 0, ``scan_en`` 0
   * - ``func_lane1_off``
     - as ``func``
     - as ``func``, and ``lane1_output_enable`` 0, so every lane-1 path ends
       at a clamp
   * - ``scan_shift``
     - both 10 ns, ``pclk`` generated from ``clk``
     - ``scan_mode`` 1, ``scan_en`` 1
   * - ``scan_capture``
     - as ``scan_shift``
     - ``scan_mode`` 1. ``scan_en`` is not held. It is timed as an input
       with 2.5 ns of the period (minimum 0) on ``clk`` and ``pclk`` to every
       SE pin and clock-gate test enable, so that its moves between the last
       shift pulse and the capture pulse, and back, are timed.

In the scan modes the tester drives ``pclk`` with the waveform of ``clk``, so
the two are timed as one clock family there. The bounds between them still
apply, and the paths from the budget of ``scan_en`` on one clock to the
registers of the other are cut.

Uncertainty is 38 ps for setup and 10 ps for hold in every mode, and hold is
met at the fast corner too. Derates are 5% early and late, and 10% on the
SRAMs, whose Liberty is typical only. Timing on the SRAMs is therefore an
estimate. The two loops that the architecture fixes at one cycle are the
compare-and-shift and the CRC state step. At 25 levels the compare-and-shift
is 25 price compares, a priority pick and a select over 25 entries of 64 bits
and an empty flag. By Liberty at SS the insert loop in RVT uses about 1.22 ns
of the 1.25 ns period, so its cells must be low Vt and placed compactly. SLVT
stays at or below 32% of cells.

The trial placements at 32 levels missed the period in this loop, with the
edit price and the match result each fanning out over the whole array. The
edit operands are therefore registered next to the working array in c6, each
group of eight entries compares against its own copy of the edit price and
side, and each entry takes its shift select from a prefix of the match flags.
No single net then fans out over the whole array. For the same reason the CRC
staging reads the working array through a one-hot copy of the level index,
registered in step with it, rather than through a mux decoded from the index.


Floorplan
=========

The outline is a rectangle, height to width 3:2, sized so that each domain
starts placement at 56% utilization. Utilization is standard-cell area
(synthesized netlist with scan flops and taps) over the domain's area less its
macro footprints.

Each lane needs a full macro column (84 um tall) and runs west to east, from
its ingress pins to its recovery pins. The lanes are therefore stacked, lane 1
in the north stripe and lane 0 with the shared logic in the south stripe, where
the APB, power and scan pins are. ``PD_LANE1`` is a rectangle at the north
edge, inset from the west and east edges by always-on side strips. The strips
hold lane 1's port buffers and clamps next to their pins.

First estimate
--------------

The estimate uses about 3,300 um2 of standard cells per lane and 600 um2 of
shared logic. A ``fakeram_256x128`` is 16.72 um by 84 um (1,404 um2), so five
macros take 7,022 um2 in each domain.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - ``PD_LANE1``
     - 7,022 + 3,300 / 0.56 = 12,915 um2
   * - South stripe (lane 0 and shared logic)
     - 7,022 + 3,900 / 0.56 = 13,986 um2
   * - Side strips, 6 um wide, beside ``PD_LANE1``
     - 2 x 6 x 103 = 1,240 um2
   * - Total
     - 28,141 um2, so width = sqrt(28,141 / 1.5) = 137 um and height 205 um
   * - ``PD_LANE1``
     - 125 um by 103 um
   * - South stripe
     - 137 um by 102 um

The south stripe is sized for lane 0 and the shared logic without the strips,
because logic in a 6 um strip at the north end is too far from lane 0 to
take its cells. Counting the strips in ``PD_AON`` at 56% would leave the south
stripe near 69%. You therefore hold ``PD_LANE1`` and the south stripe each at
56%, and ``PD_AON`` as a whole reads lower by the strip area. The first
synthesis replaces the cell areas above, and the outline is recomputed from it,
fixed at RTL freeze and entered in the limits. Each stripe leaves about 18 um
of height beside the 84 um macros for rows of logic.

Frozen outline
--------------

The RTL is frozen, and the outline is fixed from its synthesis at ``LEVELS`` =
25 (run r10 in ``runs/``). The lane-1 cell area with scan flops is divided by
0.56 and added to lane 1's macro footprints, the always-on area likewise, and
the width is solved so that height to width is 3:2 with both stripes rounded to
whole row pairs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Die
     - 156.60 um by 235.44 um (36,869.9 um2), height to width 1.503
   * - Core
     - inset 2.16 um on each side
   * - ``PD_LANE1``
     - 6.48 um to 150.12 um by 113.27 um to 233.28 um, the north stripe inset 4.32 um from the west and east core edges
   * - Starting utilization, taps included
     - 55.9% in ``PD_LANE1``, 56.7% in ``PD_AON``

Later RTL changes need a reason from a report, a review or a failing test.
The flow holds this outline fixed (``flow/settings.tcl``) and still reports the
outline that each synthesis would give. Four changes have been made since
freeze. The first is the lane handshakes' port enable (Clocks and resets), for
r11's worst placed path. It raised the synthesized always-on area by 62 um2, so
that the starting utilization in the fixed outline is 56.0% in ``PD_LANE1`` and
57.3% in ``PD_AON`` (run r12). The second holds ``apb_pready`` to the access
phase, because sign-off's gate-level simulation of r15's netlists failed from
random and all-ones starts: the bridge's registers power up unknown, the
synchronized reset reaches them only at the 2nd ``pclk`` edge, and the bench
saw ``pready`` high outside an access phase at the 1st.
The third gives the high-fanout registers copies (Register copies under
Update pipeline). Run r18's worst path after global route (-132.2 ps) ran from
lane 0's decode instrument register through 15 buffers into one buffer with
112 loads, whose wire took 236.7 ps. Run r15's worst routed path (-267.4 ps)
spent 1.1 ns in the buffer trees of the level SRAMs' write-data select, which
``store_active_q`` and its inverse drove with about 250 loads each.
It adds 161 copies and raises the synthesized flop count from 10,752 to
10,979 and the cell count from 100,293 to 101,145 (run r21). With it the
starting utilization in the fixed outline is 57.84% in ``PD_LANE1`` and
58.09% in ``PD_AON`` (run r45). The fourth keeps ``recovery1_snap_ready`` low
when resync control returns to idle during a drain (Drain), because the bench
run ``drain_snapshot`` saw a second snapshot's header taken inside the drain.
It changes a few gates of resync control, and the synthesized cell count is
99,847 (run r45).

Macro columns
-------------

Every stripe holds five upright macros. The fakeram has all its signal pins on
its west edge on M4, which is horizontal, so a macro is placed N (pins west)
or MY (pins east) and never rotated. West to east in each stripe:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Column
     - Contents
   * - West logic
     - ``lane_ingress``, state table, queue control, ingress port buffers
   * - Queue SRAM, N
     - Pins west toward the queue control
   * - Level SRAM 0, MY
     - Back to back with the queue SRAM, pins east toward channel A
   * - Channel A
     - Working-array entries 0 to 15, their compares and muxes
   * - Level SRAM 1, N
     - Pins west toward channel A
   * - Level SRAM 2, MY
     - Back to back with SRAM 1, pins east toward channel B
   * - Channel B
     - Entries 16 to 24 (to 31 at 32 levels)
   * - Level SRAM 3, N
     - Pins west toward channel B
   * - East logic
     - ``crc_engine``, ``event_builder``, recovery logic, and in the south
       stripe ``egress_arbiter``

Channel A holds entries 0 to 15 and channel B the rest, so each is sized from
its share of the insert engine's area (scan flops counted) at 56% over the
macro height. The west and east columns keep at least a side strip and 2 um of
logic each. At 25 levels the outline leaves the channels 90% of their width
(24.6 um and 13.8 um), and the rest of the array logic lies in the rows above
and below the macros. Each macro row is centred in its stripe, so that wires
can pass above and below it. A row flush with the north edge left lane 1 with
about 15,700 global-route overflows over its SRAMs.

The flow lays out the working array before global placement. Each entry takes
its own slice of its channel's rows, in level order from the north end, with
its 64 flops and its empty flag spread over the channel width. The flops are
held there through global placement, so that each entry's compare and select
logic gathers around its own flops, and each entry sits beside its shift
neighbours. The legalizer may move them afterwards.
``apb_bridge``, ``register_file`` and ``power_control`` sit along the south
edge. The clamps and the lane-1 clock gate sit in ``PD_AON`` just south of the
region boundary or in the side strips.

The SRAMs need 50 ps of hold on every input at every corner. They are clocked
early from the register tree, which the read path can afford, to avoid about
five hold buffers on each of their 1,380 inputs. The tree stage takes the SRAM
clock pins off the clock nets while the trees are built, so that the tree
builder makes no macro tree and adds no delay chains to balance one. It then
gives each SRAM a clock buffer of its own beside its clock pin, driven from the
ungated part of the SRAM's own tree (the always-on tree in lane 0, the tree
behind the lane-1 gate in lane 1) at the point that clocks the SRAM ahead of
that tree's mean register arrival by the lead in Clock budget (under Clocks and
resets). On the layout the clock gates
are ICGx4 in LVT, the same function as the RTL's ICGx1: in run r11 the ICGx1
took 129 ps to drive the lane-1 tree, and the tree builder delayed every other
branch to match.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - West
     - ``ingress0_`` in the south stripe, ``ingress1_`` in the north stripe
   * - East
     - ``egress_`` at the region boundary, ``recovery0_`` in the south stripe,
       ``recovery1_`` in the north stripe
   * - South
     - ``apb_``, ``pwr_``, ``scan_``, ``pclk``, ``rst_n``, ``presetn``, and
       ``clk`` at the centre

West and east pins use the horizontal layers M4 and M6, and south pins the
vertical layers M5 and M7. The busiest edge is the west, with 138 pins per
stripe in about 100 um.


Power grid
==========

Signals use M1 to M7, and M8 and M9 carry power only. Rails run on M1 and M2,
and straps on M5 to M9. The M5 straps cross every SRAM to reach its M4 supply
pins. ``PD_LANE1`` has its own straps on ``VDD_L1`` and ``VSS``, so the
``VDD`` and ``VDD_L1`` grids are split at the region boundary, while ``VSS`` is
one net joined in metal across it. Each rail must meet its IR limit on its own
straps.

Bumps lie on a 50 um lattice for each rail over its own region: ``VDD`` over
``PD_AON``, ``VDD_L1`` over ``PD_LANE1``, and ``VSS`` over the whole die,
offset by 25 um in both directions. Each lattice is centred on its own area.
The ``VDD`` lattice is centred on the south stripe, because the side strips are
too narrow for a bump, the ``VDD_L1`` lattice on ``PD_LANE1``, and the ``VSS``
lattice on the die centre moved by 25 um in x and y. A bump belongs to the rail
whose area holds its centre. Each bump is fed at the M9 points of its own net
within its 16 um landing pad, on its own side of the region edge, and these
points are the sign-off sources. ``scripts/power_sources.py`` reads the straps
from the database and writes the points into the sign-off configuration. A
bump with no strap of its net under its pad is left out, and the script says
so.

Static drop must stay within 3% at 1.25 times the peak workload, which is both
lanes at full update rate. The drop is linear in current, so the limit at the
workload itself is 3% / 1.25 = 2.4% on every supply net. The block is flat, so
the whole limit applies from its feed points to its cells.

Each SRAM counts 3.5 mW at one access per cycle. Its Liberty already gives
1.345 pJ on each clock edge and 128.9 uW of leakage, which at 800 MHz is
2 x 1.345 pJ x 800 MHz + 0.129 mW = 2.28 mW, since the SRAM clocks are never
gated. The sign-off therefore adds 1.2 mW to each SRAM, for a total of 3.48 mW.


Test
====

There are eight scan chains, each within one power domain and one clock
domain:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chains
     - Domain
     - Clock
   * - 0 to 3
     - ``PD_AON``
     - ``clk``
   * - 4 to 6
     - ``PD_LANE1``
     - ``clk`` through the lane-1 clock gate
   * - 7
     - ``PD_AON``
     - ``pclk``

Chain lengths are balanced within a domain. The chains are stitched after
synthesis, and the project's own script swaps the flops to SDFH. SDFH has only
QN, so every flop inverts the shifted bit and a bit leaves a chain of n flops
inverted n times. The scan shift simulation expects that parity. Chains 4 to 6
leave lane 1 through clamps, so they read 0 while ``pwr_lane1_rail_good`` is
low in ``scan_mode``. The clock gates take ``scan_en`` as test enable.

A synchronizer first stage is never the last flop of a chain. As the last flop
it would also drive the ``scan_out`` port path, and its metastable output must
load only the second stage.


Resync model checking
=====================

The resync protocol was model-checked in Murphi before ``resync_control`` was
written. ``make model`` builds and runs two models with rumur (verifier
compiled with ``-O2 -mcx16``, 2 threads, stuck states count as deadlock, 300 s
limit per model). A time-out, an error trace or a missing "No error found"
fails the target. The target was seen to fail once, with the pipeline verifier
built without the c1 forwarding.

The message model holds one lane, its recovery server and the venue feed. It
covers lost deltas and deltas with a wrong checksum, a server that answers
each request once at any S from the minimum up to the venue (also ahead of
deltas still in the feed) after any delay, headers with ``snap_first`` and 0 or
1 level beats, the lane's instrument table, queue, single resync, request
state, overflow, replay with its continuity check, STALE promotion, and one
lane reset at any time that leaves the server's pending reply and any partial
snapshot behind. A message that a state does not expect is an error.

The pipeline model steps one clock a rule through the ingress register, the
table read in c1, the decision in c2, the update in flight up to its verdict
(the CRC abstracted to 2 cycles), the verdict's table write on a mismatch, and
resync control (header, snapshot write, replay of one queued delta a cycle,
CRC, verdict). It has only the stalls and forwarding stated in this document.

Both models check ownership (RESYNC only for the resyncing instrument, STALE
only while another resyncs, never a second request while one is pending),
data (a SYNCED book equals the venue's book at expected - 1), order (an update
is applied exactly once and in sequence, the queue is strictly increasing and
never written during a snapshot write or replay) and deadlock (from every
state all instruments can reach SYNCED with the server idle).

Results
-------

Both models pass with every cover hit:

.. list-table::
   :header-rows: 1
   :widths: 18 42 13 13 14

   * - Model
     - Size
     - States
     - Rules fired
     - Time
   * - ``resync_message``
     - 2 instruments, sequences mod 8, queue 2, feed 2, server FIFO 2, one
       lane reset
     - 662,988
     - 2,543,520
     - 12 to 14 s, with liveness
   * - ``resync_pipeline``
     - 2 instruments, sequences mod 8, queue 2, CRC in 2 cycles
     - 86,658
     - 215,334
     - 1 to 2 s

Variants of the message model were run by hand and are not part of
``make model``. All of them pass:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Variant
     - States
     - Time
   * - No lane reset
     - 127,424
     - 2 s
   * - 2 lane resets
     - 2,678,808
     - 60 s
   * - Sequences mod 16, queue 3 (overflow on the 4th delta), one reset
     - 4,398,100
     - 163 s, 1 thread

The first message model used absolute venue sequences mod 16 and was cut at
300 s with 32.7 M states. It was cut down by holding every sequence relative
to the venue, which removes the offset from the state and still takes every
compare through the wrap, and by the sizes above.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 44 36 14

   * - Id
     - Failing case
     - Outcome
     - Test
   * - P1
     - A header is taken while a beat is in c1. The beat reaches its decision
       during the snapshot write and is queued, and the resolution either
       misses it (the next delta then shows a false gap) or reads a queue that
       changes under the replay.
     - Fixed before the RTL. Ingress closes from the cycle after the header,
       and the header is decided only when the update path is empty.
     - Pipeline model only
   * - P2
     - A delta is accepted right behind one that fails its checksum. Its table
       read falls in the verdict cycle, so it is applied to the book that the
       snapshot will replace instead of being queued, and the resyncing
       instrument enters resync a second time.
     - Fixed before the RTL by forwarding the verdict's table write into the
       next decision
     - ``review`` and ``resync`` (section "O3 mismatch")
   * - M1
     - A reply still owed from before a lane reset is taken as the reply to
       the new request. If older than the new minimum it is discarded and
       requested again, and the server holds two requests from the lane.
     - Open and bounded (see Lane reset and the recovery server). At most one
       surplus request per reset, which drains and never affects data.
     - Message model only

The bench does not cover P1, because it offers every header at least 40
cycles after the lane's last ingress beat, nor M1, because its server drops
its pending replies at a lane reset.

Decisions
---------

The models settled these points that the interface contract leaves open. The
RTL follows them:

* A request is outstanding from its handshake until its header is decided. A
  header that arrives while ``req_valid`` waits for ``req_ready`` finds no
  request outstanding and is discarded.
* An overflow while ``req_valid`` is held sends the held request unchanged and
  treats it as pending, so its snapshot is discarded and a new request
  follows.
* The new request after a discarded older snapshot, or after the overflow
  discard, is raised when the header is decided.
* M is taken when the header is decided.
* A failed replay leaves the book invalid and requests with minimum = the
  sequence register.

What the models leave out
-------------------------

* Book contents, levels and the CRC. The book is the sequence it reflects and
  a good flag, a wrong checksum is a flag on the delta, and CRC collisions
  are not modelled. A snapshot has at most one level beat.
* Size. The models hold 2 of 32 instruments, a queue of 2 or 3 instead of 256,
  one lane, and sequences mod 8 or 16. The venue is kept within 3 (or 4) of
  every live sequence, so a lead of half the range or more is excluded.
* Counters, status events, the event FIFO and its back-pressure, egress, APB
  and the registers.
* Lane-1 drain and power sequencing. A drain time-out is modelled as a lane
  reset in the message model, and the pipeline model has no reset and no
  discarded snapshots.
* Timing. The CRC takes 2 cycles instead of 27, a snapshot write takes one
  cycle, and the replay of both sides is one pass. Level-store port conflicts
  between a snapshot write and an update in flight are not modelled, since
  the fix of P1 removes that overlap.
* A server or feed that reorders or duplicates. The sweep is an ordinary
  delay.
