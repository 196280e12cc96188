# Kalij-DIR

Kalij-DIR is one slice of a server node controller's coherence directory. It is the home directory for a quarter of local
memory in a system of up to 32 sockets: a sparse full-map directory of 7 banks (two `fakeram_256x128` SRAMs each, 4 ways by
256 sets, SEC-DED per way), a fixed-latency read-modify-write pipeline that runs the coherence protocol at one request a
cycle, a 32-entry transaction buffer that counts snoop acknowledgments (payload in two `fakeregfile_32x46`), an invalidation
expander with two snoop channels, and a register ring on its own 100 MHz clock. It is built flat in ASAP7 at 900 MHz on an
L-shaped outline with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed slice: SRAM outlines blue, signal metals by layer, M8 and M9 straps pale](runs/img/fourth_pass_routed.png)

## Status

The RTL is frozen at commit 25b91a2, with two later changes for failing runs (ee48b7c, ECC_INJECT, and f83cc04, the
bank's assertions wait for a first reset; both recorded in the specification). The outline is a box of 399.168 x
190.080 um with an L core of 54,379 um2, at 52% utilization set at the floorplan.

The base is not signed off. Its latest full run is the fourth pass (`runs/fourth_pass.rst`): the third pass's
placement, the tree of the third skew attempt, detailed routing, the repair stage, finish, our own checks and the
sign-off command, the last three at commit 839d61a, with `--record` (the record file it renewed was lost with the
build machine, so `runs/signoff.csv` still holds the third pass's figures). Its verdict:

    SIGNOFF FAIL kalij_dir (not signed off): 25 passed; failed: routing, drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- Setup, hold, slew, port register skew (`clocks`), the power grid, static drop, power, LVS, equivalence and every
  bench, coverage and mutant check pass.
- `routing` (170 violations) and `drc` (12 markers) fail where the repair stage routed beside wires that it held.
  The check that should have caught them ran in the router's own session and saw what the router saw; run in a
  fresh session on the same database it finds 172 such markers. The flow now runs it in a session of its own after
  each round (`runs/routed_repair.rst`). A fifth pass from an empty build folder at commit 36ba30f
  (`runs/fifth_pass.rst`) repeated the fourth up to the repair stage and was stopped in it. Its check in a session of its own
  found 177 markers between new and held nets after the first round, as sign-off did on the fourth pass, but the
  second round, which routes their 191 nets, had not ended when the pass was stopped.
- Core clock skew is 88.2 ps at SS and 60.5 ps at FF on the final database, against 118.7 ps at SS in the third
  pass. Three attempts have missed the base's 70 ps budget, and at SS it also misses the specification's 80 ps.

The revised floorplan's ECO ran on the fourth pass's final database (`runs/revised_floorplan_fourth_pass.rst`). It
moved the memory command pins to the notch's north-facing edge and added, moved or resized no standard cell, and the
clock tree is unchanged. Core skew is 86.3 ps at SS and 57.9 ps at FF, over the specification's 80 ps at SS. Its
sign-off run was stopped by a machine stop before it reached the routing, DRC, mutant and record checks, so the
revision has no verdict from the fourth pass, and it is not signed off. Every class that the run had reported before
the stop passed.

Release 1.0 is not made, because neither revision is signed off.

The figures below come from the fourth pass unless a row says otherwise; the bench figures come from its sign-off run.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Throughput on interleaved traffic | at least 1000 requests per kilocycle | 1000 | bench run `test=workload` |
| Rate under evictions with sharers | bound 30 / (13 + R) | 390 per kilocycle at R = 60 cycles (bound 411) | bench run `test=evict` |
| Coverage | 90% of lines and of branches | 100% and 99.7% (717 of 717 lines, 288 of 289 branches) | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | 100% of all, 95% of control (one survivor, shown unobservable in the specification; one more proved equivalent) | sign-off `mutants` |
| Cell count | about 50,000 (sizing rule sets `NUM_BANKS`) | 50,237 logic cells at 7 banks (54,179 after synthesis); 59,918 standard cells routed | sign-off `size`, `final-slvt` |
| Utilization over the L core | 52% at the floorplan | 53.4% routed | `final-floorplan` |
| SLVT share | at most 25% of cells | 12.6% of the routed cells | `final-slvt` |
| Core clock skew | within 80 ps; the base within 70 ps, to leave the ECO 10 ps | 88.2 ps at SS, 60.5 ps at FF (ours); open | `final-skew` |
| Port register skew | sign-off's limit, 55.55 ps | within the limit | sign-off `clocks` |
| Setup and hold, `clk` at 900 MHz | no negative slack at SS and FF | setup +9.5 ps at SS, hold +2.5 ps at FF and +15.4 ps at SS, extracted, both modes | sign-off `slack` |
| Slew | 0.32 ns | no pin over | sign-off `electrical` |
| Routing | no overflow, no violation, signals on M2 to M7 | no overflow; sign-off's routing check 170 violations, all between a net that the repair routed and one that it held; open | sign-off `routing` |
| DRC, LVS | no error beyond a stock block's | 12 markers (M4 and M5 spacing) in the 160 of 800 windows that the deck read, at the same places; LVS passed (metal traced to the cells' pins, no device extraction in ASAP7) | sign-off `drc`, `lvs` |
| Static IR drop | 3% per rail, 2% of it the block's own | 1.15% on the worse rail | sign-off `ir` |
| Power on the workload | | 69.73 mW at TT (estimate: SRAM views are typical only) | sign-off `power` |
| No unknown control output after reset | four-state simulation | passes on the RTL and the final netlist | `xcheck`, `final-xcheck` |
| Scan chains shift | every chain | 21 chains shift with no wrong bit | `make finish` |
| Both revisions signed off | SIGNOFF PASS | base: FAIL (routing, drc); revision: no verdict, its run was stopped; open | |

The open items, each with its figure and reason, are listed in `signoff/pending`. Besides them:

- The minimum core reset pulse is 38 `clk` periods, set by the ring node's synchronizer round trip. A shorter pulse
  with a register write held in the ring handshake lets the write land after the reset (DR-17). It is specified and
  tested, not removed, because the RTL is frozen.
- `test=stale_count_victim` resets the core for two periods, under that minimum, in a case where no ring access is in
  flight. It still catches the TSB counter mutant at only one point of its sweep.
- The synthesized netlist names the checkout's path in its source attributes, so the same RTL synthesized in another
  checkout gives a netlist that differs in text, and the flow's stages after synthesis run again.
- Extraction of the router's database read setup 45 ps worse in the fourth pass than in the third on the same
  placement; the repair stage closed it, but the gap between the global-route estimate and extraction on the bank
  `result` paths is not explained.
- The repair stage frees every net with wires up to M4 within 0.5 um of a changed cell; for 134 changed cells that
  was 2,388 nets, and their first round took 27.5 minutes.
- The held wiring's pins lose the access points that the first router wrote, so a later router session finds them
  again.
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
| `make repair` | the repair stage on the routed database: extraction in a session of its own, then slew, setup and hold repair on the extracted parasitics, and detailed routing of the changed nets with the rest of the wiring held, in rounds of a session each, when a cell was added or resized |
| `make views` | the hand-off views: GDS, LEF abstract, Liberty at SS and FF (one session each), netlist, SPEF, SDC |
| `make eco`, `make eco-checks`, `make eco-views` | the revised floorplan's ECO on the base's final database (`FLOW_VARIANT=eco`), then its checks (skew, change list and 3% bound with a bad case, clock-tree comparison, budgets with a bad case) and its views |
| `make signoff` | everything above from the checkout to GDS, then side by side the views, the sign-off command in both modes (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), and our own checks on the final design (skew against the base's 70 ps budget, SLVT share and its bad case, floorplan and utilization, four-state simulation of the final netlist); then the ECO, its checks, views and sign-off (`signoff/kalij_dir_eco.toml`). `build/signoff_steps.txt` lists each step's outcome. Detailed routing and each sign-off run hold one lock (`build/heavy.lock`), because each takes about 30 GB. Flow stages run at 8 threads and detailed routing at 12. In the fifth pass on the present build machine, synthesis through detailed routing took 4 h 5 min, of which detailed routing took 2 h 31 min; the repair stage, the finish and the sign-off runs come on top |

The build folder is `build/`. CI runs `.ci/run`, which calls `make ci` (25.5 minutes on a clean clone of commit 36ba30f, run beside the fifth pass's synthesis and placement).
