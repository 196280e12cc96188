Eighth pass
===========

The eighth pass is the first full pass with the routed clock balance of ``runs/clock_skew_fourth_attempt.rst``, and
it signs off both revisions. It
ran as one ``make signoff SIGNOFF_ARGS=--record`` at commit e4dca5e, started at 13:25 on a new build machine with an
empty build folder, so every stage ran. Compared with the seventh pass, the repair stage first delays the tree's
early branches on the router database's extraction, holds setup to the 4 ps margin of the specification (Repair
margins), counts the nets without wires after each of its steps, and logs each extraction's core skew. The ECO
stage now extracts the routed revision and repairs what it finds negative, with every base cell locked.

Stages
------

Times are wall-clock on the 15-core build machine, at 8 threads and 14 for routing. Peak memory is the tool's own
figure where its log gives one.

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
     - database identical to the seventh pass's (same MD5)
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
     - clean after 7 iterations (21,446, 3,230, 2,409, 70, 4, 4, 0)
   * - repair stage: skew trim and its routing
     - 39 min
     - 32.6 GB (router)
     - 6 buffers, 12 nets; router clean after 7 iterations
   * - repair stage: round 1
     - 43 min
     - 32.9 GB (router)
     - 76 cells added, 7 threshold swaps, 145 nets routed
   * - repair stage: round 2
     - 43 min
     - 32.8 GB (router)
     - 4 hold buffers, 9 nets routed
   * - repair stage: round 3
     - 50 min
     - 33.0 GB (router)
     - 1 hold buffer, 2 nets routed
   * - fill, finish, GDS, scan shift
     - 6 min
     - 4.2 GB
     - setup +4.8 ps at SS, hold +3.0 ps at FF on the finish's extraction; 21 chains shift
   * - base views, own checks and sign-off, side by side
     - 23 min
     -
     - SIGNOFF PASS; every own check passes
   * - ECO stage (waited 23 min for the lock)
     - 38 min
     - 32.6 GB (router)
     - 66 pins moved, no cell changed; router clean after 4 iterations; its own repair found nothing negative
   * - revision's checks and views, side by side, then its sign-off
     - 22 min (sign-off from 18:43 to 19:05)
     -
     - SIGNOFF PASS; every own check passes

Detailed routing took 46 minutes here against 59 in the sixth pass. Each plain routing of the repair stage took 32
to 40 minutes of router time whatever the number of nets (12, 145, 9 or 2), because the router reads the whole die and
first clears 960 to 1,790 spacing violations at places that the repair did not touch, as in the sixth and seventh
passes.

Skew by round
-------------

``scripts/clock_skew.tcl`` measured core skew on each extraction that the repair stage made, before its repair: the
router's database before the trim, then the start of each round, which is the routed result of the round before.

.. list-table::
   :header-rows: 1

   * - Extraction
     - Skew at SS
     - Skew at FF
     - Setup at SS
     - Hold at FF
     - Cells added
     - Threshold swaps
     - Nets routed
   * - router's database
     - 92.4 ps
     - 62.8 ps
     - not read
     - not read
     - 6 trim buffers
     - 0
     - 12
   * - round 1 (after the trim)
     - 63.1 ps
     - 48.8 ps
     - -13.9 ps
     - -9.1 ps
     - 76
     - 7
     - 145
   * - round 2
     - 64.2 ps
     - 48.4 ps
     - +5.1 ps
     - +2.8 ps
     - 4
     - 0
     - 9
   * - round 3
     - 64.1 ps
     - 48.4 ps
     - +4.8 ps
     - +2.8 ps
     - 1
     - 0
     - 2
   * - final database (``final-skew``)
     - 64.0 ps
     - 48.4 ps
     - +4.8 ps
     - +3.0 ps
     -
     -
     -

The trim chose the same six branches as in the trial on the seventh pass (``delaybuf_38_clk``, ``delaybuf_37_clk``,
``max_length10626``, ``clkbuf_leaf_10_clk``, ``clkbuf_leaf_9_clk`` and ``clkbuf_leaf_16_clk``) and took skew at SS
from 92.4 to 63.1 ps. The hold buffers of the three rounds moved it by at most 1.1 ps, because they sit on data
paths and no clock net was routed again after the trim. The repair's hold margin is 3 ps on the extraction. Rounds 2 and 3 each read +2.8 ps where the round before had
left +3.0 ps on estimates, so each added a few buffers more. The stage stops after its third round, so the finish's extraction is the first to read the
third round's result.

The stage's log names dropped the round number (the shell read ``$round_`` as one variable), so each round's skew
logs overwrote the last. The figures above were copied from the logs as each round began; the names are fixed
after the pass (08046ea).

Nets without wires
------------------

The repair now counts the nets without wires after each step and routes every one of them. In round 1, design
repair, which repaired 3 slew violations, left 13, the 7 threshold swaps left none more, and the two hold steps
brought the count to 76, all on nets of the cells that the round added. In round 2, hold repair left one net, ``_03030_``, without wires that no added
cell touches. It was routed with the rest.

