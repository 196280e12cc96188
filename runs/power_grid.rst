Power grid at placement
=======================

The SRAM rows draw about 2.2 W/mm2 from the macros alone, so the M8 and M9 mesh is now denser over them, and the static
drop is estimated at placement with the supply fed at the chip's bumps. This run used 7 banks, the committed netlist and
floorplan, and 4 threads.

.. image:: img/power_grid.png
   :width: 600

Figure: placed slice with the new grid. M9 straps pale blue, M8 pale red, SRAMs blue, cells green. The SRAMs hide the
straps drawn over them; the pitch in the channels and beside the rows shows the difference.

Grid
----

The core grid is unchanged: M1 and M2 rails, M7 straps every 5.4 um, and an M8 and M9 mesh of 1.6 um straps on a 12.96 um
pitch over the whole L. The grid script then finds the rows as the bounding boxes of the 256x128 SRAMs that share a lower
edge, blocks M8 and M9 everywhere else for a moment, and draws a second grid whose VDD and VSS pair of 1.2 um straps sits in
the middle of every 8.16 um gap of the mesh. Over the rows the mesh pitch is then 6.48 um. The M8 to M9 vias keep their
cut pitch of 0.114 um, and the blockages are removed once the straps are drawn.

.. code-block:: text

   SRAM row: 2.160 103.680 197.296 187.680 um
   SRAM row: 201.744 2.160 348.064 86.160 um
   [INFO PDN-0001] Inserting grid: sram_rows

.. list-table::
   :header-rows: 1

   * - Straps crossing a line (VDD and VSS together)
     - Count
   * - M9 across the north-west row (y = 150 um)
     - 60
   * - M9 across the south-east row (y = 50 um, x from 199.6 to 348 um)
     - 45
   * - M9 across the control quarter (y = 50 um, x under 199.6 um)
     - 31
   * - M8 across the north-west row (x = 100 um)
     - 25
   * - M8 across the control quarter (x = 100 um, y under 86 um)
     - 14

No supply shape lies in the notch or outside the die, ``check_power_grid -floorplanning`` reports ``PSM-0040 All shapes on
net VDD are connected`` (and VSS), and the flow's placement target passed with its checks (``check_place: PASS``, the early
sign-off with 4 passed, ``check_floorplan: PASS``). Global placement gave the same slack as before (WNS -36.26 ps, TNS
-515.04 ps), since the rails did not move.

The first attempt drew the extra straps at the width of the mesh, 1.6 um, with 1.68 um to the neighbouring straps. pdngen
kept only stubs of them at the row ends and gave no error. It keeps a new strap about 2 um from a drawn strap of the other
net: gaps of 1.88 um lost every strap, gaps of 2.04 and 2.08 um kept them all. The extra straps are therefore 1.2 um wide,
2.04 um off the mesh. The second pass also raised the peak memory of the grid step from 0.6 to 3 GB and its time from 20 s to
64 s.

Drop estimate
-------------

``scripts/ir_estimate.tcl`` reads the placed database, legalizes it in memory (``detailed_placement``, so that the cells
reach their rails), and solves each rail with ``analyze_power_grid -vsrc`` at the slow corner (0.63 V):

- Cells draw OpenSTA's power at its default activity (0.1 a cycle on the inputs, propagated) with placement parasitics and
  ideal clocks: 42.8 mW in all, 18.2 mW of it internal power of the flip-flops.
- Each SRAM is brought up to its estimate. ``analyze_power_grid`` adds the power given by ``set_pdnsim_inst_power`` to the
  Liberty power of the instance (on an earlier placement of the same netlist, giving 0 W left the drop unchanged at
  19.8 mV), so a 256x128 SRAM gets 2.15 mW on top
  of its 1.85 mW and a 32x46 one 0.95 mW on top of 0.55 mW. The SRAMs draw 59 mW and the slice 102 mW. Note that the tool's
  own ``Total power`` line leaves the SRAMs' Liberty part out (74.8 mW).
- The feed points are those that the sign-off configuration gets from ``scripts/bump_sources.tcl``: a bump of each rail every
  50 um, and four points along every M9 strap of its net under the 16 um pad. The denser mesh puts more straps under the
  pads (VDD 104 to 176 points, VSS 136 to 200), and two more VSS bumps find a strap.
- M8 and M9 get the extraction rules' resistance (8.4e-3 and 8.9e-3 kohm/um), since the platform gives them none.
- Each rail is solved three times: as drawn, with M8, M9 and their vias made ideal, and with everything above M2 made ideal.
  The differences give the share of the mesh, of the straps, and of the rails.

The "before" figures come from the same placement with the grid ripped up and drawn again by the previous grid script.

Results
-------

Worst static drop at a supply pin, in mV (1% is 6.3 mV):

.. list-table::
   :header-rows: 1

   * - Where
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - Whole slice
     - 20.7 (3.28%)
     - 20.4 (3.24%)
     - 19.3 (3.07%)
     - 19.3 (3.06%)
   * - Over the SRAM rows
     - 7.1 (1.12%)
     - 3.3 (0.52%)
     - 11.5 (1.82%)
     - 4.4 (0.70%)

Drop by layer group at the worst point, with the grid after the change, against the budget of the specification:

