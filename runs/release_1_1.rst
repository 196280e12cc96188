Release 1.1
===========

Release 1.1 delivers both revisions of ``kalij_dir`` from the eighth pass (``runs/eighth_pass.rst``): the base and the
revised top-level floorplan, made by ECO on the base's final routed database. Both are signed off. The sign-off
command gives SIGNOFF PASS for both, in its release mode too, and every one of our own checks passes on both, core
skew included.

Stages
------

One ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder at commit e4dca5e built everything. The commits
after it up to bdd432e change no input of any flow stage: the content stamps of all seven base stages and of the ECO
stage hash the same at bdd432e, so ``make signoff`` at the release commit reuses every database. Times are wall-clock
on the 15-core build machine, at 8 threads and 14 for routing. Peak memory is the tool's own figure where its log
gives one.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Outcome
   * - synthesis
     - 2 min
     - 0.6 GB
     - 54,179 cells; no source location in the netlist
   * - floorplan, macros, taps, power grid
     - 1 min
     - 2.9 GB
     -
   * - placement, scan stitch
     - 7 min
     - 1.6 GB
     -
   * - clock tree, scan reorder, post-tree repair
     - 7 min
     - 2.5 GB
     -
   * - global routing
     - 13 min
     - 3.5 GB
     - no overflow
   * - detailed routing
     - 46 min
     - 32.8 GB
     - clean after 7 iterations
   * - repair stage: skew trim and three rounds
     - 2 h 55 min
     - 33.0 GB (router)
     - 87 cells added (6 trim buffers), 7 threshold swaps; each routing clean
   * - fill, finish, GDS, scan shift
     - 6 min
     - 4.2 GB
     - setup +4.8 ps at SS, hold +3.0 ps at FF; 21 chains shift
   * - base views, own checks and sign-off, side by side
     - 23 min
     -
     - SIGNOFF PASS; every own check passes
   * - ECO stage
     - 38 min (after 23 min waiting for the lock)
     - 32.6 GB (router)
     - 66 pins moved, no cell changed; its own repair found nothing negative
   * - revision's checks and views, then its sign-off
     - 22 min
     -
     - SIGNOFF PASS; every own check passes
   * - release run of the base
     - 25 min (8 threads)
     -
     - SIGNOFF PASS, record 17 of 17
   * - release run of the revision, beside it
     - 44 min (4 threads)
     -
     - SIGNOFF PASS, record 17 of 17

Release runs
------------

Both configurations ran with ``--release`` at commit bdd432e on the eighth pass's databases, side by side, each with
its own ``--out``. The bench, coverage and mutant checks ran with the testbench of that commit, and every figure
matched ``runs/signoff.csv``, which the pass's ``--record`` runs had renewed:

.. code-block:: text

   signoff run signoff/kalij_dir.toml -j 8 --release --out build/release_base
   PASS  slack        36 of 36 items passed, 181 s
   PASS  clocks       16 of 16 items passed, 983 s
   PASS  drc          3 of 3 items passed, 1444 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=8931.9 power_mw=69.752 period_ns=1.111 setup_slack_ns=0.004812 hold_slack_ns=0.003036
   SIGNOFF PASS kalij_dir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/kalij_dir_eco.toml -j 4 --release -D base=build/flow/results/asap7/kalij_dir/base \
       -D eco=build/flow/results/asap7/kalij_dir/eco --out build/release_eco
   PASS  frozen       8 of 8 items passed, 163 s
   PASS  slack        36 of 36 items passed, 649 s
   PASS  drc          3 of 3 items passed, 2560 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=8931.9 power_mw=69.757 period_ns=1.111 setup_slack_ns=0.004721 hold_slack_ns=0.002759
   SIGNOFF PASS kalij_dir_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The deck ran on the same 160 of the die's 800 windows as in the pass. In both runs the ``rtl`` check notes that it
