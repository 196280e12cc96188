Kalij-DIR runs
==============

One row a run that decided something. Slack is at the slow corner in ps, hold at the fast corner. Area is the standard-cell
area without fill, taps or macros. A dash means the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - first_synthesis (7 banks chosen)
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 7,444
   * - trial_floorplan
     - global placement, trial global route
     - -36.3
     - -515.0
     - -
     - 0
     - -
     - 8,785
   * - power_grid (denser mesh over the SRAM rows, drop estimate)
     - global placement
     - -36.3
     - -515.0
     - -
     - -
     - -
     - -
   * - scan_and_clock_tree
     - clock tree, post-tree repair (hold repair stopped by its buffer cap)
     - +0.2
     - -
     - -49.9
     - -
     - -
     - -
   * - clock_tree_hold (scratch trees from the placement of commit cdcc179)
     - clock tree, hold repair experiments
     - -132.8 before repair
     - -
     - -100.7 at SS before repair; 0.0 after hold-first repair
     - -
     - -
     - -
   * - first_full_pass (frozen RTL, ``make signoff``)
     - global route; detailed route started, not finished
     - 0.0 after global routing
     - 0.0
     - +2.6 after global routing (both corners)
     - 0
     - 3,459 after the router's third pass (23,884 after the first)
     - 9,226 (taps included)
   * - second_full_pass (RTL of ee48b7c, notch pins on track, ``make signoff`` to GDS)
     - GDS, views, sign-off in both modes
     - -25.0 extracted (0.0 after global routing)
     - -269.4
     - -16.5 extracted at FF (+3.4 after global routing)
     - 0
     - 0 after the router's seventh pass; sign-off's deck 15 (V6 spacing)
     - 9,046 (placed cells without fill)
   * - power_grid_seam (single V6 cuts in the rail stacks, macro grid halo 0.95 um)
     - floorplan (grid alone); drop estimate at placement
     - -
     - -
     - -
     - -
     - 0 V6 spacing on the grid alone (47 two-cut vias before)
     - -
   * - revised_floorplan_trial (ECO stage on the second pass's database)
     - pins moved and checked; detailed routing stopped in its second pass
     - 119.8 on the request paths at 556 ps (base)
     - -
     - -
     - -
     - 1,094 after the router's first pass
     - 0 cells changed of 61,622
   * - closure_base (``make signoff`` from an empty folder, flow of 91d39ae; router's database signed off without the repair stage)
     - detailed route; the repair stage's routing stopped (DRT-1231)
     - -6.6 extracted (+25.0 after global routing)
     - -18.6
     - -17.6 extracted at FF (+10.0 after global routing)
     - 0
     - 0 after the router's seventh pass; sign-off's deck 0
     - 9,151 (placed cells without fill)
   * - third_pass (``make route`` from an empty folder at f21d319; repair, finish and sign-off at d58cf42)
     - GDS, views, sign-off in both modes (routing, drc and clock skew open)
     - +6.7 extracted
     - 0.0
     - +3.4 extracted at FF
     - 0
     - router 0 after the repair; sign-off's routing check 172, deck 68 (all at the repair's nets)
     - 8,871 (sign-off's cell area)
   * - routed_repair (held wiring, on the third pass's router database)
     - repair stage, four failing trials, then one clean round
     - +6.5 before and after
     - -
     - -3.9 before, +3.6 after (changed nets estimated)
     - -
     - 0 after 7 router passes on 441 nets
     - 15 hold buffers added
   * - clock_skew_third_attempt (trees on the third pass's placement)
     - clock tree and global route
     - +25.0 after global routing
     - -
     - +10.0 after global routing
     - -
     - -
     - skew 86.7 ps at SS after global routing (106.7 without the change)
   * - revised_floorplan_third_pass (ECO stage on the third pass's final database, d23f6ea)
     - GDS, checks, views, sign-off
     - +7.2 extracted (request +78.5 at 556 ps)
     - -
     - +3.2 extracted at FF
     - -
     - router 0 after 3 passes on 99 nets
     - 0 cells changed of 59,139
   * - fourth_pass (third skew attempt routed; repair at 0488be5, finish and sign-off at 839d61a)
     - GDS, views, sign-off in both modes (routing and drc open)
     - +9.5 extracted (-38.5 before the repair)
     - 0.0
     - +2.5 extracted at FF (-12.0 before the repair)
     - 0
     - router 0; sign-off's routing check 170, deck 12 (all at the repair's nets); a fresh-session check finds 172
     - 8,936 (sign-off's cell area); skew 88.2 ps at SS, 60.5 ps at FF
   * - revised_floorplan_fourth_pass (ECO on the fourth pass, 839d61a)
     - ECO, checks, views; the revision's sign-off run stopped before its verdict
     - +9.3 extracted (request +98.1 at 556 ps, snoop +225.1)
     - -
     - +2.6 extracted at FF
     - -
     - router 0 after 4 passes on 96 nets; not measured by sign-off
     - 0 cells changed of 59,918; skew 86.3 ps at SS, 57.9 ps at FF
   * - fifth_pass (36ba30f, from an empty build folder; stopped in the repair stage)
     - repair stage, routing rounds
     - -38.5 extracted before the repair
     - -
     - -12.0 extracted at FF before the repair
     - 0
     - router 0 after 7 passes; fresh-session check after repair round 1: 177 markers on 191 nets; round 2 stopped
     - -
   * - sixth_pass (empty build folder; plain routing of the repair; repair, finish and sign-off at 49c2eed)
     - GDS, views, sign-off in the base's modes (slack open)
     - -11.4 extracted (-38.5 before the repair)
     - -32.5
     - -2.5 extracted at FF (-12.0 before the repair)
     - 0
     - router 0 after 7 passes; repair's router 0 after 6; sign-off's routing check and deck clean
     - 8,936 (sign-off's cell area); skew 93.7 ps at SS, 63.3 ps at FF
   * - clock_arrivals (the sixth pass's final database, estimate against extraction)
     - analysis of the final database
     - -
     - -
     - -
     - -
     - -
     - skew 86.7 ps estimated, 93.7 ps extracted at SS; extraction earlier by 28 to 72 ps, all above the leaf drivers
   * - seventh_pass (repair stage of 739acbc on the sixth pass's routed database, three rounds; finish and sign-off)
     - GDS, views, sign-off in the base's modes (SIGNOFF PASS after the stale slack row was removed)
     - +0.3 extracted (-38.5 before the repair)
     - 0.0
     - +3.2 extracted at FF (-12.0 before the repair)
     - 0
     - repair's router 0 after 7 and after 5 iterations; sign-off's routing check and deck clean
     - 8,936 (sign-off's cell area); skew 93.4 ps at SS, 63.3 ps at FF
   * - revised_floorplan_seventh_pass (ECO on the seventh pass's final database, plain routing)
     - GDS, views, sign-off of the revision (SIGNOFF PASS)
     - +0.04 extracted
     - 0.0
     - +3.1 extracted at FF
     - 0
     - router 0 after 4 iterations; sign-off's routing check and deck clean
     - 8,936; 0 cells added or moved; skew 93.8 ps at SS, 63.4 ps at FF
   * - release_1_0 (both configurations with ``--release`` on the seventh pass's databases)
     - release runs of the base and the revision
     - +0.3 (base), +0.04 (revision)
     - 0.0
     - +3.2 (base), +3.1 (revision) at FF
     - 0
     - clean in both
     - 8,936; SIGNOFF PASS for both; not signed off for core skew (93.4 and 93.8 ps at SS)
   * - clock_skew_fourth_attempt (trial: 6 trim buffers on the seventh pass's routed database, chosen on its extraction)
     - plain routing of 12 nets, extraction
     - +12.4 extracted
     - 0.0
     - -9.1 extracted at FF, no repair after the buffers
     - 0
     - router 0 after 4 iterations
     - skew 64.0 ps at SS, 48.5 ps at FF
   * - eighth_pass (``make signoff SIGNOFF_ARGS=--record`` from an empty build folder at e4dca5e; skew trim and three repair rounds)
     - GDS, views, sign-off of both revisions (SIGNOFF PASS for both, every own check passes)
     - +4.8 extracted (-13.9 after the trim, before the repair)
     - 0.0
     - +3.0 extracted at FF (-9.1 after the trim)
     - 0
     - detailed routing 0 after 7 iterations, each repair routing 0; sign-off's routing check and deck clean
     - 8,932 (sign-off's cell area); skew 64.0 / 48.4 ps (base) and 64.6 / 48.4 ps (revision) at SS / FF; both signed off
   * - release_1_1 (both configurations with ``--release`` at bdd432e on the eighth pass's databases)
     - release runs of the base and the revision
     - +4.8 (base), +4.7 (revision)
     - 0.0
     - +3.0 (base), +2.8 (revision) at FF
     - 0
     - clean in both
     - 8,932; SIGNOFF PASS for both, record 17 of 17; both signed off (skew 64.0 and 64.6 ps at SS)
   * - release_1_2 (reset-hold ECO on release 1.1's databases; ``make signoff SIGNOFF_ARGS=--record`` at 837854e, both configurations with ``--release`` at 6baaaf8)
     - ECO routed, finished and signed off (both)
     - +4.8 (base), +4.7 (revision)
     - 0.0
     - +3.0 (base), +2.8 (revision) at FF
     - 0
     - clean in both
     - 8,932; 1 cell added and 5 nets routed again on each revision; SIGNOFF PASS for both, record 17 of 17; both signed off (skew 64.0 and 64.3 ps at SS)
   * - core_reset_minimum (bench only; the minimum of ``rst_n`` derived again, 22 periods, and ``test=core_reset_min`` extended)
     - RTL simulation (sign-off's bench, coverage and mutants)
     - -
     - -
     - -
     - -
     - -
     - -; ``test=core_reset_min`` fails at 20 periods and passes at 21 and 22
