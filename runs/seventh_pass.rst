Seventh pass
============

The seventh pass runs the repair stage of commit 739acbc on the sixth pass's routed database, and everything after
it: up to three rounds of extraction, repair and plain routing, the threshold swaps held to the flow's dont_use
list, the extraction read again before each hold step, and a buffer ahead of each hold pin that the repair leaves.
The stages up to detailed routing were not run again: their inputs hash the same as the sixth pass's (the content
stamps of ``flow/Makefile.inc``), and the build folder still held their results. The run was started with ``make
signoff SIGNOFF_ARGS=--record`` at commit 739acbc. The commits made while it ran (8bdb735, e737f67) change no stage's
inputs; they add the clock arrival tables to ``scripts/clock_skew.tcl`` behind a variable that the run did not set.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figure
   * - round 1: extraction of the router's database
     - 1 min
     - setup -38.5 ps, hold -12.0 ps, 3 slew violations, as in the sixth pass
   * - round 1: repair
     - 7 min
     - 13 slew buffers; setup closed by 26 threshold swaps, none on a flip-flop; 112 hold buffers in the two hold
       steps and 3 for hold pins that they left (``hold_left_0`` to ``_2``, at the ``wd_in[60]`` pins of banks 3
       and 4); 136 cells added in all, 258 nets to route
   * - round 1: plain routing
     - 32 min
     - 258 nets; router clean after 7 iterations (2,129, 1,713, 1,702, 5, 1, 1, 0), peak 32.6 GB
   * - round 2: extraction and repair
     - 7 min
     - read setup -5.6 ps, hold +0.1 ps; 10 threshold swaps and 12 hold buffers; after it, on estimates for the
       changed nets, +0.4 ps and +3.2 ps
   * - round 2: plain routing
     - 31 min
     - 58 nets (the repair removed the wires of 24; see below); router clean after 5 iterations (915, 846, 846, 7,
       0), peak 32.6 GB
   * - round 3: extraction and repair
     - 5 min
     - read setup +0.3 ps, hold +3.2 ps; no cell changed, so the stage ended
   * - fill, finish, GDS and scan shift
     - 10 min
     - extracted setup +0.3 ps at SS, hold +3.2 ps at FF, no negative slack in either; 21 chains shift

The repair stage took 83 minutes, against 51 for the sixth pass's single round. Its third round read the second
round's routed result and found nothing to change, so the repair converged within its bound of three rounds.

Timing
------

The finish's own extraction:

.. code-block:: text

   worst slack max 0.3
   worst slack min 3.2
   tns max 0.0
   gen_bank[6].u_bank.result[135]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1397.1 1396.8    0.3 (MET)
   gen_bank[4].u_bank.result[29]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1406.2 1402.1    4.1 (MET)
   gen_bank[6].u_bank.result[123]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1411.6 1407.2    4.4 (MET)

Setup meets with 0.3 ps to spare at the same endpoint that missed by 11.4 ps in the sixth pass. The margin is thin:
the repair repairs setup to 0 ps on the extracted database, and a later change of the routing can take it back.

Own checks
----------

- ``final-slvt``: 59,948 cells, 7,553 SLVT, 12.6%; no SLVT flip-flop in the final netlist, where the sixth pass had
  28.
- ``final-floorplan``: 9,395 scan flip-flops, none without scan; utilization and outline pass.
- ``xcheck`` and ``final-xcheck``: pass, each with its bad case failing.
- Scan shift: 21 chains, 525 shift cycles, no wrong bit; the crossed-input case fails as it must.
- ``final-skew``: FAIL, 93.4 ps at SS (63.3 ps at FF) against the base's 70 ps. The cause is in
  ``runs/clock_arrivals.rst``.
- The views were written.

Sign-off
--------

The sign-off command ran on the final database in the run, with ``--record``. Its only failure was the pending row
``kalij_dir:slack`` of the sixth pass, with nothing left under it:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 191 s
           fail pending/*: nothing fails under the pending row kalij_dir:slack: remove the row
   SIGNOFF FAIL kalij_dir (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The row was removed and ``make signoff-command SIGNOFF_ARGS=--record`` ran again on the same database, after the
revision's detailed routing had released the lock:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 151 s
           note: paths that touch fakeram_256x128, fakeregfile_32x46 are estimates: the timing views are typical only
   PASS  routing      6 of 6 items passed, 991 s
   PASS  drc          3 of 3 items passed, 1435 s
           note: the deck ran on 160 of the die's 800 windows; --seed draws others
   SIGNOFF PASS kalij_dir: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's slack equals the finish's extraction: setup +0.308 ps at SS and hold +3.228 ps at FF in the functional
mode, and the shift mode has the same hold. The base is still not signed off, because our own skew check fails
(above), and the design is signed off only when the command passes and our own checks pass too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth pass
     - Seventh pass
   * - setup at SS, sign-off
     - -11.4 ps (6 endpoints)
     - +0.3 ps
   * - hold at FF, sign-off
     - -2.5 ps (2 endpoints)
     - +3.2 ps
   * - repair rounds; cells added, threshold swaps
     - 1; 117, 37 (28 on flip-flops)
     - 3 (the third changed nothing); 148, 36 (none on a flip-flop)
   * - SLVT flip-flops in the final netlist
     - 28
     - 0
   * - core skew at SS / FF (``final-skew``)
     - 93.7 ps / 63.3 ps
     - 93.4 ps / 63.3 ps
   * - sign-off routing check, deck markers
     - none, none
     - none, none
   * - cell area (sign-off), power on the workload (TT)
     - 8,936 um2, 69.74 mW
     - 8,936 um2, 69.74 mW
   * - static drop, worse rail
     - 1.15%
     - 1.15%

What is not traced
------------------

The second round's router found 58 nets without wires where the repair had removed the wires of 24. The sixth pass's
trial showed the same (35 against 15). The extra nets were routed with the rest and the router ended clean, but which
step of the repair takes their wires is still not traced; the repaired database of round 2 is deleted by the stage
when round 3 starts, so it could not be read afterwards.

.. image:: img/seventh_pass_routed.png
   :width: 600
