Lower placement density
=======================

r10's flow with the target density of global placement lowered from 0.70 to
0.62 (``LEVELS`` = 25, 6 threads). At 0.70 the placer packed the logic near the
macros and the region boundary to 70% and left the corners of the stripes
empty; repair then grew the packed areas by another 6% of cell area, and the
overflows of r06 to r10 all arose after repair (the estimate on r08's stitched
database before repair had 93). Both domains start placement at 56%, so 0.62
still leaves every bin room for the repair.

.. code-block:: text

                                          r10          r11
   WNS at SS, constraints/flow.sdc (ps)   -94.5        -69.2
   TNS at SS, constraints/flow.sdc (ns)   -65.7         -4.7
   placed cells                           98,465       98,742
   SLVT share of cells                     4.4%         3.8%
   global route wire length (m)            1.71         1.42
   global route overflows                 18,119          257

The global route estimate is nearly clean: 257 overflows, mostly on M6, M4 and
M2, against 5.3 million tracks, at 39.6% average use. The wire length fell by
17%, and timing improved too. The worst path is now the recovery port's
``snap_ready`` from the reset register (-69.2 ps, 12 cells); the insert loop
and lane 0's instrument table follow at -54 ps. The placed target (-62 ps) is
missed by 7 ps.

This run decided the density setting of the flow. The global route stage now
keeps a 10% layer reserve instead of the platform's 25%, since with 257
overflows at no reserve the platform's figure would overflow the busiest
channel. The clock tree and routing stages were started on this database.

Clock tree
----------

``make cts`` built the trees on this database in 213 s (1,527 buffers, LVT,
levels balanced across the seven clock gates). ``scripts/clock_report.tcl``
at each corner, placement parasitics with clock wires on M5:

.. code-block:: text

   corner  clock        registers   min    mean    max    skew  (ps)
   SS      clk          10660       576.4  659.4   751.0  174.7
   SS      clk lane 1    5081       620.9  686.6   751.0  130.1
   SS      pclk            90       206.4  210.9   217.8   11.5
   FF      clk          10660       324.1  364.6   425.0  100.9
   FF      pclk            90       121.4  125.2   131.0    9.7

   worst slew at SS: 237 ps at a buffer input, 234 ps at the lane-1 gate
   output, 65 ps at an SRAM clock pin, 32 ps at a register clock pin

The skew of 175 ps at SS comes mostly from lane 1, whose registers sit behind
the lane-1 clock gate and, for the array and the instrument table, a second
gate. The SRAM clock pins arrive between 10 ps before and 74 ps after the
registers' mean, not ahead of it, so hold on their inputs falls to the hold
repair instead of an early clock. The same tree on r10's placement started
setup repair at -296 ps, and its first round reached -153 ps in 31 minutes;
that run was stopped to give the cores to this one. Neither the repair on
this database nor routing had finished when this record was written.

Repair after the tree
---------------------

Setup repair at SS (``flow/cts_repair.tcl``, 1,426 s, 453 cells) ended at
WNS -15.8 ps and TNS -0.28 ns. Hold repair at SS and FF
(``flow/hold_repair.tcl``, 1,344 s) found 2,818 endpoints below the 10 ps
margin, the worst -128.9 ps on a scan input, and inserted 9,672 hold buffers
(11,862 cells in all, +3.1% area). Legalizing them moved cells by 1.4 um on
average and 45 um at most, and the wire length grew by 15%. Afterwards:

.. code-block:: text

   Hold repair after the clock tree
   WNS at slow (ps)                         -471.1
   TNS at slow (ps)                       -44999.5
   worst hold at slow (ps)                    12.8
   WNS at fast (ps)                          127.9
   worst hold at fast (ps)                     6.7

Every one of the worst setup paths ends on a write-data pin of lane 0's first
level SRAM (``wd_in[68]`` at -471.1 ps, then ``wd_in[56]``, ``wd_in[64]``):
the hold buffers on the SRAM inputs, which the SRAMs need because their clock
arrives with the registers, now make those paths too long at SS.

Reading the tree back to its root (``clock_tree_synthesis`` reports
``Balancing latency for clock clk: inserted 69 delay buffers``) showed why
everything arrives so late. The RTL's ICGx1 in RVT took 129 ps at SS to drive
the lane-1 tree's root over its wire, the builder made a separate tree for the
SRAMs, and it then delayed every other branch to the slowest one with chains
of BUFx12: eleven on the always-on register tree, eight on the way to the
lane-0 instrument table's gate, five behind the lane-1 gate and up to eighteen
on each SRAM branch, about 25 ps each. The SRAM branches were thus delayed
onto the registers instead of ahead of them.

The tree stage was changed after this run (see r12): the clock gates get a
stronger LVT cell on the layout, the SRAM clock pins are taken off the clock
nets while the tree is built, and each SRAM then gets its own clock buffer,
driven from the register tree at the point that clocks it 120 ps ahead of its
tree's mean register arrival at SS.

Global route
------------

``flow/global_route.tcl`` on the database after hold repair (111,000 cells)
ran FastRoute's 30 extra iterations to remove overflow in 85 minutes, then
took the non-default rule off clock nets to reduce congestion
(``GRT-0273 Disabled NDR (to reduce congestion) for net:
clknet_0_u_lane0\/u_insert_engine.gated_clk`` and others) and began a
second round. It was stopped there, at 95 minutes, since the database was
already 471 ps short at SS and the changed tree stage (r12) removes the
hold buffers that caused it. No overflow figure was written: the stage
reports congestion only when it ends.
