r44: a fourth ECO round with slew repaired at both corners
==========================================================

r43s left setup at SS 16.8 ps short at 17 endpoints and slew over the limit at
2 pins at SS and 23 at FF. Two causes were found in r43's database by a probe of
the ECO's extraction. The net of ``wire13477`` (27 loads), which the SS pass had
changed and estimated under its 288 ps margin, routed to 327.4 ps at SS. And 18
of the FF pins lie on the scan enable's net of ``load_slew8927`` (72 loads, up
to 334.2 ps at FF, under the limit at SS), which no ECO pass had changed, since
only the SS pass repaired slew.

r44 runs a fourth round (``ECO_ROUNDS`` = 4, in ``build/eco4/``) on r43's
database with two changes to ``flow/eco.tcl`` (commit 1ac4185). Both passes now
repair slew, with a margin of 15% in place of 10%. The scan-enable case is
lifted around ``repair_design``, because it skips a constant net, as the
placement stage had already found.

How it ran
----------

In the clone whose build folder is r34's, beside r43's sign-off run: ``make
ECO_ROUNDS=4 THREADS=4 ROUTE_THREADS=14 -o build/eco3/book_engine.odb -o
build/eco3/counts_route.txt -o build/eco3/eco.rpt build/eco4/repair_fast.odb``,
then the same command for ``build/eco4/eco.rpt``.

The first FF pass ran with slew repair but with the case held. Its
``repair_design`` found 6 nets, put in 2 buffers and left 18 slew pins at FF by
its own estimate, every one of them on the scan enable's net. The route was
stopped 4 minutes into pin access, the case was lifted, and the FF pass ran
again with ``-o build/eco4/repaired_fast.spef``, so the passes before it stand.
The SS pass therefore ran with the case held. At SS the scan enable's nets were
under the limit before the round.

Passes before the route
-----------------------

.. code-block:: text

   pass                    seconds  peak GB  result
   report fast before          392      3.2  hold +9.4 ps at FF, 23 slew pins
   preswap (SS)                392      4.2  no swap (WNS -16.8 ps, TNS -58.3 ps)
   apply before                  7      0.5
   slow (SS repair)            817      4.5  repair_design: 104 nets over the 15% margin,
                                             177 buffers in 103 nets; repair_timing: 15
                                             buffers, 153 resized (141 threshold-voltage
                                             swaps), 13 pin swaps, 1 clone; 1 hold buffer;
                                             by the estimate WNS +3.4 ps, TNS 0, 0 slew
                                             pins. Legalized: 194 cells added, 10 resized,
                                             138 swapped in place, 355 nets changed
   extract fast repaired       306      3.1
   fast, case held             797      4.4  6 nets, 2 buffers; 11 hold buffers; 18 slew
                                             pins left (not used)
   fast (FF repair)            675      4.4  8 nets, 4 buffers; 11 hold buffers; by the
                                             estimate hold +10.0 ps, 0 slew pins. 15 cells
                                             added, 30 nets changed

Route
-----

383 nets without wires were routed in one session (4,412 s, 37.0 GB peak); no
DRT-1231. Pin access took 7 min, then (14 threads):

.. code-block:: text

   iteration        violations  minutes
   0                     4,346     19.2
   1                       563     20.8
   2                       298      3.3
   3 to 6         22, 9, 5, 5      4.6
   7 to 22                   2     18.2
   23                        0      0.1
   wire (um), vias       1,029,145, 1,348,819 (r43: 1,028,255, 1,343,083)

Two violations stood for 16 iterations before the router cleared them.

After the route
---------------

.. code-block:: text

                                   r43 (round 3)   r44 (round 4)
   WNS by the resizer's estimate   -16.0           +3.4
   WNS after the route (ps)        -16.8           -18.1
   TNS after the route (ns)        -0.44           -1.06
   after the swaps (ps, ns)        -16.8, -0.06    -3.0, -0.016 (2 swaps)
   slew pins at SS after the route 2               64
   slew pins at FF after the route 23              72
   worst hold at FF (ps)           +9.4            +10.0

The estimate missed by 21.5 ps this time. The worst routed path runs again
through ``u_lane0/_50558_``'s net, now split by the new ``wire13595``
(BUFx16f RVT, 25 loads, 53.2 fF), whose far load ``u_lane0/load_slew4572``
takes 159.8 ps. The two swaps after the route took WNS to -3.0 ps, and the
worst path is then the input port ``egress_tready`` to ``egress_tuser[7]_reg``.

Every slew pin over the limit lies on one of two nets that the FF pass
buffered (a probe of the ECO's extraction, 64 pins at SS and 69 of the 72 at
FF). Both are scan-enable nets that reach from the always-on domain into
lane 1.