compared with ``scan_en`` at 0 and that 1,757 of its 30,934 compare points (the banks' ``stored_partner`` registers)
rest on 20,000 random cycles rather than a proof.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Revision
   * - core skew (``final-skew``, ``eco-skew``)
     - PASS, 64.0 ps at SS, 48.4 ps at FF (budget 70 ps)
     - PASS, 64.6 ps at SS, 48.4 ps at FF (limit 80 ps)
   * - scan shift, 21 chains
     - PASS, no wrong bit in 525 shift cycles
     - the base's netlist; ``frozen`` finds no logic change
   * - SLVT share (``final-slvt``)
     - PASS, 12.6% of 59,887 cells
     - no cell changed
   * - floorplan and utilization (``final-floorplan``)
     - PASS, 53.4% over the L core
     - no cell moved
   * - four-state simulation, RTL and final netlist
     - PASS
     - the base's netlist
   * - cells added or moved (``eco-changes``)
     -
     - PASS, 0 of 59,887; its bad case fails
   * - clock tree against the base (``eco-clock-tree``)
     -
     - PASS, none of 2,476 clock cells changed; arrivals within 1.3 ps
   * - revised budgets (``eco-budgets``)
     -
     - PASS, 144 port delays at 556 ps; its bad case fails

Skew by round
-------------

``scripts/clock_skew.tcl`` on each extraction of the base's repair stage, before that round's repair:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Skew SS / FF
     - Setup SS / hold FF
     - Cells added
     - Swaps
     - Nets routed
   * - router's database (release 1.0's tree)
     - 92.4 / 62.8 ps
     - not read
     - 6 trim buffers
     - 0
     - 12
   * - round 1
     - 63.1 / 48.8 ps
     - -13.9 / -9.1 ps
     - 76
     - 7
     - 145
   * - round 2
     - 64.2 / 48.4 ps
     - +5.1 / +2.8 ps
     - 4
     - 0
     - 9
   * - round 3
     - 64.1 / 48.4 ps
     - +4.8 / +2.8 ps
     - 1
     - 0
     - 2
   * - final database
     - 64.0 / 48.4 ps
     - +4.8 / +3.0 ps
     -
     -
     -
   * - revision's final database
     - 64.6 / 48.4 ps
     - +4.7 / +2.8 ps
     - 0
     - 0
     - 66 port nets

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - core skew at SS / FF, base
     - 93.4 / 63.3 ps (miss)
     - 64.0 / 48.4 ps
   * - core skew at SS / FF, revision
     - 93.8 / 63.4 ps (miss)
     - 64.6 / 48.4 ps
   * - setup at SS / hold at FF, base (sign-off)
     - +0.31 / +3.23 ps
     - +4.81 / +3.04 ps
   * - setup at SS / hold at FF, revision (sign-off)
     - +0.04 / +3.15 ps
     - +4.72 / +2.76 ps
   * - routed standard cells
     - 59,948
     - 59,887
   * - signed off
     - neither revision
     - both

Views
-----

``make views`` and ``make eco-views`` wrote, for each revision, the GDS, the Verilog netlist, the LEF abstract (the L
outline with the notch as a blockage), Liberty models at SS and FF, the SPEF and the SDC of both modes, under
``build/flow/views`` and ``build/flow/eco/views``. They are build products and are not committed. Each Liberty model is
written in an OpenROAD session that reads only its own corner's libraries, from the functional SDC without its
driving cell. Read back here, the clock-to-output of ``rsp_valid`` at the smallest load and slew is 651 ps in the SS
model and 370 ps in the FF model, so the fast view does not carry the slow corner's delays. ``doc/integration.rst``
lists what changes for the chip team from release 1.0.

What stays open
---------------

- The revision's 556 ps budgets are held by ``eco-budgets``, because the command binds the locked budgets first
  (``kalij_dir_eco:sdc``, a ``tool:`` row). In this release's session the 500 ps SDC was given to the routed
  revision once more (``--only sdc`` with ``-D func_sdc=tests/cases/eco/request_budget_500.sdc``), and ``sdc``
  passed it again, 21 of 21.
- The weaknesses that the README lists stand: the TSB counter mutant is caught at one point of the short-pulse
  sweep only, and the repair's plain routings take 32 to 40 minutes each whatever the number of nets.
