r36: the ECO's repairs on extracted parasitics, with estimates for the changed nets
===================================================================================

r35's ECO repaired setup at SS to -25.3 ps by the resizer's own figure, and the
extraction after its route read -135.7 ps. The resizer had timed every net that
it changed without wire (``EST-0027``): with no parasitics source named, a net
that a repair creates or touches has no parasitics at all, so its delay is the
driver's into pin load alone. r36 gives the changed nets estimates, swaps
threshold voltages where no wire changes, and reads the port budgets against
the extracted clock. Its trials ran on r31's routed database (r22b, the tree
before r29), each pass by hand in a scratch build folder with ``THREADS=8``,
beside r34's detailed route.

Changes in ``flow/eco.tcl``
---------------------------

* **Port budgets.** Each pass reads its constraints after the extraction and
  the parasitics again after them, as the sign-off run does. The SDC measures
  the mean clock arrival at the registers when it is read; read before the
  parasitics, the port paths were timed against another register's clock.
  r35's sign-off found hold at FF of -1.3 ps in ``func`` on
  ``ingress1_tdata[81]`` and -5.3 ps in the scan modes on ``scan_in[1]``, which
  the ECO's own figures did not show. Not yet shown to be the cause by a run
  on r35's database.
* **Threshold-voltage swaps first.** A new pass, ``preswap``, reads the routed
  database at SS and runs ``repair_timing -setup -sequence vt_swap``. A swap
  keeps the cell's outline, pins and wires, so the route stands. The same pass,
  ``swap``, runs again on the ECO's route, before the figures after the ECO;
  it fails if it adds a cell or leaves a net without wires.
* **Estimates for the changed nets.** The SS and FF repair passes set the
  parasitics source to ``placement``: a net that a repair changes is timed by
  its Steiner estimate, every other net by its extraction.
* **Global route.** The global router stays out of the repairs. After the
  legalization, a full ``global_route`` gives every net guides, failing on
  overflow; the detailed route keeps the wires of the nets that have them.
  Every net without wires must then have guides, or the pass fails.
* **Route mode.** ``ECO_ROUTE`` (Makefile, default ``changed``) routes only the
  nets without wires and keeps every other net's wires; ``full`` destroys every
  signal wire and routes the whole database from its guides, as r35 did.

Trials
------

.. code-block:: text

   trial  parasitics source and global router            result
   1      detailed_routing, router not loaded             signal 11 in GlobalRouter::getPinGridPositions
                                                          (repair_design, Resizer::makeBufferedNetGroute)
   2      detailed_routing, router loaded from guides     RSZ-0074: route to 1 of 3 pins of u_lane0/net9839
   3      placement, incremental route open over repairs  repair_design done; repair_timing stopped, GRT-0703
   4      placement, router out of the repairs, full      SS pass done in 1,894 s (4.7 GB)
          global route after the legalization
   5      Vt swaps first in the SS pass, no source named  signal 11 in GlobalRouter::addDirtyNet (swapMaster)

Trial 5 was taken apart in short sessions on the same database, each with 4
threads and two passes of swaps:

.. code-block:: text

   variant  extraction  layers and reserves  source     router loaded   result
   A        no          set                  none       no              swaps run
   B        no          not set              none       no              swaps run
   C        no          set                  placement  no              swaps run
   E        yes         set                  none       yes             swaps run: 138 cells in 210
                                                                        iterations, WNS -112.5 to -100.7 ps

Why the extraction makes the router's callback fail was not found. Variant E
went into the first ``preswap`` pass on r34's route (r37a): its 1,312 swaps ran,
but the global router, loaded from the guides, rerouted the swapped cells'
nets and dropped their detailed wires, and the SS pass stopped on its routed
net check (3,497 signal nets without wires in ``swapped.odb``). The swap passes
now name the placement source, as trial 4 did, whose swaps neither crashed nor
dropped a wire; a swapped cell's nets are then timed by their estimates, and
the pass fails if any signal net is left without wires.

Trial 4's SS pass on r31's route, by the resizer's figures (extracted
parasitics on untouched nets, Steiner estimates on changed ones):

.. code-block:: text

   before (extracted)                 WNS -112.5 ps, TNS -89.4 ns, 905 slew pins, 2 capacitance pins
   repair_design                      233 buffers in 201 nets, 69 resized
   repair_timing -setup               15 buffers removed, 87 inserted, 705 resized (627 Vt swaps),
                                      70 pin swaps, 8 clones
   end of the pass, before placement  WNS -3.9 ps, TNS -6.2 ps, 2 slew, 1 capacitance
   cells added, removed, resized      328, 15, 754
   nets changed, wires destroyed      2,512, 2,184
   nets without guides                0

The same pass on r35's blind timing had ended at -25.3 ps. The estimate of a
swapped or resized cell's nets replaces their extraction too, so the end figure
is still not the routed one; only a route and extraction after it shows the
gain. The FF pass on trial 4's database found 519 endpoints under the hold
margin and inserted 77 hold buffers (r32: 446 for 502 endpoints), ending at
+10.0 ps by its figure.

Not run
-------

The new SS pass with the swaps in a pass of their own was not run on r31's
route; it ran first on r34's route (r37). The route of trial 4's database ran
only as r37's trial of the route of the changed nets, which was stopped in its
first iteration, so no figure after a route exists for these repairs.