In the seventh pass, round 2 routed 58 nets where the repair had removed the wires of 24. A trial on the seventh
pass's routed database with the 4 ps margin made 3 threshold swaps and left 12 nets without wires, while ``odb``'s
``swapMaster`` and ``replace_cell`` keep the wires of a swapped cell. So the 10 swaps of the seventh pass's second
round account for the 34 extra nets. In this pass the swaps took no wires, so the loss depends on the move and the
nets, not on every swap, and the comment in ``flow/timing_eco.tcl`` that says every swap takes its cell's wires
overstates it. Either way the nets are counted and routed, which is the fix.

Revision
--------

The ECO stage began once the base's sign-off run released the lock. Its first step moved the 66 memory command pins
to the notch's north-facing edge and changed no cell:

.. code-block:: text

   revised_floorplan: 66 memory command pins on the north-facing edge
   revised_floorplan: before repair mem_cmd_ready slow min slack -29.9 ps
   revised_floorplan: before repair mem_cmd_ready fast min slack -19.5 ps
   revised_floorplan: repair scope 183 cells, 65046 cells held
   revised_floorplan: 0 instances added or resized, 0 nets of changed cells routed again
   route_plain: 0 nets freed at pins without access, 66 nets to route

The hold misses on ``mem_cmd_ready`` are read on global-route estimates of the moved port's net, as in the third,
fourth and seventh passes, where extraction of the routed revision then gave positive hold (+30.2 ps at SS in the
seventh). The ECO stage now extracts its routed result and repairs what is still negative there.

The plain router routed the 66 port nets with every other wire kept and was clean after 4 iterations (794, 688,
687, 0), in 25 minutes at a peak of 32.6 GB. The stage then extracted the routed revision and ran its own repair
with the base's cells locked and no margin. It found nothing negative, so it changed nothing:

.. code-block:: text

   timing_eco: before repair, setup margin 0 ps, hold margin 0 ps
   worst slack max 4.7
   worst slack min 2.8
   timing_eco: 0 cells added, 0 resized, 0 threshold voltage swaps
   timing_eco: no cell added or resized, so no net is routed again

The revision's routing took 0.1 ps of setup from the base (+4.8 to +4.7 ps) and 0.2 ps of hold (+3.0 to +2.8 ps),
well inside the 4 ps setup margin that the base keeps for it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - core skew (``eco-skew``, limit 80 ps)
     - 64.6 ps at SS (416.7 to 481.3 ps), 48.4 ps at FF
   * - clock tree against the base (``eco-clock-tree``)
     - 2,476 clock cells in both, none added, removed, resized or moved; largest arrival change 1.3 ps at SS and
       1.0 ps at FF
   * - cells added or moved (``eco-changes``)
     - 0 of 59,887 standard cells, none resized or removed; its bad case fails
   * - revised budgets (``eco-budgets``)
     - 144 port delays at 556 ps; its bad case fails
   * - request and snoop slack at 556 ps, SS, base and revision
     - request +116.7 and +116.7 ps, snoop +204.1 and +204.1 ps (hold on the revision +36.3 and +85.3 ps)
   * - views (``eco-views``)
     - written

Every own check of the revision ran as its own step. ``make signoff-steps-case`` then held the revision to a skew
limit of 1 ps: ``eco-skew`` failed and the two budget steps beside it still ran and passed:

.. code-block:: text

   PASS eco-budgets
   PASS eco-budgets-cases
   FAIL eco-skew
   clock_skew: FAIL skew 64.6 ps over 1 ps

The case writes the skew logs of the revision's flow folder again, with the 1 ps limit, so those logs show FAIL
after it; ``build/signoff_steps/eco-skew.log`` keeps the step's own PASS.

The revision's sign-off run, with ``--record``, passed at the first run:

.. code-block:: text

   slack setup/func/SS   0.004721 ns, gen_bank[6].u_bank.data_row[68]$_DFF_P_/QN to gen_bank[6].u_bank.result[135]$_SDFF_PP0_/D
   slack hold/func/FF    0.002759 ns, gen_bank[4].u_bank.address_valid$_SDFF_PP0_/QN to gen_bank[4].u_bank.u_ram_hi.u_macro/ce_in
   frozen clock_tree     0 changes
   clocks port_skew/func/SS/clk  0.038006 ns (at most 0.05555); 0 of 895 port registers over
   SIGNOFF PASS kalij_dir_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

So the revision is signed off too. Every one of the 17 steps of ``make signoff`` passed, and the pass took 5 h 40
min from 13:25 to 19:05. The release runs (``--release`` on both configurations) have not run yet.

Sign-off of the base
--------------------

