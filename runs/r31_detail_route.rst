r31: r22b routed to zero violations
===================================

This run is the detailed route of r22b, r22's database after the global route
that leaves M5 to M7 free and reserves half of M2, 45% of M3 and a tenth of M4,
and after its repair (setup -20.5 ps, TNS -2.0 ns and hold +10.4 ps at SS with
global-route parasitics, run r28). It ran from commit 20b7c34 with ``make
detail_route THREADS=8 ROUTE_THREADS=14``, the router's full schedule on 14
threads.

The router converged in nine iterations and 2 hours 6 minutes, after 7 min 25 s
of pin access. The first iteration left fewer violations than r27's on r18's
placement, and the second removed three quarters of them, where r15's and
r18's had removed under a third.

.. code-block:: text

   iteration   violations   minutes
   0             45,967      34.4
   1             11,077      40.3
   2              9,919      29.3
   3                386      16.7
   4                 18       3.1
   5                  4       0.3
   6                  2       0.2
   7                  2       0.2
   8 (stubborn)       0       1.5

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 25:43:06, elapsed time = 02:06:03, memory = 28212.41 (MB), peak = 34625.65 (MB)
   detail_route 8097.72 s elapsed, 35456668 KB peak

The second iteration's violations were mostly end-of-line keep-out on M2
(2,019) and M4 (1,149), spacing on M3 (2,574) and spacing on M1 (758), where
the vias onto the cells' pins meet the next cell's M1. All of them cleared in
the third iteration, whose search runs on the markers alone.

.. code-block:: text

   figure                           r15 (1 iteration)   r27 (1 iteration)   r31
   violations after iteration 0     147,587             38,262              45,967
   violations at the end            101,860 (iter. 2)   not run             0
   wire (um)                        1,223,328           1,222,412 (GR)      1,023,207
   M2 / M3 (um)                     132,583 / 308,384                       106,517 / 224,770
   M4 / M5 (um)                     210,834 / 246,379                       183,180 / 219,824
   M6 / M7 (um)                     188,559 / 136,587                       181,994 / 106,920
   vias                                                                     1,322,925
   peak memory (GB)                 37.8                30                  35.5

The routed wire is 15% shorter than r28's global route (1,207,787 um), so that
timing after extraction is expected to read better than at global route.

Not run
-------

The routed database has not been extracted or timed in this record. The ECO,
fill, GDS and the whole sign-off run follow it and have their own record.
Antenna repair is not in the flow's route, because the kit's LEFs define no
antenna rule, so ``repair_antennas`` has no ratio to repair to. Sign-off's
antenna check gave N/A on r15 for the same reason.