.. list-table::
   :header-rows: 1

   * - Layer group
     - Budget
     - VDD
     - VSS
   * - Mesh (M8, M9, vias down to M7)
     - 3.8 (0.6%)
     - 7.3
     - 6.6
   * - Straps (M3 to M7, via stacks down to M2)
     - 3.8 (0.6%)
     - 6.0
     - 3.1
   * - Rails (M1, M2, cells' vias)
     - 5.0 (0.8%)
     - 7.1
     - 9.6
   * - Block
     - 12.6 (2%)
     - 20.4
     - 19.3

Over the SRAM rows alone, the same split in mV:

.. list-table::
   :header-rows: 1

   * - Layer group
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - Mesh
     - 4.6
     - 1.5
     - 8.4
     - 1.4
   * - Straps
     - 1.1
     - 0.4
     - 0.9
     - 0.8
   * - Rails
     - 1.4
     - 1.4
     - 2.2
     - 2.2
   * - Over the rows
     - 7.1
     - 3.3
     - 11.5
     - 4.4

Over the rows the mesh was the largest share (the worst points were SRAM supply pins, ``gen_bank[1].u_bank.u_ram_hi``
for VDD and ``gen_bank[3].u_bank.u_ram_hi`` for VSS), and the denser mesh cuts it by a factor of three to six. Every group
there is now within its budget. The straps gain too, because the extra M8 straps feed the M7 straps at more points.

The denser mesh does what it was meant to do over the rows, but the worst point of the slice is elsewhere and barely moves.
Both rails peak in the control quarter, next to the TSB: VDD under ``place7534`` at (79.8, 48.9) um and VSS under
``place7589`` at (86.5, 43.7) um. ``place7534`` is a BUFx5 that global placement inserted on a long net, and it draws
135 uW at the default activity (214 uA into one rail point). Its cell sits 3.5 um from the nearest M2 to M7 via stack, and
with everything above M2 ideal the rails alone still drop 7.1 mV there. This is a local rail limit, and a denser top mesh
cannot cure it.

Open items
----------

- The slice misses the 3% limit by itself (VDD 3.24%, VSS 3.06%), before any share for the chip. The misses are at
  single high-power buffers on the rails in the control quarter. Candidates are M7 straps or M2 to M7 stacks at half the
  pitch over the control quarter, padding around high-fanout buffers, and the workload's activity in place of the default
  0.1, which may overstate these nets. None of these was tried.
- The bump feed points in the sign-off configuration come from the old grid and must be printed again from the new one.

Run
---

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Time
   * - Synthesis
     - ``make synth NUM_BANKS=7 FLOW_THREADS=4``
     - 5 min 20 s
   * - Floorplan, grid, placement and checks
     - ``make place NUM_BANKS=7 FLOW_THREADS=4``
     - 15 min 50 s (grid step 64 s)
   * - Drop estimate, after
     - ``make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=... NUM_BANKS=7 NUM_CORES=1 run
       RUN_SCRIPT=$PWD/scripts/ir_estimate.tcl IR_ODB=build/flow/results/asap7/kalij_dir/base/3_3_place_gp.odb
       IR_OUT=build/ir_after``
     - 6 min (six solutions)
   * - Drop estimate, before
     - the same with ``IR_GRID=`` the previous grid script
     - 6 min

.. code-block:: text

   ########## IR report #################
   Net              : VDD
   Corner           : slow
   Total power      : 7.48e-02 W
   Supply voltage   : 6.30e-01 V
   Worstcase voltage: 6.10e-01 V
   Average voltage  : 6.28e-01 V
   Average IR drop  : 2.28e-03 V
   Worstcase IR drop: 2.04e-02 V
   Percentage drop  : 3.24 %
   ######################################
   ir_estimate: VDD worst drop 20.40 mV (3.24% of 0.63 V), mesh 7.30 mV, straps 6.00 mV, rails 7.10 mV
   ir_estimate: VDD drawn, worst over the SRAM rows 3.26 mV, _72206_ at (73.0080, 105.0300)
   ir_estimate: VDD drawn, worst elsewhere 20.42 mV, place7534 at (79.7580, 48.8700)
   ir_estimate: VSS worst drop 19.30 mV (3.06% of 0.63 V), mesh 6.60 mV, straps 3.10 mV, rails 9.60 mV
   ir_estimate: VSS drawn, worst over the SRAM rows 4.40 mV, gen_bank\[6\].u_bank.u_data_gate.u_cell at (281.2860, 79.9200)
   ir_estimate: VSS drawn, worst elsewhere 19.27 mV, place7589 at (86.4540, 43.7400)

Before, on the same placement:

.. code-block:: text

   ir_estimate: VDD worst drop 20.70 mV (3.29% of 0.63 V), mesh 7.60 mV, straps 6.00 mV, rails 7.10 mV
   ir_estimate: VDD drawn, worst over the SRAM rows 7.06 mV, gen_bank\[1\].u_bank.u_ram_hi.u_macro at (91.3040, 145.5840)
   ir_estimate: VSS worst drop 19.30 mV (3.06% of 0.63 V), mesh 6.60 mV, straps 3.10 mV, rails 9.60 mV
   ir_estimate: VSS drawn, worst over the SRAM rows 11.47 mV, gen_bank\[3\].u_bank.u_ram_hi.u_macro at (188.9360, 145.5840)

Not checked
-----------

- No DRC ran on the new straps or their vias. The 1.2 um straps keep 1.68 um between each other and 2.04 um to the mesh,
  above the 1.0 um that the technology LEF asks of wide M8 and M9, and the vias use the mesh's own rules. Sign-off DRC must
  confirm it, with the via rules between M7 and M8 in particular.
- The drop is estimated at global placement, legalized in memory, with ideal clocks, default activity and typical SRAM
  views. It is not sign-off's ``ir`` check, which runs on the routed database with the workload's activity.
- The 20 warnings ``PDN-0110 No via inserted between M6 and M7`` on VSS at x = 149.09 um, over the low SRAM of bank 3
  (y from 104.5 to 186.6 um), were there before the change too. They were not studied.
- The chip's share of 1% is an assumption. The resistance of the package and of the bumps is not modelled: every feed point
  is an ideal source.
- The split by layer group is taken at the worst point of each solution, which may move between the three solutions.
