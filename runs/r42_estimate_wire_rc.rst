r42: the ECO's estimate against the extraction, and the wire RC it uses
=======================================================================

Both ECO rounds read setup after their route far worse than the resizer's
estimate before it: -97.2 against -25.6 ps in r38, -93.5 against +1.1 ps in
r40. The repair times each net that it changes by a placement estimate, with
the signal wire resistance and capacitance that the kit's ``setRC.tcl`` sets
(32.3 ohm and 0.173 fF per um, the platform's correlation figures). r42 reads
those figures against this design's extraction. The probes ran in scratch
sessions with 3 threads beside the sign-off run of r40; no database was
written.

This design's wire
------------------

Summed over every net of r40's SS extraction (``build/eco2/after_slow.spef``,
106,942 nets) and divided by the routed wire length of r40's route
(1,027,399 um):

.. code-block:: text

                          kit's estimate   extraction of r40
   resistance (ohm/um)    32.3             43.0 (44.19 Mohm in all, vias included)
   capacitance (fF/um)    0.173            0.198 (203.4 pF in all)

The net of ``u_lane0/_50558_`` on r40's worst path, for one: 150.1 um of wire
(M2 21.0, M3 38.2, M4 43.8, M5 10.4, M6 34.9, M7 1.8 um), 8,457 ohm in its
segments and 32.2 fF, 56 ohm per um.

Every net estimated
-------------------

r40's final database at SS in the flow's constraints, every signal net timed
by its placement estimate, against its extraction:

.. code-block:: text

   signal wire RC (ohm/um, fF/um)   WNS at SS (ps)   TNS (ns)   worst hold (ps)
   32.3, 0.173 (kit)                -18.4            -0.2       +28.4
   43.0, 0.198 (extraction mean)    -78.5            -18.9      +28.9
   49.5, 0.228 (15% over the mean)  -216.2           -230.8     +28.9
   extraction                       -94.9            -33.7      +28.8

With the kit's figures the estimate reads 76.5 ps of setup better than the
extraction, about the gap that both rounds saw. With the extraction's mean it
reads 16.4 ps better. The setting is steep: 15% more wire RC overshoots by
121 ps, since the long, heavily loaded nets on these paths go with the square
of their length.

A third probe checked that ``set_wire_rc`` after ``read_spef``, with the
placement source named, keeps the extraction of every net that has one: WNS
read -94.9 ps before and after it.

Change
------

The ECO's repair passes now estimate the changed nets with 43.0 ohm and
0.198 fF per um (commit 08f34cb), with the 20 ps setup margin of r40 still on
top. r43 routed a third ECO round with it (-16.0 ps by its estimate, -16.8 ps
after its route). The stages
before the route (placement, the tree's repair and hold repair) still estimate
with the kit's figures; r34 read -29.8 ps after global route, and r37s -83.9 ps
on that database's route.

What was not run
----------------

* The same change in placement and the tree's repairs.
* A fit by layer or by net length: the figure is one mean over the die.
