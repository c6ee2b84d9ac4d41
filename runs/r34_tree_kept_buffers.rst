r34: the clock tree with the tap's spare buffers kept
=====================================================

r34 builds the tree, its setup and hold repairs and the global route on r22's
placed database, with ``make -k cts global_route THREADS=8`` in a clone of
the repository whose ``build`` links to a folder of its own, the stage folders
up to placement copied from r22. The only change against r29c's
``flow/cts.tcl`` is the one below. The first attempt of the setup repair was
stopped after a few minutes to give the machine's memory to r35 and was run
again from its start.

Cause
-----

In r29c the lane-1 table gate's clock pin read 75.0 ps at SS, 64.4 ps at TT
and 60.1 ps at FF, over the 60 ps sink budget at TT and FF. Its first tap had
moved it from its net as built, ``clknet_1_1__leaf_lane1_clk``, to
``clknet_1_0__leaf_lane1_clk``, and the buffer that had driven the net as
built was then removed as a buffer without a load. The SRAM buffers of two
lane-1 SRAMs later hung 80 and 117 um of wire on the gate's new net. When the
check after the SRAM buffers tapped the gate again, its net as built no longer
existed, and no other net lay within both the slew and the 15 ps offset limit
(``runs/r29_bank_gate_balance.rst``).

Fix
---

The buffers that the taps leave without a load now stay until after the check
that follows the SRAM buffers and the move of SRAM buffers off nets over the
slew limit. They are removed at the end of the stage, before the report.

Result
------

The taps came out as in r29c. The spare buffer's net, which lies next to the
lane-1 SRAMs, was then one of the SRAM buffers' timed options, and three lane-1
SRAMs (level SRAMs 2 and 3 and the queue SRAM) took it. The table gate's net
kept only its own loads, its pin read 44.8 ps at SS at the tap, and the check
after the SRAM buffers tapped no gate again. One buffer without a load was
removed at the end (r29c: two). From ``cts.log``:

.. code-block:: text

   cts: u_lane1/u_lane_ingress.u_table_gate.u_cell clock input on clknet_1_0__leaf_lane1_clk, 364.5 ps
        (was 353.1 on clknet_1_1__leaf_lane1_clk), offset 4.1 ps (was -12.0), slew 44.8 ps (was 21.5)
   cts: 3 registers moved to leaf buffers
   cts: 1 buffers without a load removed

Clock report at each corner on the hold-repaired database, placement
parasitics, against r22's hold-repaired figures and r29c's at the tree stage:

.. code-block:: text

   figure (ps)                           corner  budget   r22 held   r29c tree   r34 held
   register skew, lane 1                   SS      60       82.0       48.3        46.0
                                           TT      50       67.8       36.0        31.5
                                           FF      40       59.3       32.3        24.1
   register skew, PD_AON                   SS      60       94.5       46.0        46.4
                                           TT      50       73.3       36.4        36.1
                                           FF      40       66.4       32.3        31.8
   register skew, lane 1 against PD_AON    SS      60      100.5       54.1        50.4
                                           TT      50       77.2       38.4        34.3
                                           FF      40       68.6       34.7        30.1
   mean arrival, lane 1 less PD_AON        SS               -4.7       +6.9        +2.8
   SRAM lead spread                        SS      30       35.7       22.2         9.2
                                           TT      30       24.4       18.1         6.9
                                           FF      30       18.2       15.5         7.2
   SRAM leads                              SS   85 to 115            88.9-111.1   92.3-101.5
   worst sink clock slew                   SS      85      114.5       75.0        64.2
                                           TT      60      111.7       64.4        46.4
                                           FF      60      113.3       60.1        43.2

Every figure meets the budget at every corner. The worst sink at SS is now
the lane-0 queue SRAM's clock pin (64.2 ps), behind its own ``BUFx4`` 94 um
from its tree net; at TT and FF it is the lane-1 gate's clock pin.

The repairs after the tree, against r22's:

.. code-block:: text

   stage            figure                              r22        r34
   cts              time (s), 8 threads                1,198      1,799
   cts_repair       WNS at SS (ps)                       +1.5       +0.6
                    cells from repair                     115        158
                    SRAM clock arrivals at SS (ps)    379.5-419.8  399.0-407.3
                    time (s)                            1,305      1,750
   hold_repair      WNS at SS (ps)                       +0.2       -0.8
                    worst hold at SS, FF (ps)        17.2, 9.5   26.3, 9.5
                    cells from repair                   2,566      2,205
                    time (s)                              772      1,254

Global route
------------

The global route stage routed without overflow and repaired with its own
parasitics, against r22b's same stage on r22's tree:

.. code-block:: text

   figure                                   r22b        r34
   WNS at SS before repair (ps)            -142.0      -150.0
   TNS at SS before repair (ns)             -50.4       -56.5
   worst hold at SS before repair (ps)       +0.1       +20.6
   WNS at SS after repair (ps)              -20.5       -29.8
   TNS at SS after repair (ns)               -2.0        -2.5
   worst hold at SS after repair (ps)       +10.4       +17.5
   cells from repair                          285         342
   signal nets routed                     106,281     106,015
   time (s)                                 2,012       2,581

The balanced tree does not help setup at global route: it reads 9 ps worse
than r22b's before and after repair. The resizer's own end figure was -11.9
ps; the stage's figure, read after legalization and the incremental route, is
-29.8 ps. The worst paths at global route were not read for this record. In
r22b the routed and extracted setup was 92 ps worse than at global route, and
about half of it was the routed tree's skew (r32); whether r34's tree keeps
its skew once routed is not yet known.

Not run
-------

Detailed route, the ECO and sign-off of r34. The clock figures above are
placement estimates.
