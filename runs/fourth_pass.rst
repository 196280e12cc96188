Fourth full pass
================

The fourth pass carries the third skew attempt (SRAM clock gates at ICGx4, the tree back to LVT and kept from later
repair) through detailed routing, with the routed repair's held wiring copied at its true length. Synthesis, floorplan
and placement are the third pass's (same inputs, stage stamps copied), the tree was built at commit 281a117, whose
flow up to the tree is that of main, global and detailed routing ran at 56ef5b5, the repair stage at 0488be5 after
the two fixes that it forced, and the finish, our own checks and sign-off with ``SIGNOFF_ARGS=--record`` at 839d61a.
No input of a stage changed after that stage ran, so ``make signoff`` at 839d61a reuses every stage.

Sign-off's verdict:

.. code-block:: text

   SIGNOFF FAIL kalij_dir (not signed off): 25 passed; failed: routing, drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - tree (placement estimate)
     - skew 68.9 ps at SS and 40.5 ps at FF; the bad case (one flop on the clock port) fails at 453.0 ps
   * - global routing
     - no overflow, 676,642 um of wire; setup +25.0 ps and hold +10.0 ps, the repair margins
   * - detailed routing
     - 0 violations after 8 passes at 12 threads
   * - extraction of the router's database
     - setup -38.5 ps (24 endpoints, bank ``result`` registers), hold -12.0 ps, 3 slew violations
   * - repair stage
     - 118 cells added (105 hold, 12 slew and 1 setup buffer), 5 resized, 11 threshold swaps; 2,670 nets routed in two
       rounds (``runs/routed_repair.rst``)
   * - finish
     - 59,918 standard cells; the supply pins of the tree's 2,338 cells connected (below)

Failures on the way
-------------------

- The repair's first round stopped with ``ODB-0370 Attempt to disconnect term A of dont_touch instance
  clkbuf_0_ring_clk_regs``. The third skew attempt marks the tree dont_touch, and holding a wire takes the pins off
  its net. A round now lifts the mark while it runs (123b7dc).
- The router's checker marked the same 9 nets after each of three rounds, all with single-net markers of a kind that
  untouched router output also has. Only markers between two objects, one of them newly routed, count now (0488be5).
- Sign-off's first run on this database failed ``grid``, with 4,676 supply pins of the tree's 2,338 cells on no net,
  because global_connect passes over dont_touch cells. The finish now connects them with the mark lifted
  (839d61a), and the finish and sign-off ran again. ``grid`` then passed.

Classes
-------

.. list-table::
   :header-rows: 1

   * - Class
     - Third pass
     - Fourth pass
   * - setup at SS, extracted
     - +6.7 ps
     - +9.5 ps
   * - hold at FF / SS, extracted
     - +3.4 / +6.5 ps
     - +2.5 / +15.4 ps
   * - slew over 0.32 ns
     - none
     - none
   * - port register skew (sign-off ``clocks``)
     - 57.0 ps against 55.55 ps, failed
     - passed
   * - core skew at SS / FF (``scripts/clock_skew.tcl``)
     - 118.7 ps / not run
     - 88.2 ps / 60.5 ps
   * - sign-off routing check
     - 172 violations
     - 170 violations
   * - deck markers in the 160 windows read
     - 68
     - 12 (M4 and M5 spacing)
   * - static drop (worst rail)
     - 1.15%
     - 1.15%
   * - power on the workload
     - 69.84 mW
     - 69.73 mW
   * - SLVT share
     - 13.1%
     - 12.6%
   * - utilization over the L core
     - 53.3%
     - 53.4%

Setup and hold
   Extraction of the router's database read setup -38.5 ps against +6.5 ps in the third pass, on the same placement
   and margins; the tree is the only difference. The repair stage closed it with 16 cells resized or swapped to a faster
   threshold and one buffer, and sign-off read +9.5 ps at SS. Hold closed with 105 buffers.

Clock skew
   The tree read 68.9 ps at SS after the tree and 88.2 ps on the final database, against 97.5 ps and 118.7 ps in the
   third pass. The latest sink is now an SRAM clock pin (bank 3, 477.9 ps) and the earliest a flop of the same bank
   (389.7 ps). It misses the base's 70 ps budget and the specification's 80 ps at SS, and meets both at FF. Port
   register skew passed, so sign-off's ``clocks`` passed.

Routing and DRC
   Every one of the 170 violations pairs a net whose wire the repair changed (2,016 nets) with one that it held, as in
   the third pass. Copying the held wires as stripes did not remove them. The check that each round runs round its new
   wires found only 7 markers after the first round. It runs in the router's session, and there the checker reuses the
   design that the router loaded (its set-up only updates a design that is already loaded), so it saw the held wires
   as the router did. Run in a fresh session on this pass's repaired database with
   the same 2,016 nets, the same check found 172 markers between a new and a held net, the pairs that sign-off lists:

   .. code-block:: text

      route_changed: 172 markers in 33 checked places round 2016 routed nets, 548 more on one object or on held wires alone
      route_changed: 172 markers, 184 nets in them

   The flow now runs that check in a session of its own after each round and routes the nets that it names in the
   next round. That version has not yet run through a repair stage.

Everything else
   equiv, gatesim, rtl, bench, coverage (100% of lines, 99.7% of branches), mutants (the one survivor in control logic
   is the unobservable one that the specification describes), structure, crossings, lvs, grid, ir, power, slack,
   electrical, clocks, sdc and macros passed. Scan shift passed through all 21 chains, as did four-state simulation of
   the RTL and the final netlist, the SLVT share and the floorplan check. ``final-skew`` failed at 88.2 ps against
   70 ps.

The run renewed ``runs/signoff.csv`` with ``--record`` in the checkout that it ran in, and that file was lost with the
build machine before it was copied into the repository. ``runs/signoff.csv`` therefore still holds the third pass's
figures, and the record check of the next run compares with those.

.. image:: img/fourth_pass_routed.png
   :width: 600
