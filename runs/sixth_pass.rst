Sixth full pass
===============

The sixth pass is a rebuild from an empty build folder, because the build machine's cache was gone again. Its stages up
to detailed routing have the inputs of the fifth pass, and detailed routing ran at 14 threads. The repair stage is new:
the held wiring of the earlier passes is gone, and ``flow/route_plain.tcl`` routes the repair's nets with a plain
``detailed_route`` in which every other net keeps its wire as regular wiring. Setup is repaired by threshold swaps
first, which keep their wires.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figure
   * - synthesis to placement
     - 16 min
     -
   * - tree
     - 14 min
     - skew 68.9 ps at SS and 40.5 ps at FF (placement estimate), as in the fourth and fifth passes
   * - global routing with its repair
     - 25 min
     - setup +25.0 ps and hold +10.0 ps, the repair margins; 559 hold buffers
   * - detailed routing at 14 threads
     - 59 min
     - 0 violations after 7 passes (21,446, 3,230, 2,409, 70, 4, 4, 0), peak 32.1 GB, the fifth pass's sequence
   * - extraction of the router's database
     - 1 min
     - setup -38.5 ps, hold -12.0 ps, 3 slew violations, as in the fourth and fifth passes
   * - repair on the extracted parasitics
     - 7 min
     - 117 cells added (105 hold and 12 slew buffers), 1 resized, 37 threshold swaps; 118 cells moved, added or
       resized and 237 nets to route
   * - routing of the repair's nets (``flow/route_plain.tcl``)
     - 43 min
     - 237 nets; router clean after 6 iterations (2,158, 1,716, 1,699, 5, 1, 1, 0), peak 33.2 GB
   * - finish, GDS and scan shift
     - 9 min
     - extracted setup -11.4 ps at SS (6 endpoints, TNS -32.5 ps), hold -2.5 ps at FF (2 endpoints); 21 chains shift

Detailed routing ran at 14 threads against 12 in the fifth pass and took 59 minutes against 2 h 31 min, on a build
machine that was faster throughout (the tree took 14 minutes against 21.5). It gave the fifth pass's violation count
at every pass.

Where extraction misses
-----------------------

The extracted router database misses hold only at SRAM inputs, and setup only at the result registers of one bank.
The 87 hold endpoints at FF are all write data, chip enable and address pins of the SRAMs of banks 3 and 4, and the
24 setup endpoints at SS are all ``gen_bank[6].u_bank.result`` registers:

.. code-block:: text

   gen_bank[3].u_bank.u_ram_hi.u_macro/wd_in[60] (fakeram_256x128)  349.39  337.40  -11.99 (VIOLATED)
   gen_bank[4].u_bank.u_ram_hi.u_macro/ce_in (fakeram_256x128)  335.32  323.38  -11.94 (VIOLATED)
   gen_bank[4].u_bank.u_ram_lo.u_macro/ce_in (fakeram_256x128)  334.24  325.48   -8.76 (VIOLATED)
   ...
   gen_bank[6].u_bank.result[104]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1417.63 1456.09  -38.46 (VIOLATED)
   gen_bank[6].u_bank.result[119]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1411.26 1447.59  -36.33 (VIOLATED)

On the worst hold path the SRAM clock pin of bank 3 arrives at 294.6 ps at FF and the launching register in the
protocol stage at 204.9 ps, 90 ps apart, with the SRAM's 50 ps hold on top. After the tree, on the placement estimate,
every core sink arrived between 256.5 and 297.0 ps at FF, so the gap between global routing and extraction lies in
the clock arrivals more than in the data paths. Fitted on this pass's extraction with ``scripts/wire_rc_fit.py``, the
routed clock nets have 50.1 ohm/um and 0.158 fF/um, vias included, while the tree and the repairs before routing
estimate them as M5 wire (19.3 ohm/um and 0.172 fF/um). A higher resistance alone would make the routed arrivals later,
and the launching register above arrives earlier, so the fit does not explain this path by itself. The arrivals of
every sink on the tree's estimate and on the extraction have not been compared yet, and that comparison comes before
the next attempt at the skew class.

