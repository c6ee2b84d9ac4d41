r39: why PD_AON's late leaves arrive late, and the clock nets' Steiner trees at global route
===========================================================================================

r37s's routed tree misses the PD_AON skew budget at SS (70.5 ps against 60),
set by 11 lane-0 registers on ``clkbuf_leaf_298`` to ``300_clk_regs`` at 538 to
540 ps against a domain mean of 495.0 ps. r39 reads why, from r37s's final
database and its SS extraction, and judges one change at global route. No
database was written and the flow is unchanged; the probes ran in scratch
sessions with 3 and 4 threads beside the ECO of r38.

Cause
-----

The three leaves lie in the channel between lane 0's first and second SRAM
groups (x 71 to 76 um). Their driver, ``clkbuf_5_8_0_clk_regs``, stands at
x = 112.1 um, east of the second group (x 77.4 to 110.9 um), and also drives
three leaves south of the SRAMs (y 11 to 14 um). Its routed net, read from the
final DEF, runs from the driver west on M6, south over the SRAMs on M5 to the
southern leaves, west along the SRAMs' foot, and north again over the SRAMs on
M5 and M7 into the channel: about 108 um from the driver to
``clkbuf_leaf_298``, against 45 um in a straight line. The leaf's stage then
reads 77.6 ps at SS (the mean leaf stage is about 35 ps), from the slew that
this wire gives its input.

.. code-block:: text

   clock path at SS, r37s (ps)           incr   arrival
   clkbuf_3_2_0_clk_regs/Y               40.1    417.8
   clkbuf_5_8_0_clk_regs/Y (6 loads)     44.3    462.2
   clkbuf_leaf_298_clk_regs/Y (5 loads)  77.6    539.8
   u_lane0/read_select[9]_reg/CLK         0.5    540.3

The buffer's place is not the cause. A probe that moved every clock buffer the
builder had put on an SRAM group to the group edge with the shortest path
from driver to farthest load kept ``clkbuf_5_8_0`` east of the group (78.0 um
against about 101 um from the west edge), so that trial stage was stopped
before its tree was timed.

Clock nets' Steiner trade-off at global route
---------------------------------------------

The global router builds a clock net's tree by the Prim-Dijkstra trade-off
between wire length and path length (``set_routing_alpha``; 1.0 gives each
sink the shortest path from the driver). A probe read r34's hold-repair
database at SS, routed it globally with the flow's layers and reserves, once
with the default and once with ``set_routing_alpha -clock_nets 1.0``, and timed
it on global-route parasitics (register clock pins on ``clk`` only, no
repair):

.. code-block:: text

                                        default     alpha 1.0
   setup WNS at SS (ps)                 -150.0      -114.4
   setup TNS at SS (ns)                  -56.5       -60.4
   worst hold at SS (ps)                 +20.6       +16.1
   lane 1 mean, max, skew (ps)          529.6, 558.1, 49.0   528.5, 555.8, 49.8
   PD_AON mean, max, skew (ps)          524.7, 562.9, 58.6   524.0, 558.3, 54.6
   read_select[9]_reg arrival (ps)      551.3       540.4

A run at 0.8 read -168.8 ps of setup and 543.3 ps on ``read_select[9]_reg``.
At global route the latest PD_AON registers sit on other leaves
(``clknet_leaf_163`` and ``247_clk_regs``), so the global route's estimate does
not show the routed lateness of leaves 298 to 300 in full; the gain of 1.0 on
them (11 ps) and on PD_AON's skew (4 ps) is an estimate that only a detailed
route can confirm. The change is not in the flow: it needs a global and
detailed route of the whole database (about 3.5 h), which did not fit beside
r38.
