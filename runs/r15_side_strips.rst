r15: lane 1's side strips held for placement, a layer reserve on M2 to M4
=========================================================================

The flow of the commit that adds this record, ``LEVELS`` = 25, from an empty
build folder on a new machine: ``make cts THREADS=8``, ``make global_route
THREADS=8``, then ``make signoff ROUTE_END_ITER=2 THREADS=8`` (detailed route on
14 threads). The RTL is r13's.

Cause
-----

r13's detailed route stopped at 207,674 violations after three iterations, most
of them in lane 1's north-west quarter. Global placement had filled the
always-on strips west and east of ``PD_LANE1`` with lane-0 logic: 2,577 cells
in the west strip after global placement (224 of them ``u_lane0/counter_q``
flops) and about 1,000 in the east one. The west strip is 6.5 um wide beside
the queue SRAM, whose pins all face it on M4, so lane 0's wires through it
crossed lane 1's busiest corner. r13's route also left M2 and M3 at 44% and 62%
use with no layer reserve.

What changed
------------

* Global placement holds both side strips to 20% of their sites with soft
  blockages, as it already did for the channels, and removes them afterwards.
* Global route reserves 25% of M2 and M3 and 10% of M4, none above.
* Detailed route takes ``ROUTE_END_ITER`` (``-droute_end_iter``) and writes its
  database with any violations left, so that fill, GDS and the whole sign-off
  run follow.
* Sign-off lists bits 63 to 37 of each recovery request as constant outputs,
  which the request format gives as 0.

Placement to global route
-------------------------

Cells in the side strips beside lane 1, taps left out:

.. code-block:: text

   database after          west strip   east strip
   global placement (r13)     2,577       about 1,000
   global placement (r15)       498          506
   placement stage (r15)        636          617

.. code-block:: text

   stage                        r13        r15
   placement WNS (ps)           -0.8      -63.3
   placement TNS (ns)           -0.0       -2.2
   placed cells               99,658     99,281
   estimate average use       36.9%      35.4%
   estimate wire (m)           1.34       1.29
   tree setup repair WNS (ps) -11.1      -59.8
   hold repair WNS (ps)      -103.3      -83.2
   hold repair TNS (ns)        -4.4       -1.9
   worst hold at FF (ps)        8.2        9.7
   hold repair cells          3,907      3,131
   clk skew at SS (ps)        189.6      142.5
   clk skew at FF (ps)        139.2      102.3
   global route WNS (ps)     -106.8      -96.9
   global route TNS (ns)      -50.0      -43.8

After hold repair there are 104,175 cells (101,044 after the tree's setup repair
and 3,131 hold buffers, against 1,809 endpoints below the margin). Placement is
62 ps worse: lane-0 logic that sat in the west strip now sits
further from its neighbours. Everything after the tree is better. The placement
stage took 2,651 s, the tree's setup repair 2,060 s and the whole flow to hold
repair 153 minutes on 8 threads.

The global route after hold repair converged with the new reserve in 10 extra
rounds, with no overflow:

.. code-block:: text

   Layer   Resource   Demand    Usage (%)   Overflow
   M2        583395    291339     49.94%      0
   M3        747408    503506     67.37%      0
   M4        669152    296920     44.37%      0
   M5        909314    440340     48.43%      0
   M6        882675    311615     35.30%      0
   M7        893229    229582     25.70%      0
   Total    4685173   2073302     44.25%      0
   wire length 1,421,140 um

M2 and M3 carry 291,000 and 504,000 units of demand against r13's 354,000 and
632,000. A lighter reserve (15% on M2 and M3, 5% on M4) converged in 9 rounds
on the same database; a heavier one (35%, 15%, then 10% and 5% above) had not
converged after 17 rounds on the placement, and was stopped. The Vt-swap repair
swapped 1,250 cells.