Repair
------

Setup closed with 37 threshold swaps alone, where the fourth pass also resized 5 cells and added a buffer. 28 of the
swaps went to scan flip-flops, which the specification keeps LVT, because the repair session did not apply the flow's
dont_use list; it does now (8e1c471). A swap
keeps the cell's outline and pins (the L and SL views differ only in their threshold layers), so its wires stay.
Hold took the same 105 buffers as before and slew 12 buffers and one resized register
(``gen_bank[0].u_bank.result[59]``, SDFHx1 to SDFHx2), whose clock net was routed again with the other 236 nets.

Two failures on the way, both fixed before the stage ran again:

- The first repair run routed the nets of the 37 swapped cells again as well, a clock net among them (352 nets), and
  the router's session stopped at ``ODB-0370 Attempt to disconnect term A of dont_touch instance clkload129``. Swaps
  now keep their wires and their place (6c338f1), and the session lifts dont_touch while it marks a net for the global
  router (6c338f1, 8e1559e).
- The router of the second run had a bound of 30 iterations, and after three of them 1,096 M1 and 587 M2 spacing
  violations, most at clock nets in places that the repair did not touch, had not changed. It was stopped, and the
  third run had a bound of six (49c2eed). In that run the router removed them in its fourth iteration
  (``runs/routed_repair.rst``), so the bound did not cut it short. It is ten since.

Timing after the repair's routing
---------------------------------

The repair closed setup and hold on the extracted router database, but the finish's extraction of the routed repair
misses both again:

.. code-block:: text

   worst slack max -11.4
   worst slack min -2.5
   tns max -32.5
   gen_bank[6].u_bank.result[135]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1397.2 1408.7  -11.4 (VIOLATED)
   gen_bank[4].u_bank.u_ram_hi.u_macro/wd_in[60] (fakeram_256x128)  336.3  333.9   -2.5 (VIOLATED)

The setup misses are again bank 6's result registers, and the hold misses two write data pins of bank 4's SRAMs,
whose paths already carry a repair buffer (``hold14023``). The repair stage's own report after its edits, with
placement estimates on the changed nets, read -10.7 ps and -1.9 ps, so the misses were there before the routing, and
the routing changed them little. The second-round trial below shows hold repair reading such misses as met. Every
cell on the failing hold path is LVT, and the flow loads no slower threshold, so a threshold swap cannot mend it.

Core skew on the final database is 93.7 ps at SS and 63.3 ps at FF (``final-skew``), against 88.2 ps and 60.5 ps in
the fourth pass.

Sign-off
--------