The sign-off command ran on the final database within the pass, with ``--record``, and passed at the first run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 127 s
   PASS  clocks       16 of 16 items passed, 701 s
   PASS  routing      6 of 6 items passed, 1013 s
   PASS  drc          3 of 3 items passed, 1300 s
           note: the deck ran on 160 of the die's 800 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1301 s
   SIGNOFF PASS kalij_dir: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   slack setup/func/SS     0.004812 ns, gen_bank[6].u_bank.data_row[68]$_DFF_P_/QN to gen_bank[6].u_bank.result[135]$_SDFF_PP0_/D
   slack hold/func/FF      0.003036 ns, gen_bank[4].u_bank.address_valid$_SDFF_PP0_/QN to gen_bank[4].u_bank.u_ram_hi.u_macro/ce_in
   clocks port_skew/func/SS/clk  0.037322 ns (at most 0.05555), mean 0.4128; 0 of 895 port registers over
   ir drop/VDD             1.146 % (at most 3)

Our own checks ran beside it, each as a step of ``make signoff`` (``build/signoff_steps.txt``):

.. code-block:: text

   PASS finish
   PASS final-slvt
   PASS final-floorplan
   PASS xcheck
   PASS final-xcheck
   PASS final-skew
   PASS views
   PASS signoff-command

- ``final-skew``: 64.0 ps at SS (416.6 to 480.6 ps, latest at bank 3's upper SRAM), 48.4 ps at FF, within 70 ps.
- ``final-slvt``: 59,887 cells, 7,524 SLVT, 12.6%; no SLVT flip-flop (9,395 LVT).
- ``final-floorplan``: utilization 53.4% over the L core.
- Scan shift: 21 chains, 525 shift cycles, no wrong bit; the crossed-input case fails as it must.
- ``xcheck`` and ``final-xcheck`` pass, each with its bad case failing.

So the base is signed off: the command passes and every own check passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh pass (release 1.0)
     - Eighth pass
   * - core skew at SS / FF (``final-skew``)
     - 93.4 ps / 63.3 ps
     - 64.0 ps / 48.4 ps
   * - port register skew at SS (sign-off ``clocks``)
     - within 55.55 ps
     - 37.3 ps
   * - setup at SS, hold at FF (sign-off)
     - +0.31 ps, +3.23 ps
     - +4.81 ps, +3.04 ps
   * - repair: rounds, cells added, threshold swaps
     - 3 (the third changed nothing); 148, 36
     - 3 and the trim; 87 (6 of them trim buffers), 7
   * - routed standard cells, SLVT share
     - 59,948, 12.6%
     - 59,887, 12.6%
   * - cell area (sign-off), power on the workload (TT)
     - 8,936 um2, 69.74 mW
     - 8,932 um2, 69.75 mW
   * - static drop, worse rail
     - 1.15%
     - 1.15%

Clock arrival at the port registers moved with the trim (``make port-latency``, in ps at SS). The router's database
before the trim carries release 1.0's tree; it was extracted with ``flow/timing_eco_extract.tcl`` in a scratch folder
and given to the target with ``PORT_LATENCY_ODB`` and ``PORT_LATENCY_SPEF``:

.. list-table::
   :header-rows: 1

   * - Interface
     - Registers
     - Before the trim, mean (min to max)
     - Final database, mean (min to max)
   * - request
     - 245
     - 415.9 (397.4 to 432.8)
     - 444.1 (425.8 to 461.5)
   * - response
     - 92
     - 395.8 (391.6 to 427.4)
     - 424.1 (419.9 to 455.7)
   * - memory command
     - 75
     - 469.5 (420.6 to 479.3)
     - 475.1 (448.9 to 480.5)
   * - snoops
     - 412
     - 423.7 (395.0 to 459.5)
     - 432.2 (423.4 to 455.9)
   * - acknowledgments
     - 51
     - 420.3 (397.6 to 425.3)
     - 448.6 (426.2 to 453.6)

Other items of this pass
------------------------

- The synthesized netlist carries no source attributes, so its text no longer depends on the checkout's path
  (``flow/synth.tcl``, checked after synthesis with a bad case). The floorplan database of this pass, made in a new
  checkout on a new machine, has the same MD5 as the seventh pass's.
- The chain split is one procedure (``flow/scan_chains.tcl``) for the stitch and the reorder. It is the stitch's
  procedure unchanged, and it gave the same chains as the reorder's own copy on 200 random unit lists.
- Every own check of the revision is a step of its own in ``make signoff`` with its own line in
  ``build/signoff_steps.txt``, and its bad case ran (Revision, above).
- Detailed routing and each sign-off run take ``build/heavy.lock``, and ``build/heavy_lock.log`` now journals each
  wait, hold and release. In this pass every hold follows the release before it, so no two heavy jobs ran at once,
  and the revision's first stage waited 23 minutes for the base's sign-off run (17:42:32 to 18:05:07). For the
  seventh pass, the logs show that the sign-off run of the base ended at 23:13:41 and the revision's first stage
  began at 23:13:41, so the lock held there too, and the sign-off run that was started by hand began at 23:42:07,
  after the revision's routing had ended at 23:42:03.
- The request budget SDC of 500 ps (``tests/cases/eco/request_budget_500.sdc``) was given to the revision's
  configuration again, in an early run on this pass's placement, and sign-off's ``sdc`` passed it again (21 of 21).
  The ``tool:`` row stays, and ``eco-budgets`` stands in.

.. image:: img/eighth_pass_routed.png
   :width: 600
