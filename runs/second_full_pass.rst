Second full pass
================

``make signoff`` from synthesis on the RTL of commit ee48b7c (the frozen RTL with the ECC_INJECT change), on a new build
folder. Synthesis to routing ran with the flow of commit f262dbf, and the finish, our checks and the sign-off command
with that of commit f753a20, after the two fixes to the finish below. Flow stages ran at 8 threads and detailed routing
at 12.

Changes since the first pass
----------------------------

- The tree step repairs hold with ``scan_en`` free before setup and before the functional margin, because the functional
  pass had spent 3,208 buffers on a chain input that it cannot repair.
- The memory command pins on the notch edge are centred on their layer's tracks. All 33 M6 and 33 M4 pins had been off
  track, because the pin placer pushes only pins on the bounding box onto tracks. An off-track M6 pin can only be reached
  by a via from M7, and the 33 vias stand in one column at the notch edge. That matched the fixed shorts of the first
  pass (66 on M6, 77 on V6 and 33 on M7). A design-rule check of the power grid alone at the floorplan found no conflict
  between nets on M6, V6 or M7, which ruled out the grid.
- The stacks from the M2 rails to the M7 straps are held to two cuts across. At the strap width their M3 pad was 0.270 um
  wide and their M5 pad 0.256 um, so every stack took four to five signal tracks under its strap. The pads are now
  0.082 um wide on M5.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 3 min
     - 54,854 cells in Yosys's count (54,838 in sign-off's)
   * - floorplan, placement
     - 10 min
     - 52.0% over the L core (54,379 um2); the placed database passed our placement check, sign-off's early run and the
       floorplan check
   * - scan stitch, tree, repair
     - 12 min
     - skew 68.9 ps at SS and 51.2 ps at FF (insertion 442.7 to 511.6 ps at SS); setup +2.2 ps, hold -1.0 ps
   * - global route and repair
     - 23 min
     - no overflow, 15.4% of the resources used; setup 0.0 ps, hold +3.4 ps; no antenna violation
   * - detailed route
     - 72 min (12 threads, 33 GB)
     - no violation after 7 passes; 558,114 um of wire, none on M8 or M9; no antenna violation

Clock tree and hold
-------------------

Before repair the tree gave setup -116.1 ps and hold -59.4 ps. The hold pass with ``scan_en`` free came first and
repaired every endpoint with 2,991 buffers, most of them on chain inputs. Setup repair then reached +2.2 ps with 30
buffers and 93 resized cells. The functional hold pass with the 10 ps margin stopped at its cap of 674 buffers:

.. code-block:: text

    final |       0 |     674 |            0 |    +0.2% |   2.233 |   0.000 | gen_bank[5].u_bank.address_set[6]$_DFFE_PP_/SI
   [ERROR RSZ-0060] Max buffer count reached.
   worst slack max 2.2
   worst slack min -1.0

Global routing
--------------

Setup repair after global routing added 191 buffers and resized 164 cells, and the two hold passes added 373 and 687
buffers, the second again to its cap, with hold at +3.4 ps. The worst setup endpoint is a TSB entry's clock gate enable
(``u_tsb.gen_entry[22].u_clock_gate``). Usage by layer after the repair:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              973839        221016           22.70%             0 /  0 /  0
   M3             1264091        311137           24.61%             0 /  0 /  0
   M4              981450        155265           15.82%             0 /  0 /  0
   M5             1126129        113210           10.05%             0 /  0 /  0
   M6              993620        153196           15.42%             0 /  0 /  0
   M7              931019         11438            1.23%             0 /  0 /  0
   Total          6270148        965262           15.39%             0 /  0 /  0

M3 has 6.6% more resources than in the first pass (1,264,091 against 1,185,461) and M5 6.1% more, which the narrower
stacks give back.

Detailed routing
----------------

The router's first pass took 18.5 minutes at 12 threads and left 20,875 violations, against 23,884 in the first full
pass. After the second pass 3,067 were left, against 4,347, and none on V6 or M7, so the fixed shorts of the first pass
had gone with the off-track pins:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3067.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     34      0     22      0      5      0
   EOL                  0    233      0     45      0     17      0      2      0      2
   Metal Spacing       28     82      0    270      0     35      0     10      0      6
   Recheck              9    229      0    180      0     23      0      0      0      0
   Short                0    157      4    254      0      7      0      0      0      1
   eolKeepOut           0   1167      0    163      0     63      0     10      0      9

