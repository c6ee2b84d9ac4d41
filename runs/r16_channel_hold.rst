r16: every channel held to half its sites in global placement, stopped after placement
=======================================================================================

The flow of r15's commit with one setting changed, in a separate work tree and
build folder: ``channel_max_density`` = ``{0 A 50 1 A 50 0 B 50 1 B 50}`` in
``flow/settings.tcl`` instead of ``{1 B 50}``, ``make cts THREADS=8``. The RTL is
r13's. Synthesis and the power grid gave databases equal to r15's.

Cause
-----

r15's detailed route left its violations where cells are densest. Standard-cell
area over the channels' area, taps and fill left out, read from r15's databases:

.. code-block:: text

   database          lane 0 A   lane 0 B   lane 1 A   lane 1 B (held to 50%)
   global place        0.763      0.751      0.743      0.668
   place               0.889      0.873      0.860      0.767
   hold repair         0.908      0.892      0.877      0.781

The bands north and south of the macro rows held 0.6 to 0.9 and the halos and
side strips 0.1 to 0.3. r16 held all four channels as r15 held lane 1's
channel B.

Result
------

.. code-block:: text

   channel area share after global placement
                     lane 0 A   lane 0 B   lane 1 A   lane 1 B
   r16                 0.534      0.527      0.458      0.604

   after placement (repair and detailed placement)   r15          r16
   WNS at SS, func (ps)                               -63.3        -219.9
   TNS at SS (ns)                                      -2.2         -17.5
   placed cells                                        99,281       99,858
   estimated route: wire length (um)                   1,287,438    1,957,908
   estimated route: overflow                           0            66,134
   estimated route: use (M2 / M3 / M4)                 42/60/33%    50/75/53%
   place stage (s)                                     2,651        4,469

The channels emptied, but their logic moved into the bands above and below the
macro rows (0.7 to 0.9 there after global placement), away from the array
flops that it feeds: the estimated wire grew by half and overflowed. The worst
paths moved to lane 0's ingress sequence table, whose logic the bands had held.
The run was stopped during setup repair after the tree; it was not routed.

Conclusion
----------

The array's logic belongs next to its flops, so holding the channels costs
more than it gains. The channels are too narrow for it: the floorplan report
gives them 83% of the width that the target utilization asks for, since the
outline could not hold more with 3.24 um halos on the macros' pin sides, which
keep about 1,360 um2 of each stripe empty. The next run keeps only lane 1's
channel B held, as r15 did, and narrows the pin-side halo to 1.08 um.
