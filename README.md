# Kalij-DIR

Kalij-DIR is one slice of a server node controller's coherence directory. It is the home directory for a quarter of local
memory in a system of up to 32 sockets: a sparse full-map directory of 7 banks (two `fakeram_256x128` SRAMs each, 4 ways by
256 sets, SEC-DED per way), a fixed-latency read-modify-write pipeline that runs the coherence protocol at one request a
cycle, a 32-entry transaction buffer that counts snoop acknowledgments (payload in two `fakeregfile_32x46`), an invalidation
expander with two snoop channels, and a register ring on its own 100 MHz clock. It is built flat in ASAP7 at 900 MHz on an
L-shaped outline with OpenROAD-flow-scripts and our own Tcl hooks. The revised top-level floorplan is delivered as an ECO
on the base's routed database: the memory command pins move to the notch's north-facing edge, and the request and
snoop budgets become 556 ps.

| Base | Revised floorplan |
|---|---|
| ![Routed base: SRAM outlines blue, signal metals by layer](runs/img/base_small.png) | ![Routed revision, memory command pins on the notch's north-facing edge](runs/img/revision_small.png) |

## Status

Both revisions are signed off, and release 1.1 delivers them (commit bdd432e, `runs/release_1_1.rst`). The eighth
pass (`runs/eighth_pass.rst`), one `make signoff SIGNOFF_ARGS=--record` from an empty build folder at commit e4dca5e,
gave SIGNOFF PASS for `kalij_dir` and `kalij_dir_eco`, and every one of our own checks passed on both, core skew
included: 64.0 ps at SS and 48.4 ps at FF on the base (budget 70 ps), 64.6 ps and 48.4 ps on the revision with its
tree frozen (limit 80 ps). The routed clock balance of the repair stage closed it, after three attempts before
routing had missed. The release runs (`signoff run --release` on both configurations at bdd432e, whose flow stages
hash the same as e4dca5e's) gave SIGNOFF PASS for both, with all 17 recorded figures matching.

| Release | Commit | Databases | Signed off |
|---|---|---|---|
| 1.0 (`runs/release_1_0.rst`) | 2d5b206 | seventh pass | neither revision: core skew 93.4 and 93.8 ps at SS |
| 1.1 (`runs/release_1_1.rst`) | bdd432e | eighth pass | both revisions |

Each release builds from its own commit with `make signoff`. `doc/integration.rst` lists what changes for the chip
team from 1.0 to 1.1.

The RTL is frozen at commit 25b91a2, with two later changes for failing runs (ee48b7c, ECC_INJECT, and f83cc04, the
bank's assertions wait for a first reset; both recorded in the specification). The outline is a box of 399.168 x
190.080 um with an L core of 54,379 um2, at 52% utilization set at the floorplan.

Both columns come from release 1.1: the release runs at commit bdd432e on the eighth pass's databases (flow of
commit e4dca5e), whose figures equal those of the pass's `--record` runs. The bench figures come from the release
runs, and the own checks' figures from the eighth pass.

| Target | Limit | Base | Revised floorplan | Where |
|---|---|---|---|---|
| Verdict of the sign-off command | SIGNOFF PASS | SIGNOFF PASS, also with `--release` | SIGNOFF PASS, also with `--release` | `signoff run` |
| Signed off (command and our own checks) | both revisions | yes | yes | |
| Throughput on interleaved traffic | at least 1000 requests per kilocycle | 1000 | 1000 | bench run `test=workload` |
| Rate under evictions with sharers | bound 30 / (13 + R) | 390 per kilocycle at R = 60 cycles (bound 411) | 390 | bench run `test=evict` |
| Coverage | 90% of lines and of branches | 100% and 99.7% (717 of 717 lines, 288 of 289 branches) | the same | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | 100% of all, 95% of control (one survivor, shown unobservable in the specification; one more proved equivalent) | the same | sign-off `mutants` |
| Cell count | about 50,000 (sizing rule sets `NUM_BANKS`) | 50,237 logic cells at 7 banks (54,179 after synthesis); 59,887 standard cells routed | 59,887 | sign-off `size`, `final-slvt` |
| Utilization over the L core | 52% at the floorplan | 53.4% routed | unchanged (no cell moved) | `final-floorplan` |
| SLVT share | at most 25% of cells | 12.6% of the routed cells, no SLVT flip-flop | unchanged | `final-slvt` |
| Core clock skew | within 80 ps; the base within 70 ps, to leave the ECO 10 ps | 64.0 ps at SS, 48.4 ps at FF (92.4 and 62.8 ps before the routed balance) | 64.6 ps at SS, 48.4 ps at FF | `final-skew`, `eco-skew` |
| Clock tree frozen by the ECO | no clock cell added, removed, resized or moved | | none of 2,476; arrivals within 1.3 ps | `eco-clock-tree` |
| Cells added or moved by the ECO | at most 3% of the base's | | 0 of 59,887; the ECO's own repair on its extraction found nothing negative | `eco-changes` |
| Request and snoop budgets | base 444 ps and 467 ps; revision 556 ps | met in sign-off's `slack` | request +116.7 ps, snoop +204.1 ps at SS, timed at 556 ps | sign-off `slack`, `eco-clock-tree`, `eco-budgets` (the command cannot bind 556 ps: pending `tool:` row) |
| Port register skew | sign-off's limit, 55.55 ps | 37.3 ps at SS | 38.0 ps at SS | sign-off `clocks` |
| Setup and hold, `clk` at 900 MHz | no negative slack at SS and FF | setup +4.81 ps at SS, hold +3.04 ps at FF, extracted, both modes | setup +4.72 ps, hold +2.76 ps | sign-off `slack` |
| Slew | 0.32 ns | no pin over (worst 0.290 ns) | no pin over | sign-off `electrical` |
| Routing | no overflow, no violation, signals on M2 to M7 | no violation in sign-off's routing check | no violation | sign-off `routing` |
| DRC, LVS | no error beyond a stock block's | no marker beyond a stock block's in the 160 of 800 windows that the deck read; LVS passed (metal traced to the cells' pins, no device extraction in ASAP7) | the same | sign-off `drc`, `lvs` |
| Static IR drop | 3% per rail, 2% of it the block's own | 1.15% on the worse rail (VDD) | 1.15% | sign-off `ir` |
| Power on the workload | | 69.75 mW at TT (estimate: SRAM views are typical only) | 69.76 mW | sign-off `power` |
| No unknown control output after reset | four-state simulation | passes on the RTL and the final netlist | the netlist is the base's | `xcheck`, `final-xcheck` |
| Scan chains shift | every chain | 21 chains shift with no wrong bit | the netlist is the base's | `make finish` |
| Equivalence | the ECO netlist against the base | | outputs, registers, clocks, resets and macro inputs proved equal to the synthesized netlist (scan_en at 0); no logic, placement or clock tree change against the base's database (`frozen`) | sign-off `equiv`, `frozen` |

The repair stage now holds setup to 4 ps on the extracted database, the most that the revised floorplan's routing
took from a base path in the seventh pass (specification, Repair margins). In the eighth pass the revision's routing
took 0.1 ps of it.

The open items, each with its figure and reason, are listed in `signoff/pending`. Besides them:

- The minimum core reset pulse is 38 `clk` periods, set by the ring node's synchronizer round trip. A shorter pulse
  with a register write held in the ring handshake lets the write land after the reset (DR-17). It is specified and
  tested, not removed, because the RTL is frozen.
- `test=stale_count_victim` sweeps its eviction with the 38-period minimum pulse and again with a two-period pulse,
  the shortest that resets the core domain completely. The TSB counter mutant that leaves reset with the protocol
  stage's count is caught at one point of the short sweep only. With the minimum pulse it behaves as the design,
  because that count is zero after about four cycles of reset (specification, bench runs).
- Extraction puts every core clock sink 28 to 72 ps earlier than the flow's estimate at SS, all of it in the tree
  above the leaf drivers (`runs/clock_arrivals.rst`, `make clock-arrivals`). The tree is still balanced on the
  estimate, and the repair stage restores the balance after routing with six buffers ahead of the early branches.
  These delay the port registers behind them, so the clock arrival at the request, response and acknowledgment
  registers is about 28 ps later at SS than in release 1.0 (`doc/integration.rst`, `make port-latency`).
- Each plain routing of the repair reads the whole die again and takes 32 to 40 minutes of router time, however few
  nets changed. A new router session also finds 660 to 2,100 spacing violations in its first iterations at places
  that the repair did not touch, which it removes within seven iterations. Their cause is not traced. With four
  such routings in the base and one or two in the revision, a full `make signoff` from an empty build folder takes
  about six hours on the build machine, and the release runs come on top.
- The repair stage counts the nets without wires after each of its steps and routes all of them. Threshold swaps
  left 12 nets without wires in a trial on the seventh pass and none in the eighth pass's first round, so the
  comment in `flow/timing_eco.tcl` that every swap takes its cell's wires overstates it. It is left as it is until
  the next change to that script, because any change to it runs the repair stage again.
- Sign-off's `rtl` check, which compares the RTL with the synthesized netlist (`scan_en` at 0), rests 1,757 of its
  30,934 compare points, the banks' `stored_partner` registers, on 20,000 random cycles rather than a proof. It
  passes, and says so in a note in every run.
- Hold repair can read a miss as met without changing anything (in the revision's stage on `mem_cmd_ready`, and on
  the sixth pass's second round). The repair stage reads the extraction again before each hold step and buffers a pin
  that still misses.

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
| `make repair` | the repair stage on the routed database: a buffer ahead of each early clock branch, chosen on the router database's extraction and routed as below; then extraction in a session of its own, then slew, setup and hold repair on the extracted parasitics (setup to 4 ps by threshold swaps first, then sizing and buffers; hold to 3 ps, with a buffer ahead of each pin whose hold the repair leaves), and, when a cell was added or resized or a net lost its wires, a plain detailed routing of those nets with every other wire kept, in a session of its own; then the same again on the routed result, three rounds at most. Each extraction's core skew is logged at SS and FF |
| `make clock-arrivals` | on the final database, every clock sink's and tree cell's arrival on the estimate and on the extraction at SS and FF, and where they part (`scripts/compare_arrivals.py`, with a bad case) |
| `make port-latency` | on the final database, or another with `PORT_LATENCY_ODB` and `PORT_LATENCY_SPEF`, the clock arrival at each interface's port registers at SS and FF |
| `make views` | the hand-off views: GDS, LEF abstract, Liberty at SS and FF (one session each), netlist, SPEF, SDC |
| `make eco`, `make eco-checks`, `make eco-views` | the revised floorplan's ECO on the base's final database (`FLOW_VARIANT=eco`), then its checks (skew, change list and 3% bound with a bad case, clock-tree comparison, budgets with a bad case) and its views |
| `make signoff` | everything above from the checkout to GDS, then side by side the views, the sign-off command in both modes (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), and our own checks on the final design (skew against the base's 70 ps budget, SLVT share and its bad case, floorplan and utilization, four-state simulation of the final netlist); then the ECO, its checks, views and sign-off (`signoff/kalij_dir_eco.toml`). `build/signoff_steps.txt` lists each step's outcome. Detailed routing and each sign-off run hold one lock (`build/heavy.lock`), because each takes about 30 GB. Flow stages run at 8 threads and detailed routing at 14. In the eighth pass, synthesis through detailed routing took 1 h 16 min, of which detailed routing took 46 min, the repair stage 2 h 55 min (the skew trim and three rounds), the finish 6 min and the base's sign-off run 23 min |

The build folder is `build/`. CI runs `.ci/run`, which calls `make ci` (8 minutes, 492 s, on a clean clone of commit c0ecaf0 with an empty HOME).
