r29: bank gate balance
======================

r29 rebuilds the clock tree on r22's placed database with the ``flow/cts.tcl``
of branch ``cts-balance``: ``make <build>/cts/book_engine.odb THREADS=2 -o
<build>/place/book_engine.odb``, with the stage folders up to placement copied
from r22. The clock report ran at each corner on the tree stage's database,
placement parasitics, clock wires on M4 to M7. The cts stage took 1,894 s on
two threads (r22: 1,198 s on eight).

Cause
-----

The tree of r22's hold-repaired database was read register by register at SS
and grouped by the gate or port above each register:

.. code-block:: text

   branch (ps)                  regs    min    mean    max   gate CLK   gate GCLK
   PD_AON, ungated              2454   464.6  504.5  550.1
   lane 0 event FIFO bank        536   543.9  551.7  559.1    427.5      447.7
   lane 0 working array bank    1625   479.8  494.8  525.4    319.6      344.7
   lane 0 state table bank      1088   492.4  507.0  520.4    330.6      362.8
   lane 1, ungated              1941   458.6  502.2  535.5    176.0      220.6
   lane 1 event FIFO bank        540   488.9  496.8  501.4    340.7      361.4
   lane 1 working array bank    1625   495.3  505.6  540.6    314.2      345.8
   lane 1 state table bank      1088   489.3  499.2  505.7    330.5      358.8

Only one bank gate is far off. Lane 0's event FIFO sits behind four of the
builder's delay buffers (``u_lane0/delaybuf_6`` to ``9``, 120 ps) and arrives
47 ps after the free registers, all 536 registers between 540 and 560 ps.
Its subtree takes 104 ps from ``GCLK`` against 135 to 160 ps for the others,
and the builder's latency estimate overshot it. The other five banks sit
within 10 ps of the free registers' mean.

The early end of both domains is two single registers that the builder tied
straight to a branch net instead of a leaf buffer.
``u_lane1/action_instrument[1]_reg`` on ``clknet_5_14_0_lane1_clk_regs``
arrives at 458.6 ps, 24 ps ahead of the next lane-1 register, and
``egress_tdata[91]_reg`` on ``clknet_5_5_0_clk_regs`` at 464.6 ps, 15 ps
ahead of the next always-on one. So lane 1's 82.0 ps is 540.6 less 458.6,
``PD_AON``'s 94.5 ps is 559.1 less 464.6, and the 100.5 ps across the boundary
is the FIFO bank's 559.1 less the lane-1 stray's 458.6. Without the strays the
domains read 58.1 and 79.3 ps, and without the FIFO offset too ``PD_AON``
reads 70.3 ps.

What is left is the late tail inside three trees. The builder moved every
branch point that fell on the middle SRAM column to its west edge, so 41 tree
buffers sit at x = 75.4 um. From there, ``clkbuf_5_31_0_lane1_clk_regs`` drives
seven leaves at (135 to 145, 217 to 226) um over a 135 um net, and the two
working arrays' ``clkbuf_4_15__f`` buffers reach 107 um. Those leaves see about
100 ps of input slew and arrive 25 to 34 ps after their tree's mean.

The worst sink slew, 114.5 ps on
``u_lane0/u_lane_ingress.decode_sequence[21]_reg/CLK``, is a third stray. It
hangs at (4.5, 231.7) um on the end of ``clknet_5_21_0_clk_regs``, which runs
97 um up the west strip past ten leaf buffers, and those leaves read 61 to
114 ps. r19's worst pin, ``u_lane1/u_insert_engine.level[1528]_reg/CLK``,
reads 17.5 ps in r22.

Fix
---

* The tree is built with ``-no_obstruction_aware``. The branch buffers then
  stay near their loads, and the legalizer moves the few that land on a macro
  (26 um at most, r22 25 um). Each bank's own spread falls from 47 to 11 ps in
  lane 0's working array and from 45 to 19 ps in lane 1's.
