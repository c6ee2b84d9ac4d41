r43: a third ECO round with the estimate's wire RC from the extraction
=======================================================================

r43 runs a third ECO round (``ECO_ROUNDS`` = 3, in ``build/eco3/``) on r40's
final database at commit 08f34cb, whose repair passes estimate the changed
nets with this design's extracted wire RC (43.0 ohm and 0.198 fF per um, r42)
in place of the kit's. It asks whether the resizer's estimate before the route
now comes near the extraction after it.

How it ran
----------

In the clone whose build folder is r34's, beside r40's sign-off run: ``make
ECO_ROUNDS=3 -o build/eco/book_engine.odb -o build/eco/counts_route.txt -o
build/eco/eco.rpt -o build/eco2/book_engine.odb -o build/eco2/counts_route.txt
-o build/eco2/eco.rpt THREADS=4 build/eco3/repair_fast.odb`` ran the passes
before the route. A later start of the route with ``THREADS=8`` found the
stage stamp changed (it holds the thread count) and began the first pass
again; it was stopped within a minute, which emptied ``runtime.txt``. The
pass times below were copied back into that file from the first run's
output, and the route ran with ``-o build/eco3/repair_fast.odb`` and
``THREADS=4``.

Passes before the route
-----------------------

.. code-block:: text

   pass                    seconds  peak GB  result
   report fast before          342      3.2  hold +8.6 ps at FF, 31 slew pins
   preswap (SS)                618      4.2  29 swaps: WNS -94.9 to -95.1 ps, TNS -33.7 to -32.8 ns
   apply before                  7      0.5
   slow (SS repair)            902      4.5  repair_design: 8 slew pins with the margin, 10 buffers
                                             in 8 nets; repair_timing: 47 buffers, 330 resized (290
                                             threshold-voltage swaps), 54 pin swaps, 5 clones; by the
                                             resizer's estimate WNS -16.0 ps, TNS -0.15 ns, 36 slew
                                             pins. Legalized: 62 cells added, 1 removed, 22 resized,
                                             267 swapped in place, 245 nets changed
   extract fast repaired       308      3.0
   fast (FF hold repair)       563      4.4  18 hold buffers, 36 nets; hold +10.0 ps at FF by the
                                             estimate

With the extraction's wire RC the SS pass no longer reports setup met by its
own estimate: -16.0 ps, against +1.1 ps in r40's second round on the kit's
figures.

Route
-----

280 nets without wires were routed in one session (3,964 s, 36.8 GB peak);
no DRT-1231 this time. Pin access took 9 min, then (14 threads):

.. code-block:: text

   iteration        violations  minutes
   0                     2,123     24.2
   1                       140     23.6
   2                        85      2.0
   3, 4, 5            4, 3, 3      4.4
   6                         0      1.7
   wire (um), vias       1,028,255, 1,343,083 (r40: 1,027,399, 1,341,129)

Setup after the route
---------------------

The swap pass's extraction of the routed database at SS, before its swaps:

.. code-block:: text

                                   r38 (round 1)   r40 (round 2)   r43 (round 3)
   wire RC of the estimate         kit's           kit's           extraction's
   WNS by the resizer's estimate   -25.6           +1.1            -16.0
   WNS after the route (ps)        -97.2           -93.5           -16.8
   TNS after the route (ns)        -46.9           -39.8           -0.44
   slew pins at SS after the route                 14              2
   worst hold at SS (ps)                           +28.8           +28.6

The estimate and the route now agree within 0.8 ps, where both earlier rounds
read 71.6 and 94.6 ps apart. The 10 swaps after the route took TNS to
-0.06 ns at the same WNS.

ECO figures
-----------

From ``build/eco3/eco.rpt``; each corner extracted in a session of its own:

.. code-block:: text

                                   before (r40's final)   after the third round
   WNS at SS (ps)                  -94.9                  -16.8
   TNS at SS (ns)                  -33.7                  -0.06
   worst hold at SS (ps)           +28.8                  +28.6
   slew pins over at SS            14                     2
   WNS at FF (ps)                  +180.4                 +161.2
   worst hold at FF (ps)           +8.6                   +9.4
   slew pins over at FF            31                     23
   router violations               0                      0
   cells added                                            80 (62 at SS, 18 at FF)

Setup at SS still misses by 16.8 ps, and slew at FF by 23 pins, which the SS
pass's 10% margin does not reach; TT was not timed.

Final stage and sign-off (r43s)
-------------------------------

In the next session, ``make ECO_ROUNDS=3`` with ``-o`` on the three rounds'
databases, ``counts_route.txt`` and ``eco.rpt`` wrote the final database
(63 s). ``signoff run signoff/book_engine.toml --record`` then ran from the
repository's root on it (4,636 s), beside the clock report, the bump-source
check, the project's scripts, the views and their readbacks, each with the
Makefile's command (``/var/cache`` script, not committed).

It ended SIGNOFF OPEN: 26 checks pass, and slack and electrical are open.

.. code-block:: text

   figure (r43s)                    SS          TT          FF
   setup, func (ps)                 -16.8       +110.4      +161.2
   endpoints that miss              17 of 23,166, -58.3 ps in all
   hold, every mode (ps)            +28.6       +17.0       +9.4
   slew pins over 320 ps            2           2           23
   capacitance pins over            0           0           0
   power (mW, workload, TT)                     47.96
   IR drop VDD, VDD_L1, VSS         1.56%, 0.43%, 1.13% (limit 2.4%)
   DRC                              0 judged, 86,039 markers in 18 stock rules
   routing                          0 violations, 0 opens, 1,028,255 um

The worst setup path is the one that the ECO's own extraction named, from
``u_lane1/u_lane_ingress.decode_upper_copy[0]_reg`` to
``decide_register[30]_reg``, and every figure above equals the ECO's to the
last digit. The two SS and TT slew pins are ``clone13486/A`` and
``clone13411/A``, on the net of ``wire13477`` (27 loads), which this round's SS
pass changed and estimated under its 288 ps margin; it routed to 327.4 ps at
SS and 347.5 ps at FF. Of the 23 FF pins, 18 are on the scan enable's net of
``load_slew8927`` (72 loads, up to 334.2 ps), which no ECO pass had changed
and the FF pass did not repair (read by a probe of the ECO's extraction).

The project's scripts on the final database:

.. code-block:: text

   clock report      PD_AON skew 71.1 / 61.2 / 56.5 ps at SS / TT / FF against
                     60 / 50 / 40 (over), across the boundary 70.8 / 58.1 / 50.7;
                     lane 1 49.6 / 38.0 / 31.9 met; SRAM lead spread 11.4 ps met
   cell report       105,326 placed cells (+1.3%), SLVT 6.3%: pass
   reset check       pass
   isolation sim     50,534 lane-1 cells unknown, 241 clamps: pass
   power sequence    pass
   scan shift        8 chains, 10,987 flops: pass
   bump sources      equal to signoff/power_sources.toml
   views             SS, TT and FF each in a session of its own, IR report and
                     four readbacks: every step exited 0; IR report VDD 1.87%,
                     VDD_L1 0.89%, VSS 1.94% at 1.25 times the workload

What was not run
----------------

* ``make`` with its default ``ECO_ROUNDS`` = 2 runs both rounds with the
  extraction's wire RC; r43's database comes from two rounds on the kit's
  figures and a third on the extraction's, so a clean run would not repeat it.
