# Kalij-DIR

Kalij-DIR is one slice of a server node controller's coherence directory. It is the home directory for a quarter of local
memory in a system of up to 32 sockets: a sparse full-map directory of 7 banks (two `fakeram_256x128` SRAMs each, 4 ways by
256 sets, SEC-DED per way), a fixed-latency read-modify-write pipeline that runs the coherence protocol at one request a
cycle, a 32-entry transaction buffer that counts snoop acknowledgments (payload in two `fakeregfile_32x46`), an invalidation
expander with two snoop channels, and a register ring on its own 100 MHz clock. It is built flat in ASAP7 at 900 MHz on an
L-shaped outline with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed slice: SRAM outlines blue, signal metals by layer, M8 and M9 straps pale](runs/img/sixth_pass_routed.png)

## Status

The RTL is frozen at commit 25b91a2, with two later changes for failing runs (ee48b7c, ECC_INJECT, and f83cc04, the
bank's assertions wait for a first reset; both recorded in the specification). The outline is a box of 399.168 x
190.080 um with an L core of 54,379 um2, at 52% utilization set at the floorplan.

The base is not signed off. Its latest full run is the sixth pass (`runs/sixth_pass.rst`), from an empty build folder
through detailed routing, the repair stage, the finish, our own checks and the sign-off command with `--record`, the
repair stage and everything after it at commit 49c2eed. Its verdict:

    SIGNOFF FAIL kalij_dir (not signed off): 25 passed; failed: routing, drc, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Routing and DRC are clean. The repair's nets are now routed by a plain `detailed_route` with every other wire
  kept (`runs/routed_repair.rst`), where the held wiring of the fourth pass left 170 routing violations and 12 deck
  markers. Both checks failed only on their pending rows, which are removed.
- Slack fails: setup -11.4 ps at SS on 6 endpoints (the worst a `result` register of bank 6) and hold -2.5 ps at FF on two
  write data pins of bank 4's SRAMs. The repair closed both on its own reading of the router's extracted database,
  and the final extraction misses them again. The repair stage now repeats extraction and repair on its routed
  result, up to three rounds, and buffers a hold miss that the repair leaves; no full pass has run that yet.
- Equivalence, gate-level simulation, LVS, the grid, static drop, slew, port register skew (`clocks`), power and
  every bench, coverage and mutant check pass.
- Core clock skew is 93.7 ps at SS and 63.3 ps at FF on the final database. Three attempts have missed the base's
  70 ps budget, and at SS it also misses the specification's 80 ps.

The revised floorplan's ECO ran on the fourth pass's final database (`runs/revised_floorplan_fourth_pass.rst`). It
moved the memory command pins to the notch's north-facing edge and added, moved or resized no standard cell, and the
clock tree is unchanged. Core skew is 86.3 ps at SS and 57.9 ps at FF, over the specification's 80 ps at SS. Its
sign-off run was stopped by a machine stop before it reached the routing, DRC, mutant and record checks, so the
revision has no verdict from the fourth pass, and it is not signed off. Every class that the run had reported before
the stop passed. The ECO was not run on the sixth pass. Its routing now uses the repair stage's plain routing, which
has not yet run on the ECO.

Release 1.0 is not made, because neither revision is signed off.

The figures below come from the sixth pass (commit 49c2eed) unless a row says otherwise; the bench figures come from its sign-off run.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Throughput on interleaved traffic | at least 1000 requests per kilocycle | 1000 | bench run `test=workload` |
| Rate under evictions with sharers | bound 30 / (13 + R) | 390 per kilocycle at R = 60 cycles (bound 411) | bench run `test=evict` |
| Coverage | 90% of lines and of branches | 100% and 99.7% (717 of 717 lines, 288 of 289 branches) | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | 100% of all, 95% of control (one survivor, shown unobservable in the specification; one more proved equivalent) | sign-off `mutants` |
| Cell count | about 50,000 (sizing rule sets `NUM_BANKS`) | 50,237 logic cells at 7 banks (54,179 after synthesis); 59,917 standard cells routed | sign-off `size`, `final-slvt` |
| Utilization over the L core | 52% at the floorplan | 53.4% routed | `final-floorplan` |
| SLVT share | at most 25% of cells | 12.6% of the routed cells | `final-slvt` |
| Core clock skew | within 80 ps; the base within 70 ps, to leave the ECO 10 ps | 93.7 ps at SS, 63.3 ps at FF (ours); open | `final-skew` |
| Port register skew | sign-off's limit, 55.55 ps | within the limit | sign-off `clocks` |
| Setup and hold, `clk` at 900 MHz | no negative slack at SS and FF | setup -11.4 ps at SS (6 endpoints), hold -2.5 ps at FF (2 endpoints) and +15.6 ps at SS, extracted, both modes; open | sign-off `slack` |
| Slew | 0.32 ns | no pin over | sign-off `electrical` |
| Routing | no overflow, no violation, signals on M2 to M7 | no overflow; no violation in sign-off's routing check | sign-off `routing` |
| DRC, LVS | no error beyond a stock block's | no marker beyond a stock block's in the 160 of 800 windows that the deck read; LVS passed (metal traced to the cells' pins, no device extraction in ASAP7) | sign-off `drc`, `lvs` |
| Static IR drop | 3% per rail, 2% of it the block's own | 1.15% on the worse rail | sign-off `ir` |
| Power on the workload | | 69.74 mW at TT (estimate: SRAM views are typical only) | sign-off `power` |
| No unknown control output after reset | four-state simulation | passes on the RTL and the final netlist | `xcheck`, `final-xcheck` |
| Scan chains shift | every chain | 21 chains shift with no wrong bit | `make finish` |
| Both revisions signed off | SIGNOFF PASS | base: FAIL (slack; routing and drc failed only on pending rows that are removed since); revision: no verdict from the sixth pass (its fourth-pass run was stopped); open | |

The open items, each with its figure and reason, are listed in `signoff/pending`. Besides them:

- The minimum core reset pulse is 38 `clk` periods, set by the ring node's synchronizer round trip. A shorter pulse
  with a register write held in the ring handshake lets the write land after the reset (DR-17). It is specified and
  tested, not removed, because the RTL is frozen.
- `test=stale_count_victim` resets the core for two periods, under that minimum, in a case where no ring access is in
  flight. It still catches the TSB counter mutant at only one point of its sweep.
- The synthesized netlist names the checkout's path in its source attributes, so the same RTL synthesized in another
  checkout gives a netlist that differs in text, and the flow's stages after synthesis run again.
- Extraction puts every core clock sink 28 to 72 ps earlier than the flow's estimate at SS, all of it in the tree
  above the leaf drivers, most on the register tree's branch buffers and least on the SRAM clock gates'
  branches (`runs/clock_arrivals.rst`, `make clock-arrivals`). So the SRAM clock pins come out late against the
  registers that feed them, which is where the router database misses hold, and the tree's balance, made on an
  estimate, is lost after routing. Balancing on the extracted database has not been tried.
- Each plain routing of the repair reads the whole die again and takes about 40 minutes of router time, however few
  nets changed. A new router session also finds about 1,700 spacing violations at untouched clock nets of the
  database that the router left clean; in the sixth pass it removed them in its fourth iteration. Their cause is not
  traced.
- In a second repair round on the sixth pass's result, hold repair read two misses of -2.5 ps as met without
  changing them, and a fresh read of the extraction showed them again. Why it reads them so is not traced. The stage
  now reads the extraction again before each hold step and buffers a pin that still misses; that has run only in a
  trial on one database.
- 28 of the 9,395 flip-flops on the sixth pass's final database are SLVT, where the specification keeps flip-flops
  LVT: the repair on the routed database swapped them without the flow's dont_use list. The repair stage applies it
  now, which only a trial on one database has run.
- The chain-splitting procedure is written twice, in `flow/scan_stitch.tcl` and `flow/scan_reorder.tcl`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `kalij_dir` |
| `tb/`, `model/` | self-checking testbench, four-state reset testbench, reference model, macro models, Murphi protocol models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and hooks: synthesis, floorplan, macros, pins, power grid, placement, scan and its restitch after the tree, clock tree, repair before and after routing, routing, finish, views, pictures |
| `eco/` | the revised floorplan's ECO: its stage on the base's final database, its SDC, the change list and 3% check, the clock-tree comparison and the budget check |
| `scripts/` | our own checks: floorplan and utilization over the L, SLVT share, clock skew, scan shift, four-state simulation, drop estimate, bump feed points; the wire estimate fitted to an extracted run |
| `signoff/` | sign-off configurations of the base and the revision, the locked limits, open items |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | run records with their pictures and report excerpts |
| `tests/cases/` | inputs that our own checks must fail on |

## Building and testing

The tools are those installed on the build machine: OpenROAD-flow-scripts (with OpenROAD and Yosys), Verilator, Icarus
Verilog, KLayout's Python module, `jq`, and the sign-off command `signoff`, which judges every result. `make model` also
needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks with the four-state simulation and its bad case, and beside them synthesis, floorplan and global placement with their checks, sign-off's early run and the floorplan check, and the floorplan check's own bad cases |
| `make function` | sign-off's design, bench, coverage and mutant checks |
| `make xcheck` | the four-state simulation of the RTL, and its bad case |
| `make model` | both Murphi models and their broken cases (outside CI, about 10 minutes) |
| `make synth`, `make floorplan`, `make place` | flow stages; each reruns only when the content of its inputs changed |
| `make cts`, `make route`, `make finish` | the stages after placement, with the skew check and its bad case, and the scan shift simulation and its bad case |
| `make repair` | the repair stage on the routed database: extraction in a session of its own, then slew, setup and hold repair on the extracted parasitics (setup by threshold swaps first, which keep their wires, and a buffer ahead of each pin whose hold the repair leaves), and, when a cell was added, moved or resized, a plain detailed routing of the changed nets with every other wire kept, in a session of its own; then the same again on the routed result, three rounds at most |
| `make clock-arrivals` | on the final database, every clock sink's and tree cell's arrival on the estimate and on the extraction at SS and FF, and where they part (`scripts/compare_arrivals.py`, with a bad case) |
| `make views` | the hand-off views: GDS, LEF abstract, Liberty at SS and FF (one session each), netlist, SPEF, SDC |
| `make eco`, `make eco-checks`, `make eco-views` | the revised floorplan's ECO on the base's final database (`FLOW_VARIANT=eco`), then its checks (skew, change list and 3% bound with a bad case, clock-tree comparison, budgets with a bad case) and its views |
| `make signoff` | everything above from the checkout to GDS, then side by side the views, the sign-off command in both modes (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), and our own checks on the final design (skew against the base's 70 ps budget, SLVT share and its bad case, floorplan and utilization, four-state simulation of the final netlist); then the ECO, its checks, views and sign-off (`signoff/kalij_dir_eco.toml`). `build/signoff_steps.txt` lists each step's outcome. Detailed routing and each sign-off run hold one lock (`build/heavy.lock`), because each takes about 30 GB. Flow stages run at 8 threads and detailed routing at 14. In the sixth pass, synthesis through detailed routing took 1 h 55 min, of which detailed routing took 59 min, the repair stage 50 min and the finish 5 min; the sign-off run comes on top |

The build folder is `build/`. CI runs `.ci/run`, which calls `make ci` (9 minutes on a clean clone of commit ebb855d with an empty HOME, run alone).