The third pass left 2,302, and from there the count fell quickly to none:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min)
   * - 1
     - 20,875
     - 18.5
   * - 2
     - 3,067
     - 21.5
   * - 3
     - 2,302
     - 14.2
   * - 4
     - 91
     - 7.7
   * - 5
     - 2 (one short on M3, one spacing on M4)
     - 3.5
   * - 6
     - 2
     - 0.0
   * - 7
     - 0
     - 3.0

Wire by layer: M2 107,959 um, M3 184,467, M4 108,247, M5 64,207, M6 86,547 and M7 6,684. The check for antennas after
routing found no net or pin violation, so no diode was inserted.

Finish
------

The first finish stopped twice, and each stop was fixed in its hook before ``make signoff`` was run again from the
routed database:

- The flow deletes every obstruction before it writes the final DEF, and OpenROAD's own obstructions over the notch
  cannot be deleted (``[ERROR ODB-1111] You cannot delete a system created obstruction``). The final report hook now
  passes over them.
- Our final timing hook asked ``report_worst_slack`` for a corner, which this OpenSTA no longer takes
  (``STA-0562``). It now reports by scene with ``report_checks``.

The extracted timing of the final report already showed the misses that sign-off then confirmed:

.. code-block:: text

   worst slack max -25.0
   worst slack min -16.5
   tns max -269.4
   gen_bank[5].u_bank.result[22]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1438.6 1463.5  -25.0 (VIOLATED)
   gen_bank[4].u_bank.g_slot[1].stored_partner[17]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  288.1  271.7  -16.5 (VIOLATED)

Our own checks
--------------

Every step of ``make signoff`` other than the sign-off command passed:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - scan shift (finish)
     - 21 chains shift a pattern through 525 cycles with no wrong bit; the crossed-input case fails on chain 5
   * - final-skew
     - 77.5 ps at SS (insertion 403.9 to 481.3 ps) and 64.2 ps at FF over 9,228 sinks, within 80 ps
   * - final-slvt
     - 12.2% SLVT of 61,622 cells, physical-only cells left out (the check read 8.4% with them in; it was corrected
       during the run and run again by hand)
   * - final-floorplan
     - 53.6% over the L core (9,269 um2 of cells, 19,867 um2 of macros), no cell in the notch or on a macro
   * - xcheck, final-xcheck
     - no control output unknown after reset, in the RTL and in the final netlist; the bad cases fail
   * - views
     - GDS, LEF abstract cut to the L, Liberty at SS and FF (one session each), netlist, SPEF and SDC written

Sign-off
--------

The sign-off command of this ``make signoff`` run (with ``--record``, which wrote ``runs/signoff.csv``) ended in
SIGNOFF FAIL. Most of its failures were rows of ``signoff/pending`` under which nothing failed any more, because
routing, the GDS and the final netlist now exist:

.. code-block:: text

   SIGNOFF FAIL kalij_dir (not signed off): 7 passed; failed: gatesim, equiv, rtl, crossings, placement, macros, grid,
   routing, antenna, power, ir, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, record; open:
   structure, drc, slack, electrical

Each of those rows failed only on ``nothing fails under the pending row``, so their checks passed. The four open
checks:

.. code-block:: text

   OPEN  slack        29 of 36 items passed
         fail setup/func/SS: -0.024975 ns (at least 0), gen_bank[5].u_bank.data_row[24]$_DFF_P_/QN to
              gen_bank[5].u_bank.result[22]$_SDFF_PP0_/D; 42 of 20943 endpoints miss, by 0.2694 ns in all
         fail hold/func/FF: -0.016476 ns (at least 0), u_protocol.result_q[1]$_DFF_P_/QN to
              gen_bank[4].u_bank.g_slot[1].stored_partner[17]$_DFF_P_/SI; 221 of 20886 endpoints miss
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 37 pins over; worst _90308_/A 0.3675 ns (at most 0.32)
   OPEN  drc          3 of 4 items passed
         fail rule/V6.S.1-2-3: 15 of 'Min. spacing between V6 : 45nm' at (219.16, 62.64) in kalij_dir,
              (219.16, 64.26) in kalij_dir, (219.16, 65.34) in kalij_dir and 12 more
   OPEN  structure    5 of 6 items passed
         fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output":
              mem_cmd_data[1], snp0_data[2], snp1_data[2]

