====================
Design review result
====================

The architecture was reviewed before design work by working concrete cases
through it in ordinary operation (O), at limits, errors and mode changes (L),
and against its budgets (B). A second review added the cases S1 to S6. The
Murphi models of the resync protocol then found P1, P2 and M1 before the RTL
was written. Every finding except M1 is fixed in the specification or the
interface description. M1 is open and bounded.

Bench runs are named by their ``+test`` argument: ``workload``, ``review``,
``resync``, ``reset_traffic``, ``reset_sweep``, ``power``, ``power_limit``,
``backpressure``, ``registers`` and ``drain_snapshot``. A quoted name is a section of a run's
cases. ``make model`` runs the Murphi models ``resync_message`` and
``resync_pipeline``.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - After the sweep every ask entry has price 0. An ask add at 100 finds 32
       better prices, lands at index 32 and is lost, so the checksum fails.
       A short snapshot leaves the same zeros behind its last level.
     - serious
     - Size 0 marks an empty level, and every working-array entry has an empty
       flag that is worse than every price on both sides
     - ``review`` ("O1 empty ask side", "O1 short snapshot", "O1 full side",
       "O1 deep book"), ``resync`` ("deep snapshot", "odd snapshots")
   * - O2
     - A skid buffer accepts three back-to-back updates, and the third leaves
       about 104 cycles after its handshake against the 40-cycle limit.
     - serious
     - One input register, ``tready`` only when the lane starts the beat at
       once, and latency counted from the handshake
     - ``workload`` with ``tvalid`` held high (``verdict_latency_cycles``
       38), ``review`` ("O2 tvalid held", every latency checked against 40)
   * - O3
     - Delta 500 fails its checksum while 501 is already accepted. The request
       asks for 499 and queuing starts at 501, so the replay meets a gap at
       500 and repeats forever. A gap (503 when 500 is expected) fails the
       same way.
     - serious
     - The faulting delta is the first queued, every later one is queued, and
       the minimum is the first queued sequence less one. The mismatch
       verdict is forwarded into the next decision.
     - ``review`` and ``resync`` ("O3 mismatch", "O3 gap"), ``review`` ("O3
       mismatch, other next"), ``resync_message``, ``resync_pipeline``
   * - O4
     - The kit's SRAM model ORs writes and reads X while idle, so the sweep
       writes X and ``egress_tvalid`` goes X in the isolation simulation.
     - serious
     - The project's own overwrite model in every simulation, and registers
       load from ``rd_out`` only in the cycle after a read
     - Every bench run uses the overwrite model. Isolation simulation,
       four-state reset check and gate-level simulation: not yet run.
   * - O5
     - Read, staging, data term and 25 steps take 28 cycles, so 38 holds only
       if the first unedited read overlaps the edit cycle.
     - minor
     - The SRAM schedule puts that read in c7
     - ``workload`` (``update_cycles`` 34, ``verdict_latency_cycles`` 38)
   * - O6
     - Every SRAM holds four rows of a side, so load and write-back take four
       cycles at any ``LEVELS``, and the period does not scale with it.
     - minor
     - The period is stated as independent of ``LEVELS``
     - ``workload`` at ``LEVELS`` = 25 only, since a bench run cannot change
       the parameter
   * - L1
     - At lane-1 power-up, opening the clock gate together with releasing
       reset gives the synchronous-reset flops no edge in reset. Under
       ``rst_n``, a bank behind a gate with a write-only enable keeps old
       state.
     - serious
     - Every gate enable includes its bank's reset. Power-up runs the clock
       through 16 reset cycles before the sweep, and power-down resets before
       stopping the clock.
     - ``reset_traffic`` (``rst_n`` and ``presetn`` in mid-traffic),
       ``reset_sweep`` (minimum-length resets from a random state),
       ``power`` and ``power_limit`` (power cycles). Four-state reset check:
       not yet run.
   * - L2
     - ``presetn`` while the acknowledge is high completes the first access
       after reset at once with stale data. ``rst_n`` alone in mid-write lets
       the ``clk`` side see the request still high and write again.
     - serious
     - Each reset synchronized into both domains and clearing both halves,
       ``pready`` low while either half is in reset, minimum length 40 ns
     - ``reset_traffic`` (each reset alone, an access right after each),
       ``reset_sweep`` (40 ns resets alone and together, in each cycle of a
       transfer)
   * - L3
     - Updates use 38 of every 40 cycles, so replay at the update rate leaves
       two cycles in forty and a hot instrument's queue never drains.
     - serious
     - Replay stalls ingress and applies queued deltas one a cycle, bid side
       then ask side, then one CRC. A full queue takes about 570 cycles.
     - ``review`` ("L3 hot instrument", replay time measured as
       ``replay_cycles``), ``resync_pipeline``
   * - L4
     - An off request while ``recovery1_req_valid`` waits for ready, or in
       mid-snapshot, cuts the handshake, and the rest of the old snapshot
       arrives after power-up. With ``egress_tready`` held low the drain never
       ends.
     - serious
     - The drain completes the request handshake and reads a snapshot in
       flight to its last beat, and has a time limit with an event and a
       counter
     - ``power`` (held request, mid-snapshot), ``power_limit`` (egress held
       off, limit 300, ``DRAIN_TIMEOUTS``)
   * - L5
     - Instrument j gaps at 500 while i resyncs. 501 to 700 are dropped,
       queuing starts at 701, and a snapshot at 650 is replayed onto a book
       that lacks 651 to 700.
     - minor
     - The first queued sequence is kept. An older snapshot is discarded and
       requested again, and one newer than every queued delta empties the
       queue.
     - ``review`` and ``resync`` ("L5 second gap"), ``resync`` ("old
       snapshot"), ``resync_message``
   * - L6
     - Scan test with lane 1 unpowered captures X through open clamps into the
       always-on chains.
     - minor
     - In ``scan_mode`` the clamps follow ``pwr_lane1_rail_good``
     - Scan shift simulation with lane 1 forced X: not yet run
   * - L7
     - ``rst_n`` alone in mid-event could cut a multi-beat event.
     - minor
     - Events and requests are single beats, and the interface description
       states what a partner sees at each reset
     - ``reset_traffic`` (resets in mid-traffic), ``backpressure`` (egress
       held off at random)
   * - B1
     - At 134 by 200 um with 6 um side strips, sizing lane 1 at 56% leaves the
       south stripe at 69%. Sizing lane 0 at 56% instead pushes the rest to
       88%. The insert loop takes about 1.22 ns of 1.25 ns at SS in RVT.
     - serious
     - Each domain sized on its own, the south stripe without the strips,
       first estimate 137 by 205 um, utilization reported per domain, insert
       loop on low Vt and placed compactly
     - Floorplan rule check in CI. Trial placement timing at SS, run at 32
       levels only, where the insert loop does not yet meet the period.
   * - B2
     - A 3.5 mW adder on top of the SRAM Liberty's 2.28 mW counts 5.78 mW a
       macro, 65% over the stated 3.5 mW.
     - serious
     - Adder of 1.2 mW, SRAM clocks never gated
     - Sign-off power and IR checks: not yet run
   * - B3
     - About 6,900 hold buffers on SRAM inputs and 2,600 on scan shift paths
       take the placed count to about 58,500 against 49,000.
     - minor
     - SRAMs clocked early instead of buffered. ``LEVELS`` set from the first
       synthesis to 25, the value nearest 49,000 (111,375 cells at 32 and
       100,830 at 25, synthesized).
     - Cell count script. The count is about twice the estimate and stays
       open. Placed count at 25 levels: not yet measured.
   * - S1
     - The APB master keeps ``psel`` and ``penable`` high across a reset of
       the ``clk`` side alone. After the reset the bridge sees an access phase
       without its setup phase and either hangs or performs an access it never
       captured.
     - serious
     - Such an access phase completes once with ``pslverr`` and no register
       access
     - ``reset_traffic`` ("case 1", a write held across a ``clk``-only
       reset), ``reset_sweep`` (resets in each cycle of a transfer)
   * - S2
     - During power-up or reset, lane 1 sees the partner's ``tvalid`` and
       raises its own ``tready`` behind a closed clamp. It takes a beat that
       the partner still offers, and the same for snapshot beats and the
       request handshake.
     - serious
     - ``lane1_port_enable`` holds lane 1's handshakes low, rises after the
       clamps open and falls before they close
     - ``power`` (power-up with ``tvalid`` held, power-down with a held
       request). Isolation simulation: not yet run.
   * - S3
     - A snapshot is newer than deltas still in the feed. Those older deltas
       then count as gaps and start a new resync each time.
     - serious
     - A delta older than expected is dropped silently and counted
     - ``resync`` ("case 3 ahead"), ``resync_message``
   * - S4
     - A request for a promoted STALE instrument, after an overflow or after a
       failed replay, has an empty queue and so no minimum.
     - serious
     - The minimum is the last received sequence, and the replay checks
       continuity from S+1 to the newest
     - ``resync`` ("case 4 stale", "case 4 continuity", "gap, checksum ok"),
       ``resync_message``
   * - S5
     - An overflow requests again while the first request is still open, and
       a snapshot for another instrument also triggers a request. Surplus
       snapshots then arrive and each one starts another round.
     - serious
     - One request pending per lane. An overflow waits for the pending
       snapshot and discards it, and a snapshot for another instrument is
       discarded without a new request.
     - ``resync`` ("case 5 overflow", "other instrument"),
       ``resync_message``
   * - S6
     - After a drain time-out or a reset in mid-snapshot, the next level beat
       is read as a header, so its price is taken as a sequence and its size
       bits as an instrument.
     - serious
     - ``recoveryN_snap_first`` marks the header, and beats outside a
       snapshot are discarded
     - ``resync`` ("case 6 stray beat", "case 6 reset" with ``rst_n`` in
       mid-snapshot), ``power`` ("mid-snapshot"), ``resync_message``. A drain
       time-out in mid-snapshot is not in the bench.
   * - P1
     - A snapshot header is taken while a beat is in c1. The beat is decided
       during the snapshot write and queued, and the replay either misses it
       (the next delta then shows a false gap) or reads a queue that changes
       under it.
     - serious
     - Ingress closes from the cycle after any header, and the header is
       decided only when the update path is empty
     - ``resync_pipeline``. No bench run, because the bench offers every
       header at least 40 cycles after the last ingress beat.
   * - P2
     - A delta accepted right behind one that fails its checksum reads its
       table entry in the verdict cycle. It is applied to the book that the
       snapshot will replace instead of being queued, and the resyncing
       instrument enters resync again.
     - serious
     - The verdict's table write is forwarded into the next decision
     - ``review`` and ``resync`` ("O3 mismatch"), ``resync_pipeline``
   * - M1
     - A reply still owed from before a lane reset is taken as the reply to
       the new request. When older than the new minimum it is discarded and
       requested again, and the server then holds two requests from the lane.
     - minor
     - No fix. Without a request tag that the server echoes and that cannot
       repeat across a reset, the lane cannot tell that reply from its own,
       and withholding the re-request deadlocks when a true reply is older
       than the minimum. The surplus is at most one request per reset, drains
       and never affects data.
     - ``resync_message`` (one reset, and 2 resets in a variant run by hand).
       No bench run, because the bench's server drops its pending replies at
       a reset.

The second review also covered three changes made with its fixes: one delta
per queue row, so the queue holds 256 and a replay reads one a cycle, the
power-up order that lifts isolation after the lane-1 reset and holds the
handshakes with the port enable until the sweep ends, and a third arbiter
source for power events.

Routed passes
-------------

The first routed passes (runs r15 and r18) showed four faults that the plan
did not foresee. Each has a fix in the flow or the RTL and a run that shows it.
Runs are named by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One register drives hundreds of loads across a stripe. After global
       route in r18, ``decode_instrument[0]`` reaches a 112-load net through
       15 buffers, and its wire takes 236.7 ps (-132.2 ps). In r15's routed
       sign-off the level SRAMs' write-data select, two nets of about 250
       loads from ``store_active_q``, takes 1.1 ns of buffer trees
       (-267.4 ps).
     - serious
     - Register copies at the source, each with its own group of loads
       (Register copies in the specification), kept through synthesis. The
       stale index's bits 3 and 4 got copies of their own after r22's first
       placement, where the promotion lookup missed by 111.1 ps.
     - r21 (fanout before and after, bench, coverage and mutants), r22
       (placement and global route), r33 (routed sign-off: the worst path
       starts at a copy and misses by 112.5 ps, half of it clock skew)
   * - R2
     - Global-route parasitics read setup 150 ps worse than the placement
       estimate (r18: -39.0 ps placed, -195.4 ps routed), and the repair after
       global route swapped Vt only (-132.2 ps), since a buffering repair
       inside the incremental route stopped with GRT-0229 in r13.
     - serious
     - Repair with buffers, clones and sizing outside the incremental route,
       then legalization and the route of the changed nets inside it, with a
       check of the placement and of every net's guides
     - r20 (-26.6 ps, no overflow); r22 (-466.2 to -100.2 ps, the rest from
       a clock net detoured under a reserve on the clock layers); r28 (M5 to
       M7 free: -142.0 ps and hold +0.1 ps before repair); r33 (routed and
       extracted: -112.5 ps, the repair after detailed route not routed);
       r35 (that repair routed, the whole database again from its guides:
       -135.7 ps at SS, hold +7.0 ps at FF, slew at SS 905 to 160 pins); r34
       (r29's tree: -29.8 ps after global route); r38 and r40 (the ECO on the
       route, two rounds: -96.8 and -94.9 ps routed against -25.6 and +1.1 ps
       by the resizer's estimate); r42 (cause of that gap: the kit's signal
       wire RC, 32.3 ohm and 0.173 fF per um, against 43.0 and 0.198 in this
       design's extraction; estimated with the extraction's figures, r40's
       database reads -78.5 ps against -94.9 extracted, and the ECO now uses
       them); r43 (a third round with them: -16.0 ps by the estimate, -16.8 ps
       and TNS -0.44 ns after its route, by the ECO's extraction; r43s,
       whole sign-off: -16.8 ps, 17 endpoints, TNS -0.06 ns); r44 (a fourth
       round: +3.4 ps by the estimate, -18.1 ps after the route, -3.0 ps
       after two swaps, 9 endpoints in r44s); r45 (a new route: -130.3 ps,
       -6.2 ps after a first round with margins, +0.6 ps after a second that
       repairs only the extracted misses, 16 nets; r45u, whole sign-off: met
       in every mode at every corner); r46s (the flow from a clean build folder,
       two ECO rounds: -36.3 ps at SS, 17 endpoints). Met in r45u; open in
       r46, which the flow builds.
   * - R3
     - The tree leaves lane 1's registers 73 ps after the always-on ones and
       spreads the SRAM clock pins over 130 ps (r18: skew 176.9 ps at SS),
       which costs a tenth of the period on the paths across the boundary
     - serious
     - The lane-1 gate taps the always-on trunk where the mean arrivals match,
       each SRAM's buffer is chosen by its timed arrival, and the clock wire
       is estimated on the tree's layers. The clock report fails where the
       routed tree is over the budget (Clock budget in the specification).
     - r19 (lane 1 less always-on -1.9 ps; skew 83.3 ps at SS, still over
       60); r33 (routed: 115.6 ps at SS); r29 (bank gates tapped from their
       own trees, strays on leaf buffers: 54.1 ps at the tree stage); r34
       (the taps' spare buffers kept: every figure met at SS, TT and FF
       after hold repair, 50.4 ps across the domains at SS, placement
       estimate); r37s (r34's tree routed: lane 1 51.0 ps, SRAM lead spread
       9.9 ps, PD_AON 70.5 ps at SS, over); r39 (cause: the routed net of
       ``clkbuf_5_8_0_clk_regs`` runs about 108 um to a leaf 45 um away; the
       clock nets' Steiner trees at alpha 1.0 took PD_AON's skew from 58.6
       to 54.6 ps at global route, not routed); r41 (threshold-voltage swaps
       of 57 tree buffers on r38's route: 59.2 ps at SS, met, but 53.0 at TT
       and 51.2 at FF, over; not in the flow); r45u (a new tree, routed:
       lane 1 and PD_AON met at SS and TT, across the boundary 61.2 ps at SS
       and 42.5 at FF, PD_AON 42.2 at FF, over); r46 (the flow from a clean
       build folder: lane 1 78.7 ps and across the boundary 77.8 ps at SS,
       over). Open until a routed tree meets the budget.
   * - R4
     - With the SRAMs clocked 91 to 180 ps ahead of their registers, r15's
       sign-off finds hold at -21.6 ps at SS on a queue SRAM's read data, whose
       view is typical only and derated 10%
     - serious
     - The lead is derived from the read-data hold at SS and the input hold
       at FF (under 151 ps at SS, window 85 to 115 ps), and the report holds
       every SRAM to it. The flow's hold margin is to be set from the gap
       between the ECO stage's hold and sign-off's at each corner.
     - r19 (leads 104 to 156 ps after hold repair); r33 (routed sign-off:
       read-data hold met at every corner, leads 100.7 to 134.6 ps at SS;
       hold -15.2 ps at FF on a scan path, which the ECO repairs; the ECO's
       hold and sign-off's agree at SS and FF); r45u (hold met in every mode
       at every corner, +3.1 ps at FF; two or three of lane 0's SRAMs lead by
       more than the window on the routed tree, which stands under R3); r46s
       (hold met in every mode at every corner, +5.7 ps at FF). Met in r45u
       and r46s.

Later reviews of the RTL, the constraints and the hand-off views found three
more faults, each fixed with a test or a check that fails before the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5
     - A second snapshot offered behind the one in flight when lane 1 starts
       to drain has its header taken inside the drain, since resync control
       raises ``snap_ready`` for one cycle on each return to idle. Lane 1
       then reports drained only after the whole snapshot, and with a slow
       server the drain times out.
     - serious
     - Each return to idle loads ``snap_ready`` low while the drain is high,
       except where the rest of a snapshot in flight is still to be read
     - ``drain_snapshot`` (six drains: a reply in flight, a discarded
       snapshot, an empty reply being judged, an empty reply taken in the
       drain's first and in its second cycle, and a replay skipped at the
       off request; 14 errors on the RTL before the fix)
   * - R6
     - Every mode held ``scan_en`` by case analysis, so no path from it to
       an SE pin or a clock-gate test enable was timed in any mode
     - serious
     - ``scan_capture`` leaves ``scan_en`` free with 2.5 ns on both clocks,
       and ``pclk`` has the waveform of ``clk`` in the scan modes. Lane 1
       gets a scan-enable net of its own at stitching, so that no buffer of
       the tree drives both domains.
     - ``scripts/scan_enable_check.tcl`` and its test (every enable pin
       reached from ``scan_en`` in ``scan_capture``, no net with loads in
       both domains), sign-off's slack in ``scan_capture``
   * - R7
     - The hand-off UPF named ``u_lane1``, its pins and the RTL clamp
       instances, none of which the flat netlist has, and left out about
       2,400 repair and tree buffers of the region
     - serious
     - The views write the UPF from the final database's ``PD_LANE1`` group
       and clamps, by the netlist's names, and the read-back compares it with
       the group both ways
     - ``make upf-test`` (the generated UPF passes, seven damaged copies
       fail), the views' read-back

