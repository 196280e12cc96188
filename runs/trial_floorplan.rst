Trial floorplan: the L-shaped die
=================================

The outline of the slice is an L, the bounding box less its north-east quarter, which belongs to the memory
controller's scheduler. Sign-off and the stock flow report core area and utilization over the bounding box:
the stock floorplan step reports this 51.5% design as ``Design area 28003 um^2 38% utilization``. We therefore tried whether this OpenROAD carries a true L die (six
vertices) from ``initialize_floorplan`` through rows, taps, the power grid, global placement and global
routing, before falling back to a blocked bounding box. The trial ran first on a throw-away netlist with the
real ports and macros, and then on the real netlist at 7 banks, which is the run recorded here.

.. image:: img/trial_floorplan.png
   :width: 600

Figure: placed slice at 7 banks. SRAMs blue, cells green, taps grey, M8 and M9 straps pale, pins red.

Floorplan
---------

The floorplan scripts read the bank count from the netlist and derive the outline from it:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Banks, SRAMs
     - 7 (4 in the north-west row, 3 in the south-east row), 14 fakeram_256x128, 2 fakeregfile_32x46
   * - Channel between the SRAMs of a bank
     - 15.248 um (15.12 um plus the rounding of the SRAM width to the 0.432 um grid)
   * - Half width
     - 4 x (2 x 16.848 + 15.12) + 2 x 2.16 = 199.584 um
   * - Box
     - 399.168 x 190.080 um, core inset 2.16 um
   * - Height
     - set by one SRAM (84 um), the insets and a 6.48 um strip; 52% alone would give 188.2 um
   * - L core
     - 54,379 um2 (the box core would be 73,347 um2)
   * - Cells with scan flops, macros
     - 8,138 um2, 19,867 um2
   * - Utilization over the L core at the floorplan
     - 51.5%

What each tool did with the L
-----------------------------

- ``initialize_floorplan -die_area`` and ``-core_area`` took the six-vertex lists. The database keeps the die
  as six vertices and the core as a staircase of row ends.
- Rows follow the L: 688 rows before the macros cut them, full width in the lower band and half width in the
  west arm. ``tapcell`` put taps and end caps on every row segment, channels included
  (``TAP-0004 Inserted 5800 endcaps``, ``TAP-0005 Inserted 1574 tapcells``).
- ``pdngen`` stopped every stripe at the L. No M8 or M9 strap enters the notch, and
  ``check_power_grid -floorplanning`` reports ``PSM-0040 All shapes on net VDD are connected`` (and VSS).
- ``place_pin -force_to_die_boundary`` knows only the bounding box. The memory command pins, asked for on the
  notch's east-facing edge at x = 216.864 um, were put on the box's east edge at x = 433.728 um, inside the
  notch, with no error (throw-away netlist, 8 banks). The pin script now gives those pins their exact centre
  and size on the notch edge, without the option, and the floorplan check holds every pin to its edge.
- Global placement kept the cells on the L, except that its timing-driven buffering put 10 buffers on wires
  that cross the notch (throw-away netlist). A hard placement blockage over the notch brought this down to 2
  buffers in the real run, both within 2.5 um of the notch edge. Detailed placement finds no row there and
  moved both onto the L (0 placement failures). The floorplan check counts such cells but fails only on rows.
- Global routing covered the L with no overflow and left no route guide in the notch (below).

Run
---

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Time
   * - Synthesis
     - ``make synth`` (own script, 7 banks)
     - 4 min 15 s (Yosys 3 min 52 s)
   * - Floorplan, macros, taps, grid
     - ``make floorplan``
     - 2 min 5 s
   * - Global placement
     - ``make place`` (8 threads)
     - 8 min 50 s (global placement 8 min 14 s)
   * - Placement checks, early sign-off, floorplan check
     - part of ``make place``
     - about 3 min (early sign-off 2 min)
   * - Global routing (trial only)
     - ``global_route`` on the placed database, M2 to M7
     - 6 min 3 s (6 threads), after detailed placement

Global routing after detailed placement (trial session on the placed database, M2 to M7):

.. code-block:: text

   [INFO DPL-0005] ... Total Placement Failures:          0
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              973653        206193           21.18%             0 /  0 /  0
   M3             1185461        267370           22.55%             0 /  0 /  0
   M4              979379        155018           15.83%             0 /  0 /  0
   M5             1061789        112529           10.60%             0 /  0 /  0
   M6              993620        146851           14.78%             0 /  0 /  0
   M7              931019         20613            2.21%             0 /  0 /  0
   Total          6124921        908574           14.83%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 630601 um
   route guides 552093, inside the notch 0
   legalized cells in the notch 0

