r41: threshold-voltage swaps of clock buffers against the PD_AON skew budget
============================================================================

r38's routed tree misses the PD_AON skew budget at every corner (72.4 ps at SS
against 60, 62.2 at TT against 50, 57.6 at FF against 40). r41 asks whether
swapping the tree's buffers to another threshold voltage, which keeps each
cell's outline, pins and wires, can meet the budget on the routed database.
The probe read r38's ECO database (``build/eco/book_engine.odb``) with the
final stage's extraction of each corner (``build/final/clock_CORNER.spef``),
one corner a session, swapped masters in the session and timed again. No
database was written and the flow is unchanged.

Selection
---------

From the SS arrivals: every clock buffer whose registers all arrive after
530.8 ps (the domain minimum, 470.8 ps, plus the 60 ps budget) goes from LVT
to SLVT, and every leaf whose registers all arrive before 475 ps goes from
LVT to RVT. That gave 6 swaps to SLVT (``clkbuf_5_8_0_clk_regs`` and the
leaves 163, 264 to 266 and 218 among them) and 51 to RVT, most of them leaves
of the lane clock gates and of the event builders' FIFO clocks. The same list
was then timed at TT and FF.

Result
------

Register clock arrivals (ps), registers only, from the probe's own walk of the
tree; the "before" rows equal the clock report's figures for r38:

.. code-block:: text

                       before                          after the 57 swaps
   corner   PD_AON min  max    skew  budget   PD_AON min  max    skew   across
   SS       470.8       543.2  72.4  60       474.9       534.1  59.2   59.4
   TT       337.1       399.3  62.2  50       340.0       393.0  53.0   53.0
   FF       262.1       319.7  57.6  40       264.6       315.8  51.2   51.2

   worst setup at SS  -96.8 ps before and after; worst hold at SS +28.6 to +27.1,
   at TT +16.9 to +15.1, at FF +8.2 to +8.8 ps

Swaps meet the budget at SS only. At FF the latest leaves (``clkbuf_leaf_298``
to ``300``, 317.8 to 319.7 ps) stand about 39 ps above the domain mean, and
without them and ``clkbuf_leaf_163`` the domain still spreads from 262.1 to
311.2 ps (49.1 ps), so a cell's threshold voltage, which moved a stage by a few
picoseconds at FF here, cannot take the domain to 40 ps. The late branch's cause is its routed wire (r39),
whose delay scales less with the corner than a cell's does. The swaps were not
put in the flow: they close no corner but SS, and the tree itself has to be
built shorter on that branch.

What was not run
----------------

* No search over the thresholds or over the buffers' sizes: a size changes the
  outline and needs placement and routing again.
* Setup and hold were read as the worst slack only, in the func mode's
  constraints of the flow, not in sign-off's modes.