- Setup misses by 25.0 ps on the bank result registers, whose path is the ECC correction and tag compare. Global
  routing read 0.0 ps on estimated parasitics, so the estimate was 25 ps short there. Hold misses by up to 16.5 ps at
  FF on 221 endpoints, most of them chain inputs. Both are for a repair on the routed database.
- 37 pins at SS exceed the 0.32 ns slew limit by up to 47 ps. Design repair ran only on estimated parasitics.
- The 15 V6 spacing markers stand in one column at x = 219.16 um, the west edge of the south-east SRAM row's macro grid,
  where the core's M7 strap crosses the macro grid's M6 straps. The deck read 160 of the 800 windows, so there may be
  more.
- The three constant outputs are fields that the interface fixes: the memory command's upper code bit (codes 2 and 3
  are never sent) and the low bit of each snoop channel's target socket (even sockets on ``snp0``, odd on ``snp1``).
  They are now listed under ``[[allow]]`` with these reasons, and ``--only structure`` then passed.

The main figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells (synthesis, logic, placed)
     - 54,838, 50,803, 61,622
   * - power on the workload at TT
     - 69.96 mW, of which 58.48 mW in the macros
   * - static drop
     - VSS 2.11% (14.8 mV, at a clock buffer under the north-west SRAM row), VDD 1.15% (8.1 mV), against 3%
   * - clock skew, port skew
     - 72.8 ps, 30.5 ps
   * - coverage, mutants
     - 100% of lines, 99.7% of branches; 30 of 30 and 19 of 20 in control logic
   * - equivalence
     - passed, compared with ``scan_en`` at 0; 1,764 of 30,934 compare points rest on 20,000 random cycles
   * - LVS
     - passed; ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins
   * - DRC
     - 15 markers of V6 spacing; 97,245 markers in 17 rules that stock blocks break too are not judged

After the rows were brought up to date (structure, the drop share and the three open checks stay listed), the
sign-off command was run once more on the same database, without ``--record``, so that the record check compared
its figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 51 s
         note: constant outputs that are listed: 3
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN kalij_dir (not signed off): 26 passed; open: drc, slack, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults

Repair trials on the routed database
------------------------------------

Trials of a repair on the router's database (``make timing-eco-trial``, in a folder of its own) ran beside the sign-off
command. What they showed:

- Repair inside an incremental global route failed at once: ``[ERROR RSZ-0074] Failed to build tree from global routes
  for pin '_86899_/Y'``. Without the global router's routes in the session, the first pin swap crashed in
  ``grt::GlobalRouter::addDirtyNet``. The script now runs a global route first, estimates every net from placement,
  reads the extracted SPEF over that, and repairs outside an incremental route.
- Extraction in the same session drops the router's patches from the database, so it has a session of its own.
- On the extracted parasitics, design repair added 2 buffers, setup repair resized 17 cells and reached +0.6 ps, and
  hold repair with ``scan_en`` free added 33 buffers and with a 3 ps margin 5 more. With a 10 ps margin it had spent its
  whole cap (696 buffers).
- Legalization then moved 1,578 cells, so 2,796 nets had to be routed again. Unchanged cells are now locked during it.
- Detailed routing of the changes took about 30 GB at 4 threads as at 12, and beside the sign-off command it was
  killed for lack of memory. No trial has finished routing yet.

What was not run
----------------

- No repair on the routed database is in the flow yet, so the extracted misses above stand.
- The revised floorplan's ECO has not started.
- The drop share of the block (2% of the 3%) is our own budget; sign-off judges the 3% limit.

Next steps:

- Add the repair on the routed database as a stage of its own between routing and the finish (extraction in a
  session of its own, since extraction drops the router's patches, then design repair, setup and hold repair, and
  detailed routing of the changed nets).
- Spread the V6 cuts where the core grid meets the macro grid, and read all 800 windows.
- Bring VSS drop at the clock buffers under the north-west SRAM row under the block's 2% share.
