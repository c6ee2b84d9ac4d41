Runs
====

Each row is one run of the flow at full size, timed at SS (0.63 V, 100 C) in
``func`` with placement parasitics, 38 ps setup uncertainty and 5% derates. Cells are
the placed count without taps, fill or decap. Rows after the tree are timed with
propagated clocks and placement parasitics, hold at FF with a 10 ps margin. The scan
modes, routing and DRC were not run before r15, so those columns are empty there; r15's
last row gives sign-off's own figures on its routed and extracted database.

.. list-table::
   :header-rows: 1

   * - run
     - LEVELS
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - ``r01_first_synthesis.rst``
     - 32 and 25
     - synthesis
     -
     -
     -
     -
     -
     - 111,375 and 100,830 synthesized
     - 12,944 and 11,532 (26,703 and 25,292 with the SRAMs)
   * - ``r02_trial_placement.rst``
     - 32
     - detailed placement
     - -423.2
     - -766.4
     -
     -
     -
     - 111,990
     -
   * - ``r03_edit_registers.rst``
     - 32
     - detailed placement
     - -343.1
     - -104.3
     -
     - 1
     -
     - 112,066
     -
   * - ``r04_levels25_loop.rst``
     - 25
     - detailed placement
     - -281.0
     - -111.7
     -
     - 15,715
     -
     - 98,966
     -
   * - ``r05_padding_second_repair.rst``
     - 25
     - detailed placement
     - -313.1
     - -134.2
     -
     -
     -
     - 100,725
     -
   * - ``r06_array_layout.rst``
     - 25
     - detailed placement
     - -311.2
     - -826.3
     -
     - 7,532
     -
     - 99,011
     -
   * - ``r07_one_hot_read.rst``
     - 25
     - detailed placement
     - -170.0
     - -35.4
     -
     - 43,779
     -
     - 98,460
     -
   * - ``r08_second_repair.rst``
     - 25
     - detailed placement
     - -29.3
     - -0.4
     -
     - 99,347
     -
     - 99,752
     -
   * - ``r10_array_at_boundary.rst``
     - 25
     - detailed placement
     - -94.5
     - -65.7
     -
     - 18,119
     -
     - 98,465
     -
   * - ``r11_density.rst``
     - 25
     - detailed placement
     - -69.2
     - -4.7
     -
     - 257
     -
     - 98,742
     -
   * - ``r11_density.rst``, after the tree
     - 25
     - hold repair; global route stopped
     - -471.1
     - -45.0
     - 6.7 (FF)
     -
     -
     - 112,584
     -
   * - ``r12_port_enable_sram_clock.rst``
     - 25
     - detailed placement
     - -21.8
     - -0.4
     -
     - 5,364
     -
     - 99,556
     -
   * - ``r12_port_enable_sram_clock.rst``, after the tree
     - 25
     - hold repair; global route stopped
     - -129.4
     - -58.7
     - 9.8 (FF)
     -
     -
     - 104,879
     -
   * - ``r13_channel_density.rst``
     - 25
     - detailed placement
     - -0.8
     - -0.001
     -
     - 0
     -
     - 99,658
     -
   * - ``r13_channel_density.rst``, after the tree
     - 25
     - hold repair; global route without overflow
     - -103.3
     - -4.4
     - 8.2 (FF)
     - 0 (route after the tree, no layer reserve)
     -
     - 105,285
     -
   * - ``r13_channel_density.rst``, routing
     - 25
     - detailed route stopped after three iterations
     - -106.8
     - -50.0
     -
     - 0 (no layer reserve)
     - 207,674 (router's count)
     - 105,285
     -
   * - ``r15_side_strips.rst``
     - 25
     - detailed placement
     - -63.3
     - -2.2
     -
     - 0
     -
     - 99,281
     -
   * - ``r15_side_strips.rst``, after the tree
     - 25
     - hold repair; global route without overflow
     - -83.2
     - -1.9
     - 9.7 (FF)
     - 0 (route after the tree, 25% reserve on M2 and M3, 10% on M4)
     -
     - 104,175
     -
   * - ``r15_side_strips.rst``, routing
     - 25
     - detailed route stopped after three iterations as set; database lost
     - -96.9
     - -43.8
     -
     - 0 (25% reserve on M2 and M3, 10% on M4)
     - 101,860 (router's count)
     - 104,175
     -
   * - ``r15_side_strips.rst``, routed once and signed off whole
     - 25
     - detailed route stopped after one iteration; fill, GDS, views, whole sign-off run (FAIL)
     - -267.4 (sign-off, extracted)
     - -521
     - -13.1 (FF, sign-off)
     - 0 (25% reserve on M2 and M3, 10% on M4)
     - 147,587 (router); 7,652 DRC markers judged by sign-off
     - 104,175
     - 13,967
   * - ``r16_channel_hold.rst``
     - 25
     - detailed placement; stopped in setup repair after the tree
     - -219.9
     - -17.5
     -
     - 66,134
     -
     - 99,858
     -
   * - ``r18_halo_pins.rst``
     - 25
     - detailed placement
     - -39.0
     - -0.41
     -
     - 0
     -
     - 98,411
     -
   * - ``r18_halo_pins.rst``, after the tree
     - 25
     - hold repair; global route without overflow
     - -23.1
     - -0.29
     - 8.1 (FF)
     - 0 (route after the tree, 25% reserve on M2 and M3, 10% on M4)
     -
     - 103,857
     -
   * - ``r18_halo_pins.rst``, routing
     - 25
     - detailed route stopped after one iteration as set
     - -132.2 (global route)
     - -32.5
     -
     - 0 (25% reserve on M2 and M3, 10% on M4)
     - 57,208 (router's count)
     - 103,857
     -
   * - r21, register copies
     - 25
     - synthesis
     -
     -
     -
     -
     -
     - 101,145 synthesized
     - 11,682 (25,727 with the SRAMs)
   * - ``r24_views.rst``
     - 25
     - hand-off views, IR report and read-back on r15's final database; the
       UPF read-back fails, then reads the commands that the reader defines
     -
     -
     -
     -
     -
     - 104,185 (r15's final database, without taps and fill)
     -
   * - ``r25_isolation_proof.rst``, isolation
     - 25
     - isolation simulation of r15's final netlist with its 49,504 ``PD_LANE1`` cells unknown: simulation passes (period 34, latency 38 cycles), structure fails (12 always-on buffers ahead of clamps)
     -
     -
     -
     -
     -
     - 104,175 (r15)
     -
   * - ``r25_isolation_proof.rst``, power sequence
     - 25
     - power sequence simulation of r15's final netlist and r18's synthesized one: both pass, off acknowledge 55 cycles after the request, power event code 3 277 cycles after its withdrawal. A rail lost without an off request passes with 4 cycles' warning on rail good and fails with 3
     -
     -
     -
     -
     -
     - 104,175 (r15)
     -
   * - r26, mutant 95
     - 25
     - RTL simulation (bench and mutants)
     -
     -
     -
     -
     -
     -
     -
   * - ``r20_route_repair.rst``, repair at global route
     - 25
     - global route, repair with buffers and sizing, incremental route without overflow
     - -26.6 (global route)
     - -5.5
     - -31.8 (SS, global route)
     - 0 (25% reserve on M2 and M3, 10% on M4)
     -
     - 104,091
     -
   * - ``r23_eco_stage.rst``, the ECO stage on r18's first-iteration route
     - 25
     - ECO passes at SS and FF; its detailed route not run
     - -282.0 before the ECO (extracted, unfinished route)
     - -310.3
     - -1.1 (SS), -6.3 (FF), extracted
     -
     - 57,208 (router's count, before the ECO)
     - 103,857 before the ECO
     -
   * - ``r19_clock_tree.rst``, trial r19b
     - 25
     - hold repair and the clock report on r18's placement (report over budget)
     - -2.9
     - -0.02
     - -9.3 (FF)
     -
     -
     - 103,086
     -
   * - ``r27_route_reserve.rst``
     - 25
     - global route of r18's hold-repaired database with a larger reserve on M2 and M3, and one detailed-route iteration
     - -203.8 (global route, no repair)
     -
     -
     - 0 (50% reserve on M2, 45% on M3, 25% on M4, 10 to 15% above)
     - 38,262 (router's count after one iteration; r18 57,208)
     - 103,857
     -
   * - ``r22_register_copies_flow.rst``, first placement (r22a)
     - 25
     - placement with r21's copies alone
     - -111.1
     - -117.3
     -
     -
     -
     - 100,593
     -
   * - ``r22_register_copies_flow.rst``
     - 25
     - global route after the tree to a budget, with the repair that buffers; not sent to detailed routing
     - -100.2 (global route; placement -2.0)
     - -19.2
     - -132.2 (SS, global route; 9.5 FF after hold repair)
     - 0 (50% reserve on M2, 45% on M3, 25% on M4, 10 to 15% above)
     -
     - 105,063
     -
   * - ``r28_clock_layer_reserve.rst``
     - 25
     - global route of r22's hold-repaired database with M5 to M7 free, no repair
     - -142.0 (global route, before repair)
     - -50.4
     - +0.1 (SS, global route)
     - 0 (50% reserve on M2, 45% on M3, 10% on M4)
     -
     - 104,301
     -
   * - ``r28_clock_layer_reserve.rst``, r22b
     - 25
     - r22's global-route stage again with M5 to M7 free, and its repair
     - -20.5 (global route)
     - -2.0
     - +10.4 (SS, global route)
     - 0 (50% reserve on M2, 45% on M3, 10% on M4)
     -
     - 104,586
     -
   * - ``r30_workload_activity.rst``
     - 25
     - the IR view's activity from the bench's workload run on the RTL, read on r22's global-route database at TT: 41.1 mW against 67.5 mW at 0.2 toggles a cycle, 95.0% of the register outputs matched
     -
     -
     -
     -
     -
     - 104,586
     -
   * - ``r31_detail_route.rst``, r22b
     - 25
     - detailed route of r22b with the router's full schedule on 14 threads: nine iterations, 2 h 6 min
     -
     -
     -
     - 0 (50% reserve on M2, 45% on M3, 10% on M4)
     - 0 (router's count; 45,967 after iteration 0)
     - 104,586
     -
   * - ``r32_eco_routed.rst``, on r31
     - 25
     - ECO repair at SS and FF on the extracted route; its detailed route of the changed nets stopped at 3.9 million violations in its first iteration
     - -112.5 before the ECO (extracted); -25.3 the resizer's own figure after it
     - -89.7 before
     - +13.3 (SS), -15.2 (FF) before; 446 hold buffers at FF
     -
     - 0 before the ECO
     - 104,586 before the ECO
     -
   * - ``r33_signoff_routed.rst``, r31 without the ECO
     - 25
     - fill, GDS and the whole sign-off run: routing, DRC, LVS and gate-level simulation pass; clocks, slack and electrical miss
     - -112.5 (sign-off, SS)
     - -89.4
     - -15.2 (FF, sign-off); +13.3 SS, +0.9 TT
     -
     - none judged (86,015 markers in rules that stock blocks break too)
     - 104,586
     - 14,103
   * - ``r29_bank_gate_balance.rst``, r29b and r29c
     - 25
     - clock tree on r22's placement with the bank gates tapped from their own trees and stray registers on leaf buffers: every figure of the budget met at SS at the tree stage, sink slew over at TT and FF on one gate; repairs not run
     -
     -
     -
     -
     -
     -
     -
   * - ``r34_tree_kept_buffers.rst``
     - 25
     - r29c's tree with the taps' spare buffers kept until the SRAM buffers are settled, its setup and hold repairs on r22's placement: every clock budget figure met at SS, TT and FF (skew 50.4 ps across the domains at SS, SRAM lead spread 9.2 ps, sink slew 64.2 ps)
     - +0.6 after setup repair, -0.8 after hold repair; -150.0 at global route before its repair, -29.8 after it
     - -2.5 (global route)
     - +26.3 (SS), +9.5 (FF) after hold repair; +17.5 (SS, global route)
     - 0 (50% reserve on M2, 45% on M3, 10% on M4)
     -
     -
     -
   * - ``r35_eco_full_route.rst``, on r31 and r32
     - 25
     - the ECO's route pass routing every net again from its guides (2 h 26 min, no violation), final stage and the whole sign-off run: SIGNOFF OPEN, 25 checks pass, slack, electrical and clocks open
     - -135.7 (sign-off, SS; -112.5 before the ECO)
     - -71.5
     - -1.3 (FF, func), -5.3 (FF, scan modes); +24.7 SS in the ECO's extraction
     -
     - 0 (router); none judged in sign-off
     - 105,287
     - 14,164
   * - ``r36_eco_estimates.rst``, trials on r31
     - 25
     - the ECO's repairs with the changed nets timed by their estimates and the rest by extraction, threshold-voltage swaps in sessions of their own, the constraints read after the parasitics: SS pass to -3.9 ps by the resizer's estimate, 77 hold buffers at FF
     - -112.5 before (extracted); -3.9 by the resizer's estimate after the SS pass
     -
     - +10.0 (FF, resizer's estimate)
     -
     -
     -
     -
   * - ``r37_tree_routed.rst``, r34 routed, and r37s
     - 25
     - r34's detailed route (no violation after nine iterations, 9,070 s), the ECO's swaps and repairs on it, and the whole sign-off run on the route without the ECO (r37s): routed tree met in lane 1 and for SRAM lead and sink slew, PD_AON skew 70.5 ps at SS against 60
     - -83.9 (sign-off, SS); -63.1 after the ECO's swaps, -25.6 by the resizer's estimate after its SS pass
     - -75.9 (sign-off); -11.9 after the swaps
     - -13.7 (FF, every mode), -0.6 (TT, func), -2.3 (TT, scan modes)
     - 0 (50% reserve on M2, 45% on M3, 10% on M4)
     - 0 (router)
     -
     -
   * - ``r38_eco_changed_route.rst``, r34 with the ECO
     - 25
     - the ECO on r34's route with only the 1,968 changed nets routed again (three sessions, DRT-1231 twice on untouched pins, then no violation after 30 iterations): hold at FF +8.2 ps, slew pins at SS 844 to 60, setup at SS worse
     - -96.8 (sign-off r38s and the ECO's extraction at SS; -83.9 before); -25.6 by the resizer's estimate before the route
     - -34.1 (-75.9 before)
     - +8.2 (FF), +28.6 (SS)
     -
     - 0 (router)
     -
     -
   * - ``r39_clock_steiner.rst``, probes on r37s and r34
     - 25
     - why PD_AON's late leaves are late (a clock net routed about 108 um to a leaf 45 um away), and the clock nets' Steiner trade-off at 1.0 at global route: PD_AON skew 58.6 to 54.6 ps by the global route's estimate, not routed
     - -150.0 and -114.4 (global route before repair, default and 1.0)
     - -56.5 and -60.4
     - +20.6 and +16.1 (SS)
     -
     -
     -
     -
   * - ``r40_eco_second_round.rst``, r38 with a second ECO round
     - 25
     - a second ECO round on r38's final database, with a 20 ps setup and 10% slew margin and threshold-voltage swaps kept in place (612 nets routed again, no violation after iteration 6 of the second attempt): slew pins at SS 60 to 14, at FF 63 to 31, setup at SS -96.8 to -94.9 ps
     - -94.9 (the ECO's extraction at SS); +1.1 by the resizer's estimate before the route
     - -33.7 (-34.1 before)
     - +8.6 (FF), +28.8 (SS)
     -
     - 0 (router)
     -
     -
   * - ``r41_clock_vt_swap.rst``, probe on r38
     - 25
     - threshold-voltage swaps of 57 clock-tree buffers against the PD_AON skew budget: 59.2 ps at SS (met), 53.0 at TT and 51.2 at FF (over); not in the flow
     - -96.8 (unchanged)
     -
     - +27.1 (SS), +8.8 (FF)
     -
     -
     -
     -
   * - ``r42_estimate_wire_rc.rst``, probes on r40
     - 25
     - the ECO's estimate against the extraction: the kit's signal wire RC (32.3 ohm, 0.173 fF per um) reads -18.4 ps where the extraction reads -94.9; this design's extracted mean (43.0 ohm, 0.198 fF) reads -78.5 ps and is now the ECO's estimate, routed in r43
     - -18.4, -78.5 and -94.9 (kit, extraction mean, extraction)
     - -0.2, -18.9 and -33.7
     - +28.4 to +28.9 (SS)
     -
     -
     -
     -
   * - ``r43_eco_third_round.rst``, r40 with a third ECO round
     - 25
     - a third ECO round on r40's database with the estimate's wire RC from the extraction (280 nets routed again, no violation after iteration 6, one session): the estimate and the route agree within 0.8 ps; r43s, whole sign-off: SIGNOFF OPEN, 26 pass, slack and electrical open (slew pins 2, 2 and 23 at SS, TT and FF)
     - -16.8 (r43s, 17 endpoints); -16.0 by the resizer's estimate
     - -0.06 (r43s)
     - +9.4 (FF, r43s)
     -
     - 0 (router)
     -
     -
   * - ``r44_eco_fourth_round.rst``, r43 with a fourth ECO round
     - 25
     - a fourth ECO round on r43's database with slew repaired at both corners at a 15% margin (383 nets routed again, no violation after iteration 23, one session); r44s, whole sign-off: SIGNOFF OPEN, 26 pass, slack and electrical open (slew pins 64, 64 and 72 at SS, TT and FF, on two scan-enable nets whose new buffers legalization moved out of lane 1)
     - -3.0 (r44s, 9 endpoints); +3.4 by the resizer's estimate, -18.1 before the swaps after the route
     - -0.016 (r44s)
     - +10.0 (FF, r44s)
     -
     - 0 (router)
     -
     -
   * - ``r45_new_layout.rst``, r45 and r45b from synthesis
     - 25
     - a new layout with the drain fix, ``scan_en`` timed in ``scan_capture`` and lane 1's own scan-enable net; r45 (buffer at the centre of its loads) and r45b (at the nearest load, the tree's leads settled again) to global route, no overflow; r45 routed to no violation after iteration 7 (4,004 s), then three ECO rounds: the first with margins (2,944 nets routed again), a second without margins (16 nets), a third that buffers a detoured net (2 nets); r45s, r45t and r45u, whole sign-off after each: SIGNOFF OPEN (slack and electrical), SIGNOFF FAIL (two pending setup rows with nothing left under them; electrical open on one pin) and SIGNOFF PASS, 28 checks (r45u)
     - -0.6 after global route, -130.3 on the route, -6.2 after ECO round 1 (r45s), +0.6 after rounds 2 and 3 (r45t, r45u); the first try of round 2, with the first round's margins, -52.8 (r45); -15.7 after global route (r45b)
     - -0.0008 after global route, -65.8 on the route, -0.015 after round 1, 0 after rounds 2 and 3 (r45); -0.043 (r45b)
     - +9.9 after hold repair, -5.6 on the route, +2.7, +3.3 and +3.1 after rounds 1, 2 and 3 (FF, sign-off r45s, r45t, r45u); +9.7 (FF after hold repair, r45b)
     - 0
     - 0 (router, r45); 84,721 markers in 17 rules that stock blocks break too, none judged (r45u)
     - 99,625 and 99,619 placed; 104,771 placed after round 3 (r45)
     -

   * - ``r46_clean_build.rst``, r46 from a clean build folder
     - 25
     - the flow of commit b91e355 from synthesis, as r45b to global route; routed to no violation after iteration 8 (3,757 s); two ECO rounds (3,056 and 19 nets); the final stage takes the round that misses the fewest sign-off figures (round 2); r46s, whole sign-off: SIGNOFF OPEN, 26 pass, slack and electrical open; r46m, the whole ``make signoff`` target on the final database: views, readbacks, IR report, reset check, isolation, power sequence and scan shift simulations and scan-enable check pass, sign-off OPEN as r46s, the clock report fails; r47, a trial that flattened buffer runs in ECO round 1, repaired to -46.1 by its estimate and stopped at its route (DRT-0222)
     - -15.7 after global route, -111.9 on the route, -34.9 after round 1, -36.3 after round 2 (r46s, 17 endpoints)
     - -0.043 after global route, -36.6 on the route, -0.45 and -0.36 after rounds 1 and 2
     - +8.3 and +8.4 after rounds 1 and 2 (FF, func); +5.7 (FF, scan_capture, r46s)
     - 0
     - 0 (router); 85,032 markers in 17 rules that stock blocks break too, none judged (r46s)
     - 105,102 placed after round 2
     -

Overflow is the global route estimate at the end of placement, without layer
adjustment. r09 (narrower side strips, a lane-1 macro row near the north edge and a
placement density of 0.62) stopped in legalization and is described in the r08
record.