Placed timing at the slow corner, ideal clocks, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst slack (ps)
     - Worst endpoint
   * - clk
     - -36.3 (TNS -515.0)
     - ``u_tsb.count_q[15][4]$_DFFE_PP_/D``, from ``u_tsb.ack_q[0][25]$_DFF_P_``
   * - ring_clk
     - +4,739
     - ``u_ring.ring_in_ready_q$_SDFF_PN0_/D``
   * - resets (set_max_delay)
     - +358.6
     - ``ack0_ready``, from ``rst_n``

The five worst core paths all run from the registered acknowledgment ``u_tsb.ack_q[0]`` into the TSB
acknowledgment counters (``count_q[15][4]``, ``count_q[14][4]``, ``count_q[18][3]``, ``count_q[18][4]``,
``count_q[1][4]``), 22 cells deep with two placement buffers. No timing repair has run yet at this stage, so
these figures show where the logic is deep, not what the closed design will reach.

The early sign-off passed every check it runs:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 18 s
           note: only taps were judged, by the rows and by the 53399 of 53795 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 118 s
   PASS  constrained  19 of 19 items passed, 118 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  sdc          21 of 21 items passed, 119 s
   SIGNOFF PARTIAL kalij_dir (not signed off): 5 passed

The project's floorplan check on the same database:

.. code-block:: text

   check_floorplan: die 399.168 x 190.080 um, 6 vertices
   check_floorplan: L core 54379 um2, cells 8352 um2, macros 19867 um2
   check_floorplan: utilization 51.9% over the L core
   check_floorplan: taps in every channel checked, 0 rows in halos, 0 in the notch
   check_floorplan: not yet legal: 177 cells with their centre on a macro, 2 in the notch
   check_floorplan: 9394 scan flops, 0 flops without scan
   check_floorplan: PASS

Faults found on the way
-----------------------

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Fix
   * - ``check_place: FAIL supply pin output486/VDD is not on a POWER net``
     - buffers that global placement inserts get no supply connection
     - ``global_connect`` after global placement
   * - ``PSM-0038 Unconnected shape on net VSS ... layer: M6`` over the register files
     - the 6 um register files fell between M7 straps 10.8 um apart, so their M6 straps reached no VSS strap
     - M7 straps every 5.4 um
   * - ``Warning: There are 192 unconstrained endpoints.`` (``u_tsb.count_q[9][1]$_DFFE_PP_/SI`` and others)
     - an inferred clock gate whose enable became a tie-high cell after mapping; OpenSTA passes no edge through
       an ICG with ENA held at 1, so its registers were untimed
     - the scan swap removes such inferred gates and gives their registers the free clock
   * - ``DPL-0004 Placed in rows check failed (141)`` after detailed placement (end caps ``PHY_EDGE_ROW_280..315``)
     - the partial blockage that keeps rows free near the north-facing notch edge covers end caps, and the
       placement check rejects them
     - the blockage only steers global placement and is removed after it; ``check_placement`` is then clean
       after detailed placement (tried in a session on the placed database)
   * - ``PSM-0069 Check connectivity failed`` at global placement
     - placed cells are not on their rows yet
     - the grid is judged with ``check_power_grid -floorplanning``; supply pins are checked one by one

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First attempt
     - Final
   * - Channel, halo beside the channel
     - 17.28 um, 1.08 um
     - 15.12 um, 0.54 um (rows of 14.2 um keep their taps)
   * - Box at 7 banks
     - 416.448 x 194.400 um
     - 399.168 x 190.080 um
   * - Utilization over the L core at the floorplan
     - 48.2%
     - 51.5%
   * - Memory command pins in the notch
     - 66
     - 0
   * - Cells in the notch after global placement
     - 10 (throw-away netlist)
     - 2 (real netlist), 0 after legalization

Decision
--------

The die stays a true L. No fallback to a blocked bounding box is needed.

Not checked
-----------

- Detailed placement and global routing ran only in a trial session. The clock tree, detailed routing and the
  GDS have not been run on the L yet.
- The full ``make place`` run predates the removal of the reserve blockage after global placement. Global
  placement was then run again on the same floorplan with the change (8 min 8 s). It gave the same slack, and
  the placement and floorplan checks passed again. The early sign-off was not repeated on that database.
- ``make place`` took 24 minutes in all, over the 20 minutes that CI aims at (synthesis 4, global
  placement 8.5, checks and early sign-off 3).
- ``scan_en`` reaches 9,527 pins with no buffer after global placement, because case analysis holds it
  constant in the functional SDC. Repair after placement must buffer it.
- The height is set by the SRAM rows, not by utilization, so utilization starts at 51.5% rather than 52%.
- The M8 and M9 mesh is uniform. It is not yet denser over the SRAM rows, and no drop was computed.
- The SRAMs have typical views only, so every timing figure that passes through them is an estimate.