.. code-block:: text

   buffer     cell              place (um)      loads   load span (um)           worst SS slew
   wire13774  BUFx16f_ASAP7_75t_R  124.3, 112.6   72      x 123.4-151.1, y 133.9-154.4   371.7 ps
   wire13775  BUFx16f_ASAP7_75t_R   29.6, 112.6   61      x 3.8-28.2, y 122.3-131.5      361.3 ps

Each buffer has one always-on load, a buffer in the always-on strip beside
lane 1 (``load_slew8926`` at the east edge, ``wire8850`` at the west), so the
flow's domain rule keeps it always-on. Legalization then moved it out of
``PD_LANE1`` to the region's edge (y = 113.27 um), next to its driver. The
repair had placed it inside the region, and the FF pass's log reports 2 new
cells moved across the region edge. The estimate had been made before that
move. A
BUFx16f at the edge now drives the whole net where a BUFx24 did before. This
is the cause of the electrical result below. A repair of such a net needs a
separate buffer for the always-on loads, so that the lane-1 branch can be
buffered inside the region. The flow does not do this yet.

The two nets are not alone. A count on r44's database (odb only, a probe)
found 47 nets with at least 8 lane-1 loads and at least one always-on load.
44 of them are in the scan enable's tree, such as ``net8869`` (29 lane-1 and
30 always-on loads) and ``net8935`` (58 and 1), and 3 are the register copies
``lane_reg_index_copy_0[0]`` to ``[2]``. The scan enable's tree is built by the placement stage's ``repair_design``, which
knows no domains. Buffering the scan enable per domain there would leave the
ECO nothing of this kind to repair.

A probe on the ECO's extraction swapped both buffers to SLVT in place, which
keeps their wires. The worst SS slew fell only from 371.7 to 355.3 ps, and 53
pins at SS and 67 at FF stayed over, so the nets are limited by their wires and
not by the drive. The swap is not in the flow.

Final stage and sign-off (r44s)
-------------------------------

``make ECO_ROUNDS=4`` with ``-o`` on the third round's files and on the fourth
round's ``repaired_fast.spef``, database and ``eco.rpt`` wrote the final
database (46 s). ``signoff run signoff/book_engine.toml --record`` then ran from
the repository's root on it (4,170 s), beside the clock report, the bump-source
check, the project's scripts, the views and their readbacks, each with the
Makefile's command.

It ended SIGNOFF OPEN: 26 checks pass, and slack and electrical are open.

.. code-block:: text

   figure                           r43s                 r44s
   setup at SS, func (ps)           -16.8                -3.0
   endpoints that miss              17, -58.3 ps         9, -15.9 ps
   setup at TT, FF (ps)             +110.4, +161.2       +106.7, +157.1
   hold at SS, TT, FF (ps)          +28.6, +17.0, +9.4   +29.1, +17.4, +10.0
   slew pins at SS, TT, FF          2, 2, 23             64, 64, 72
   capacitance pins over            0                    0
   power (mW, workload, TT)         47.96                47.97
   IR drop VDD, VDD_L1, VSS         1.56, 0.43, 1.13%    1.56, 0.43, 1.13%
   DRC markers in 18 stock rules    86,039               86,318 (0 judged)
   wire (um)                        1,028,255            1,029,146

Sign-off's setup and slew figures equal the ECO's own extraction. The worst
setup path is ``egress_tready`` to ``egress_tuser[7]_reg``. The worst slew pin
is ``load_slew8926/A`` (371.7 ps at SS, 385.0 ps at FF) on the net of
``wire13774``.

The project's scripts on the final database:

.. code-block:: text

   clock report      PD_AON skew 71.7 / 61.5 / 56.8 ps at SS / TT / FF against
                     60 / 50 / 40 (over), across the boundary 71.2 / 58.4 / 51.3;
                     lane 1 51.2 / 39.3 / 33.4 met; SRAM lead spread 11.1 ps met
   cell report       105,535 placed cells (+1.5%), SLVT 6.4%: pass
   reset check       pass
   isolation sim     50,648 lane-1 cells unknown, 241 clamps, 0 faults: pass
   power sequence    pass
   scan shift        8 chains, 10,987 flops: pass
   bump sources      equal to signoff/power_sources.toml
   views             SS, TT and FF each in a session of its own, IR report and
                     four readbacks: every step exited 0; IR report VDD 1.87%,
                     VDD_L1 0.89%, VSS 1.94% at 1.25 times the workload

r44 takes setup at SS from -16.8 to -3.0 ps and clears the slew pins on the
net of ``wire13477``. The scan-enable repair, however, raises the slew pins from
2 to 64 at SS and TT and from 23 to 72 at FF. The build folder's final database
and views are r44's.

What was not run
----------------

* The SS pass ran before the scan-enable case was lifted, so a clean run of
  this ``flow/eco.tcl`` would repair the SS scan-enable nets as well.
* ``make`` with its default ``ECO_ROUNDS`` = 2 would not repeat r44's database,
  which comes from two rounds on the kit's wire RC and two on the extraction's.
* TT is timed only by sign-off.