* A register on a branch net moves to the nearest leaf buffer of that net
  (three in r22's placement, 3.5 to 5.2 um).
* Each bank gate is tapped from the net of its own tree that centres the
  bank's arrivals on those of the free registers, and the lane-1 gate after
  them, by the same procedure that r19 wrote for the lane-1 gate. Delay
  buffers left with no load are removed. No buffer is added.
* The SRAM leads are read on each round's own register means, and each SRAM
  still more than 10 ps off its lead after the rounds is tried alone on its
  next two timed options.
* A tap refuses a net that leaves the gate's clock pin, or any other sink on
  that net, above 60 ps at SS. After the SRAM buffers are hung and legalized,
  a gate whose clock pin is over that limit is tapped again, and then an SRAM
  buffer on a net still over it is moved to a timed option that keeps both
  the slew and its lead within budget (r29c).

The taps of r29b, from ``cts.log``:

.. code-block:: text

   u_lane0/u_event_builder.u_fifo_gate.u_cell on u_lane0/delaynet_5_clk, offset -1.9 ps (was 18.6)
   u_lane0/u_lane_ingress.u_table_gate.u_cell on u_lane0/delaynet_4_clk, offset 5.6 ps (was 13.8)
   u_lane1/u_insert_engine.u_clock_gate.u_cell on lane1_clk_regs, offset -7.7 ps (was 30.0)
   u_lane1/u_lane_ingress.u_table_gate.u_cell on clknet_1_0__leaf_lane1_clk, offset 4.1 ps (was -12.0)
   u_lane1_clock_gate.u_cell on delaynet_11_clk, offset 8.3 ps (was 36.6)
   3 registers moved to leaf buffers, 2 buffers without a load removed

Results
-------

Trial r29a had the same tree and taps, with the SRAM buffers chosen by the
rounds alone. Four lane-1 buffers ended on ``clknet_0_lane1_clk_regs`` and
their leads fell to 79 to 85 ps, so r29b added the settling pass. Clock
report at SS on the tree stage's database:

.. code-block:: text

   figure (ps)                          budget    r22     r29a    r29b
   register skew, lane 1                  60      81.9    50.8    48.3
   register skew, PD_AON                  60      95.5    44.6    46.0
   register skew, lane 1 against PD_AON   60     100.6    56.1    54.1
   mean arrival, lane 1 less PD_AON               -4.7    +7.9    +6.9
   clk mean insertion delay                      506.5   505.2   504.9
   SRAM leads                          85 to 115  87.4-123.4  79.4-126.0  88.9-111.1
   SRAM lead spread                       30      36.0    46.6    22.2
   worst sink clock slew                  85     114.9    73.8    75.0
   worst tree clock slew                 320     223.9   224.2   224.2
   clock buffers                                  1511    1505    1505

r29b meets every figure of the budget at SS. The worst sink pin is now the
lane-1 table gate's clock input on its new tap, 65 um from the driver. TT and
FF on the same database, against r22's hold-repaired figures (r22's tree stage
was reported at SS only):

.. code-block:: text

   figure (ps)                          TT budget  r22     r29b    FF budget  r22     r29b
   register skew, lane 1                   50      67.8    36.0       40      59.3    32.3
   register skew, PD_AON                   50      73.3    36.4       40      66.4    32.3
   register skew, lane 1 against PD_AON    50      77.2    38.4       40      68.6    34.7
   mean arrival, lane 1 less PD_AON                -4.3    +3.7               -3.6    +3.0
   SRAM lead spread                        30      24.4    18.1       30      18.2    15.5
   SRAMs outside the lead window            0       2       0          0       2       0
   worst sink clock slew                   60     111.7    64.4       60     113.3    60.1

The skews and leads meet the budget at every corner. The sink slew is over at
TT (64.4 ps) and FF (60.1 ps), both on ``u_lane1/u_lane_ingress.u_table_gate.u_cell/CLK``.

Slew guard (r29c)
-----------------

The stage times at SS only, where the sink budget is 85 ps, while TT and FF
allow 60 ps. The slews of every clock sink of r29b were read at each corner on
the tree stage's database. The lane-1 table gate's pin had the highest ratio,
0.86 at TT and 0.80 at FF against SS, and no other sink read more than 55.0 ps
at SS. r22's stray register at the end of a 97 um branch net read 114.5,
111.7 and 113.3 ps, so there the ratio is 0.98 to 0.99. The ratio rises with
the wire's share of the slew, and 60 / 0.86 = 70 ps at SS would have let such
a pin through. The guard therefore holds the SS slew to the lowest budget of
any corner, 60 ps, which leaves TT and FF within their limit whatever the
ratio up to 1.

The guard works at the taps. In the first pass it refused four nets, three
for lane 0's table gate (``clk_regs``, ``clknet_0_clk_regs`` and
``delaynet_9_clk`` at 63.1 to 72.5 ps, 111 to 114 um away) and one for lane
0's event FIFO gate (``clknet_1_1_0_clk_regs``, 92.0 ps at 134 um), and the
taps came out as in r29b. The lane-1 table gate took
``clknet_1_0__leaf_lane1_clk`` again at 44.8 ps. Its slew reaches 75.0 ps
only once the SRAM buffers of ``u_lane1/u_level_store.u_level_sram_0`` and
``u_queue_sram`` hang 80 and 117 um of wire on that net.

The check after the SRAM buffers took three runs of the cts stage, all on
r22's placed database with two threads.

.. code-block:: text

   run     where the check ran             what it did                                      time
   first   before the last legalization    read no net over the limit, tree as r29b         2,091 s
   second  after it, by net                moved lane 1's FIFO and table gates to            stopped
                                           lane1_clk_regs, offsets -42.7 and -42.6 ps
   r29c    after it, by gate pin,          no net within 60 ps and 15 ps of offset,          see below
           15 ps offset limit              no SRAM option within 60 ps and the lead window