Our own checks and the sign-off command ran on the final database at commit 49c2eed, with ``SIGNOFF_ARGS=--record``,
which renewed ``runs/signoff.csv``:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 375 s
           fail setup/func/SS: -0.011439 ns (at least 0), gen_bank[6].u_bank.data_row[101]$_DFF_P_/QN to gen_bank[6].u_bank.result[135]$_SDFF_PP0_/D; 6 of 20943 endpoints miss, by 0.03253 ns in all
           fail hold/func/FF: -0.002456 ns (at least 0), u_protocol.writeback[60]$_DFF_P_/QN to gen_bank[4].u_bank.u_ram_hi.u_macro/wd_in[60]; 2 of 20886 endpoints miss, by 0.004541 ns in all
   FAIL  routing      6 of 7 items passed, 1275 s
           fail pending/*: nothing fails under the pending row kalij_dir:routing: remove the row
   FAIL  drc          3 of 4 items passed, 2018 s
           fail pending/*: nothing fails under the pending row kalij_dir:drc: remove the row
   SIGNOFF FAIL kalij_dir (not signed off): 25 passed; failed: routing, drc, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing and DRC are both clean for the first time. Sign-off's routing check finds no violation, and the deck finds
no marker in the 160 windows that it read beyond the 15 rules that stock blocks break too, which it does not judge.
Both fail only on their pending rows, which are removed now. Sign-off's slack equals the finish's own extraction to the picosecond. Everything else passed: equivalence,
gate-level simulation, LVS, the grid, static drop, electrical, clocks, crossings, power and every bench, coverage and
mutant check.

.. list-table::
   :header-rows: 1

   * - Class
     - Fourth pass
     - Sixth pass
   * - setup at SS, sign-off
     - +9.5 ps
     - -11.4 ps (6 endpoints)
   * - hold at FF, sign-off
     - +2.5 ps
     - -2.5 ps (2 endpoints)
   * - sign-off routing check
     - 170 violations
     - none
   * - deck markers in the 160 windows read
     - 12
     - none
   * - core skew at SS / FF (``final-skew``)
     - 88.2 ps / 60.5 ps
     - 93.7 ps / 63.3 ps
   * - repair: cells added / resized / swapped, nets routed again
     - 118 / 5 / 11, 2,670
     - 117 / 1 / 37, 237
   * - power on the workload (TT)
     - 69.73 mW
     - 69.74 mW
   * - cell area (sign-off)
     - 8,936 um2
     - 8,936 um2

Own checks on the final database: scan shift through all 21 chains, the SLVT share, the floorplan and utilization
check and the four-state simulation of the RTL and the final netlist passed, and ``final-skew`` failed at 93.7 ps at
SS against 70 ps. The slow corner's failure stopped the fast one in that run; the step now runs both corners before
it judges, and the fast corner, run afterwards on the same database, read 63.3 ps. The views were written.

Second round, trial
-------------------

A second round of extraction and repair ran in a scratch copy of the routed repair (5_2_route.odb). It closed setup
with 5 threshold swaps, but hold repair read the two -2.5 ps misses as met without changing them, while a fresh read
of the extraction showed them again:

.. code-block:: text

   [INFO RSZ-0046] Found 2 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -2.456 |  -4.542 | gen_bank[4].u_bank.u_ram_hi.u_macro/wd_in[60]
       final |       0 |       0 |            0 |    +0.0% |   2.523 |   0.000 | gen_bank[3].u_bank.u_ram_hi.u_macro/wd_in[10]

The repair stage now reads the extraction again before each hold step and buffers each pin that still misses
(bfa020f). On the same copy that gave:

.. code-block:: text

   timing_eco: hold -2.5 ps left at gen_bank[4].u_bank.u_ram_hi.u_macro/wd_in[60], buffered
   timing_eco: hold -2.1 ps left at gen_bank[4].u_bank.u_ram_lo.u_macro/wd_in[60], buffered
   timing_eco: 8 cells added, 0 resized, 5 threshold voltage swaps
   timing_eco: after repair
   worst slack max 0.2
   worst slack min 3.2

with placement estimates on the 15 nets that must be routed again. With the dont_use list applied as well
(8e1c471), the same round closed setup with 8 swaps, none on a flip-flop, and read +0.1 ps setup and +3.2 ps hold. The stage runs such rounds on its own routed
result, three at most (6ef5ef5).

The repaired copy has 35 nets without wires where the repair counted 15 nets whose wires it removed. Among the other
20 are two leaf clock nets of bank 6 (``clknet_leaf_4_gen_bank[6].u_bank.data_clk`` and
``clknet_leaf_12_gen_bank[6].u_bank.data_clk``); which step of the repair took their wires is not traced. The routing
of that second round was started in the scratch copy and stopped in its pin access, to land the session's work.

.. image:: img/sixth_pass_routed.png
   :width: 600

What did not run
----------------

The revised floorplan's ECO, its checks, views and sign-off did not run on this pass, and the second repair round
was not routed. The repair stage now runs up to three rounds (6ef5ef5), which no full pass has run yet.
