r32: the ECO stage on r22b's routed database
============================================

The ECO stage ran for the first time on a route without violations, r31's
detailed route of r22b, with ``make final THREADS=8 ROUTE_THREADS=14`` from
commit d535766. Its two repair passes finished, and its detailed route of the
changed nets was stopped in its first iteration, so the stage wrote no final
database.

Extracted figures before the ECO
--------------------------------

.. code-block:: text

   eco: before at slow: wns -112.5 tns -89725.9 hold 13.3 slew 905 capacitance 2
   eco: before at fast: wns 154.4 tns 0.0 hold -15.2 slew 219 capacitance 3

Setup at SS reads 92 ps worse than with r28's global-route parasitics (-20.5
ps), with 2,222 failing endpoints. The worst path runs from
``u_lane1/u_lane_ingress.decode_upper_copy[1]_reg`` through 33 cells, many of
them the global route stage's slew buffers, into ``decide_register[29]``, and
its capture register is clocked 46.8 ps before its launch register. The
routed tree's skew at SS is 97.9 ps in lane 1, 98.3 ps in ``PD_AON`` and
115.6 ps across the boundary (the clock report on the same route, r33), so
about half of the setup miss is the tree's skew.

Repair passes
-------------

.. code-block:: text

   pass                                  SS               FF
   slew and capacitance repair           220 buffers in 201 nets, 69 resized
   setup repair (resizer's figure)       -112.5 to -25.3 ps, 258 endpoints left
   setup repair moves                    936 resized (826 Vt swaps), 30 clones,
                                         116 pin swaps, 5 buffers
   hold repair                           none needed      446 buffers, 502 endpoints
   cells added / resized                 255 / 959        446 / 0
   legalized, largest move               512 cells, 26.6 um
   nets changed / wires destroyed        2,873 / 2,618    882 / 401
   nets the incremental route ripped     25               0
   pass time (s), peak memory (GB)       1,132, 4.0       531, 3.7

The resizer's end figure times the changed nets without wire (``EST-0027``),
so it is optimistic for setup.

The FF pass first stopped on its routed-net check: ``signal net
u_lane0/_04925_ has no wires in build/eco/repair_slow.odb``. The SS pass had
left 2,898 nets without wires, 25 more than the 2,873 it had changed. Those
25 have the same pins, masters and locations as in the routed database and
still have guides, so ``global_route -end_incremental`` dropped their wires
when it rerouted them. The stage now adds such nets to the pass's list. The
SS pass was not run again for this. The 25 names were appended to its list
by the same rule, and the FF pass ran with the new script.

Detailed route of the changed nets
----------------------------------

``detailed_route`` on the 3,745 nets without wires, on 14 threads, took 8.4
minutes of pin access and then grew without bound in its first iteration:

.. code-block:: text

   Completing 20% with 0 violations.        elapsed time = 00:05:54, memory = 34266.90 (MB)
   Completing 30% with 1783225 violations.  elapsed time = 00:08:16, memory = 39447.29 (MB)
   Completing 60% with 2898349 violations.  elapsed time = 00:19:14, memory = 42050.99 (MB)
   Completing 80% with 3919878 violations.  elapsed time = 00:26:35, memory = 42575.52 (MB)

It was stopped with 3 GB of the machine's 47 GB left. In r31 the same
iteration held 18.7 GB at 20% and ended with 45,967 violations, so the router
appears to have routed the whole design again over its own existing wires.
The violation types were not read, since the iteration never ended. Every net
still had the guides of the first global route, kept in the routed database,
and the incremental route had given the changed nets new ones.

A trial in a scratch session read ``repair_fast.odb``, cleared the guides of
the 103,237 nets that still had wires, and started the same route on 6
threads beside the sign-off run of r33. Its first iteration held 15.4 GB at
10% with no violation, against 18.7 GB there in r31 and 19.1 GB in this run,
and a memory guard stopped it when the machine had 8 GB left, before it showed
whether the untouched nets stay as they are. It is not in the flow.

Not run
-------

The ECO's detailed route, its figures after the ECO and its summary. The
final database, GDS and the whole sign-off run of this record were made from
r31's routed database without the ECO (r33).