The second run's check fired on the FIFO gate, whose own pin read 55.0 ps,
because the table gate shared its net. Both gates then took the nearest net
within the slew limit at any offset, and lane 1's banks would have arrived
over 40 ps early, so it was stopped. In r29c only a gate whose own pin is over
the limit is tapped again, and it leaves its net only for one within 15 ps of
its target. From ``cts.log``:

.. code-block:: text

   u_table_gate on clknet_0_lane1_clk_regs, 55.0 um, timed 364.4, target 347.7, offset 14.5 ps, slew 67.6 ps, refused
   u_table_gate on lane1_clk_regs, 53.9 um, timed 317.9, target 347.7, offset -42.8 ps, slew 37.4 ps
   u_table_gate on clknet_0_lane1_clk, 65.7 um, timed 298.1, target 347.7, offset -53.9 ps, slew 45.3 ps
   u_table_gate on delaynet_0_clk, 54.4 um, timed 289.5, target 347.7, offset -75.1 ps, slew 30.3 ps
   u_table_gate on clknet_1_1_0_lane1_clk_regs, 80.8 um, timed 413.7, target 347.7, offset 56.6 ps, slew 54.5 ps
   u_table_gate clock input on clknet_1_0__leaf_lane1_clk, offset 3.3 ps, slew 75.0 ps
   u_level_sram_0 on clknet_0_lane1_clk as BUFx8_ASAP7_75t_L, lead 150.7 ps, slew 73.4 ps (was 75.0)

No net lies within both limits. The gate's net as built,
``clknet_1_1__leaf_lane1_clk`` (21.5 ps, offset -12.0 ps at the first tap),
was the one net of its buffer and was removed with that buffer once the
first tap left it without a load. Moving ``u_level_sram_0``'s buffer off the
net leaves the gate at 72.9 ps. Moving ``u_queue_sram``'s leaves it at
56.7 ps, but that SRAM's other timed nets give leads of 67.6 to 190.2 ps
against the 85 to 115 ps window.

So r29c's tree, taps and SRAM buffers are r29b's, and its SRAM report is the
same line for line. The cts stage took 2,460 s on two threads. The clock
report ran at each corner on its tree stage's database, against r22's
hold-repaired figures, since the repairs were not run on r29c:

.. code-block:: text

   figure (ps)                           corner  budget   r22 held   r29b    r29c
   register skew, lane 1                   SS      60       82.0     48.3    48.3
                                           TT      50       67.8     36.0    36.0
                                           FF      40       59.3     32.3    32.3
   register skew, PD_AON                   SS      60       94.5     46.0    46.0
                                           TT      50       73.3     36.4    36.4
                                           FF      40       66.4     32.3    32.3
   register skew, lane 1 against PD_AON    SS      60      100.5     54.1    54.1
                                           TT      50       77.2     38.4    38.4
                                           FF      40       68.6     34.7    34.7
   SRAM lead spread                        SS      30       35.7     22.2    22.2
                                           TT      30       24.4     18.1    18.1
                                           FF      30       18.2     15.5    15.5
   worst sink clock slew                   SS      85      114.5     75.0    75.0
                                           TT      60      111.7     64.4    64.4
                                           FF      60      113.3     60.1    60.1
   clock buffers                                            1511     1505    1505

r22's hold repair added 2,566 cells and left WNS at +0.2 ps and the worst hold
at +17.2 ps at SS and +9.5 ps at FF. Nothing of that was measured here.

Open and not run
----------------

* The lane-1 table gate's clock pin still reads 75.0 ps at SS, 64.4 ps at TT
  and 60.1 ps at FF, over the 60 ps limit at TT and FF. The next step is to
  keep the buffers that a tap leaves without a load until the check after the
  SRAM buffers, so that the gate can return to ``clknet_1_1__leaf_lane1_clk``,
  or to give the queue SRAM a tree net of its own nearer its pin.
* The setup repair after the tree, hold repair and the clock report on a
  hold-repaired database were not run on r29b or r29c, as the three cts runs
  took the time. r22's hold-repaired figures are the comparison, and in r22
  those repairs moved the clock figures by at most 1 ps. Cells added by the
  repairs, WNS after hold repair and worst hold at SS and FF are not known
  for this tree.
* Lane 1 arrives about 7 ps after ``PD_AON`` on average at SS. None of the four
  trunk nets timed for the lane-1 gate came nearer its 167 ps target, since
  the root buffer's own output arrives at 172 ps. A larger lane-1 gate (it
  takes 45 ps into a 100 um net as ``ICGx4``) was not tried.
* The builder still pads the trees with 15 delay buffers of its own, so the
  insertion delay stays at about 505 ps at SS.
* The taps, the slew guard and the SRAM buffers work on the placement
  estimate. Their routed delays and slews are not checked here.
