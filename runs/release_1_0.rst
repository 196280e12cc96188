Release 1.0
===========

Release 1.0 delivers both revisions of ``kalij_dir`` from the seventh pass: the base and the revised top-level
floorplan, made by ECO on the base's final routed database. Neither is signed off. The sign-off command passes for
both, in its release mode too, but core clock skew misses the specification's 80 ps at SS in both by our own check,
after three attempts on the base (``signoff/pending``, ``runs/clock_arrivals.rst``).

Stages
------

One ``make signoff SIGNOFF_ARGS=--record``, started at commit 739acbc, ran these stages. The stages up to detailed
routing were those of the sixth pass, from an empty build folder, because their inputs hash the same
(``runs/seventh_pass.rst``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Outcome
   * - repair on the routed database, three rounds
     - setup +0.3 ps, hold +3.2 ps on the third round's extraction, which changed nothing
   * - finish, GDS, scan shift (``finish``)
     - PASS; 21 chains shift
   * - base views (``views``)
     - PASS
   * - base sign-off (``signoff-command``)
     - FAIL on the sixth pass's stale ``kalij_dir:slack`` row alone; the row was removed and the command run again
       with ``--record``: SIGNOFF PASS
   * - own checks on the base (``final-slvt``, ``final-floorplan``, ``xcheck``, ``final-xcheck``)
     - PASS
   * - base skew (``final-skew``)
     - FAIL: 93.4 ps at SS, 63.3 ps at FF, against 70 ps
   * - ECO (``eco``)
     - PASS; 66 pins moved, no cell added or moved, 66 nets routed by the plain router
   * - revision checks (``eco-checks``)
     - FAIL at ``eco-skew`` (93.8 ps at SS against 80 ps); the rest, run with ``make -k``, passed: changes and
       their bad case, clock-tree comparison, budgets and their bad case
   * - revision views (``eco-views``)
     - PASS
   * - revision sign-off (``eco-signoff-command``)
     - SIGNOFF PASS, ``runs/signoff.csv`` renewed

Release runs
------------

Both configurations were then run with ``--release`` on the same databases, each with its own ``--out``: the base
at commit d45418b, and the revision with the ``runs/signoff.csv`` that its sign-off run had just renewed (committed
as 2d5b206). They ran side by side, at 8 and 4 threads, in 27 and 46 minutes:

.. code-block:: text

   signoff run signoff/kalij_dir.toml -j 8 --release --out build/release_base
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kalij_dir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/kalij_dir_eco.toml -j 4 --release -D base=... -D eco=... --out build/release_eco
   PASS  frozen       8 of 8 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kalij_dir_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release mode adds the record check, which compares each figure with ``runs/signoff.csv``.

Views
-----

``make views`` and ``make eco-views`` wrote, for each revision, the GDS, the Verilog netlist, the LEF abstract (the L
outline with the notch as a blockage, 20 blockages cut to the L), Liberty models at SS and FF (one session a corner),
the SPEF and the SDC of both modes. They are build products under ``build/flow/views`` and ``build/flow/eco/views``
and are not committed. ``doc/integration.rst`` describes them.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Revision
   * - scan shift, 21 chains
     - PASS
     - the base's netlist; ``frozen`` finds no logic change
   * - SLVT share
     - PASS, 12.6%
     - no cell changed
   * - floorplan and utilization
     - PASS, 53.4%
     - no cell moved
   * - four-state simulation, RTL and final netlist
     - PASS
     - the base's netlist
   * - core skew
     - FAIL, 93.4 ps at SS (limit 70 ps)
     - FAIL, 93.8 ps at SS (limit 80 ps)
   * - cells added or moved, clock tree frozen
     -
     - PASS, 0 of 59,948; no clock cell changed
   * - revised budgets
     -
     - PASS, 556 ps; the command cannot bind them (``tool:`` row)

What stays open
---------------

- Core skew, on both revisions (``clock_skew``). A fourth attempt, a trim on the router database's extraction, read
  64.0 ps at SS in a trial after this release and is now in the repair stage (``runs/clock_skew_fourth_attempt.rst``).
- The revision's 556 ps budgets are held by our own check, because the command binds the locked budgets first
  (``kalij_dir_eco:sdc``). A trial with a 500 ps SDC on the routed revision passed the command's ``sdc`` and
  ``slack`` checks again in this release's session.
- Setup passes by 0.31 ps on the base and 0.04 ps on the revision.
