Fifth full pass
===============

The fifth pass is ``make signoff SIGNOFF_ARGS=--record`` at commit 36ba30f from an empty build folder on a new build
machine, so every stage ran again from synthesis. Its flow is the fourth pass's, with one change in the repair
stage: the check of each routing round's new wires runs in a session of its own (16cbb02), and the next round
routes the nets of the markers that it finds (``runs/routed_repair.rst``). The pass had to show whether those rounds
converge. It was stopped in the repair stage, so it has no GDS and no sign-off verdict.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 8 threads (routing 12)
     - Figure
   * - synthesis
     - 5 min 30 s
     -
   * - floorplan, macros, taps, grid
     - 3 min 50 s
     -
   * - placement
     - 18 min
     -
   * - tree
     - 21 min 30 s
     - skew trim ended after 4 rounds, latest sink 499.6 ps
   * - global routing with its repair
     - 38 min
     - setup +25.0 ps and hold +10.0 ps, the repair margins
   * - detailed routing
     - 2 h 31 min
     - 0 violations after 7 passes (21,446, 3,230, 2,409, 70, 4, 4, 0), 674,621 vias, peak 32.4 GB
   * - extraction of the router's database
     - 1 min
     - setup -38.5 ps, hold -12.0 ps, 3 slew violations, as in the fourth pass
   * - repair on the extracted parasitics
     - 5 min
     - 118 cells added (105 hold, 12 slew and 1 setup buffer), 5 resized, 11 threshold swaps, as in the fourth pass
   * - routing round 1 (2,670 nets, 58,567 held)
     - 50 min 24 s
     - router 0 violations after 7 passes (7,364 in the first), peak 30.2 GB, the fourth pass's sequence
   * - check step 1, a session of its own
     - 9 min 20 s
     - 177 markers between a new and a held net, 191 nets in them
   * - routing round 2 (191 nets, 61,046 held)
     - stopped
     - first router pass at 30% with 1,997 violations (2,567 at its start) after 15 minutes, peak 22.2 GB

Extraction of the router's database read the fourth pass's worst slacks and slew count, and the repair stage made
the same changes. Detailed routing ended clean after 7 passes where the fourth pass's took 8, so its wiring is not
known to be the same. Detailed routing took 2 h 31 min against 72 to 78 minutes for the earlier passes of the same
size on the earlier build machine, with the same 12 threads.

The first round routed the fourth pass's 2,670 nets in the fourth pass's sequence of router passes, and the router
again reported no violation. The check in a session of its own then found 177 markers between a newly routed net
and a held one, round the same places as the 172 that the same check found on the fourth pass's repaired database
and the 170 that sign-off's routing check reported there:

.. code-block:: text

   route_changed: 177 markers in 33 checked places round 2670 routed nets, 557 more on one object or on held wires alone
   route_changed: 177 markers, 191 nets in them
   route_again: checked
   route_changed: 61046 nets held, 191 freed, 191 to route

So the fresh-session check does find what sign-off finds, and it found it before the finish. Whether the rounds that
route those nets converge is still not shown: the second round was stopped in its router's first pass. That pass
started from 2,567 violations for 191 nets, where the first round's started from 7,364 for 2,670 nets, so the nets
of the markers route far worse than the first round's nets did. The violations were not read before the stop.

What did not run
----------------

The finish, the GDS, the views, the sign-off command in both revisions, our own checks on the final design and the
ECO did not run. ``runs/signoff.csv`` was not renewed. The base's and the revision's figures in the README stay those
of the fourth pass.
