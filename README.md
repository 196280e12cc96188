# Kalij-DIR

Kalij-DIR is one slice of a server node controller's coherence directory. It is the home directory for a quarter of local
memory in a system of up to 32 sockets: a sparse full-map directory of 7 banks (two `fakeram_256x128` SRAMs each, 4 ways by
256 sets, SEC-DED per way), a fixed-latency read-modify-write pipeline that runs the coherence protocol at one request a
cycle, a 32-entry transaction buffer that counts snoop acknowledgments (payload in two `fakeregfile_32x46`), an invalidation
expander with two snoop channels, and a register ring on its own 100 MHz clock. It is built flat in ASAP7 at 900 MHz on an
L-shaped outline with OpenROAD-flow-scripts and our own Tcl hooks. The revised top-level floorplan is delivered as an ECO
on the base's routed database: the memory command pins move to the notch's north-facing edge, and the request and
snoop budgets become 556 ps. Release 1.2 adds a functional ECO to both revisions that removes most of the core reset's
minimum pulse width (DR-17).

| Base | Revised floorplan |
|---|---|
| ![Routed base: SRAM outlines blue, signal metals by layer](runs/img/base_small.png) | ![Routed revision, memory command pins on the notch's north-facing edge](runs/img/revision_small.png) |

## Status

Release 1.2 delivers both revisions with the DR-17 fix, made by a functional ECO on release 1.1's routed databases
(`runs/release_1_2.rst`). The core now stays in reset while the ring node holds a register access in its handshake, and
the minimum low time of `rst_n` falls from 38 to 22 `clk` periods, for a `ring_clk` period of at most 10.55 ns. One
`make signoff SIGNOFF_ARGS=--record` at 837854e passed every step: SIGNOFF PASS for both configurations (31 checks each, `faults` and `rebuilt` among them) and every
one of our own checks on both revisions. The release runs with `--release` at 6baaaf8 then gave SIGNOFF PASS for both
(32 checks each, the record's 17 figures matched). That `make signoff` reused the base's and both ECO stages' databases
from the build folder, whose content stamps were unchanged; it has not run from an empty build folder for release 1.2
(release 1.1's base stages, which it reuses, were built from an empty folder in about six hours).

| Release | Commit | Databases | Signed off |
|---|---|---|---|
| 1.0 (`runs/release_1_0.rst`) | 2d5b206 | seventh pass | neither revision: core skew 93.4 and 93.8 ps at SS |
| 1.1 (`runs/release_1_1.rst`) | bdd432e | eighth pass | both revisions |
| 1.2 (`runs/release_1_2.rst`) | 6baaaf8 (release runs; `make signoff` record at 837854e) | release 1.1's, with the reset-hold ECO | both revisions |

Each release builds from its own commit with `make signoff`. `doc/integration.rst` lists what changes for the chip
team from one release to the next.

The RTL in `rtl/` is release 1.1's and stays as it is, so that `make` rebuilds release 1.1's routed databases from it
without the repository's history. Release 1.2's change is `eco/reset_hold.patch`, which `make reset-hold-rtl` applies
to a copy in `build/reset_hold/rtl`. Every function check, the four-state simulation and sign-off's `rtl` check run on that
copy. Sign-off's `equiv` takes release 1.1's synthesis with the same change applied (`eco/reset_hold_netlist.py`), because
a fresh synthesis of the changed RTL differs throughout and left 1,725 registers undecided. The RTL was frozen at commit 25b91a2, with two later changes for failing
runs (ee48b7c and f83cc04) and the reset-hold patch, each recorded with its reason in the specification. The outline is
a box of 399.168 x 190.080 um with an L core of 54,379 um2, at 52% utilization set at the floorplan.

Both columns come from the `--release` runs of `kalij_dir` and `kalij_dir_eco` at commit 6baaaf8 on release 1.2's
databases, and the own checks' figures of both columns from the `make signoff` steps at 837854e on the same databases
(`runs/release_1_2.rst`). Since then the documents and the bench have changed, and the design has not: the core reset's
minimum was derived again (22 periods, `runs/core_reset_minimum.rst`), and `test=core_reset_min` was extended. The
bench, coverage and mutant figures below come from `make function` at bf85ceb, and sign-off's `faults` passed there
with the new fault. Sign-off's netlist simulations (`gatesim`) have not run with the extended bench, because they need
the flow's databases, which this machine has not rebuilt.

| Target | Limit | Base | Revised floorplan | Where |
|---|---|---|---|---|
| Verdict of the sign-off command | SIGNOFF PASS | SIGNOFF PASS with `--release` (32 passed; `faults`, `rebuilt` and `record` pass) | SIGNOFF PASS with `--release` (32 passed; `faults`, `rebuilt` and `record` pass) | `signoff run` |
| Signed off (command and our own checks) | both revisions | yes | yes | |
| Throughput on interleaved traffic | at least 1000 requests per kilocycle | 1000 | 1000 | bench run `test=workload` |
| Rate under evictions with sharers | about 30 / (13 + R), an estimate | 390 per kilocycle at R = 60 cycles (estimate 411) | 390 | bench run `test=evict` |
| Core reset, minimum low time | the interface's 22 periods (38 in release 1.1) | `test=core_reset_min` passes at 22 periods, with writes that the ring node takes in the first two ring periods of the reset at `ring_clk` periods of 10 and 10.55 ns, and fails at 20 (`runs/core_reset_minimum.rst`); the four reset tests pass; sign-off's `faults` plants release 1.1's reset and the bench fails | the same RTL | sign-off `bench`, `faults` |
| Coverage | 90% of lines and of branches | 100% and 99.7% (717 of 717 lines, 288 of 289 branches) | the same | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | 100% of all, 95% of control (one survivor, shown unobservable in the specification; one more proved equivalent) | the same | sign-off `mutants` |
| Change list of the reset-hold ECO | at most 4 cells added, none moved or removed, at most 12 nets routed again | 1 cell added (AO21x1), 5 nets routed again, against release 1.1's database | the same 1 cell and 5 nets, with the memory command nets left out | `reset-hold-changes` (with a bad case), `eco-reset-hold-changes` |
| Cell count | about 50,000 (sizing rule sets `NUM_BANKS`) | 54,180 in the reference netlist (release 1.1's synthesis with the change); 59,888 standard cells routed | 59,888 | sign-off `size`, `final-slvt` |
| Utilization over the L core | 52% at the floorplan | 53.4% routed | 53.4% | `final-floorplan`, `eco-floorplan` |
| SLVT share | at most 25% of cells | 12.6% of the routed cells, no SLVT flip-flop | 12.6% | `final-slvt`, `eco-slvt` |
| Core clock skew | within 80 ps; the base within 70 ps, to leave the ECO 10 ps | 64.0 ps at SS, 48.4 ps at FF (release 1.1 the same) | 64.3 ps at SS, 48.4 ps at FF (64.6 and 48.4 in release 1.1) | `final-skew`, `eco-skew` |
| Clock tree against release 1.1 | no clock cell changed; new sinks only | none of 2,476 clock cells changed, no sink new or with another driver (the change adds no flip-flop); arrivals within 0.6 ps | no clock cell changed against release 1.2's base | `reset-hold-clock-tree` (with a bad case), `eco-clock-tree` |
| Cells added or moved by the revision's ECO | at most 3% of the base's | | 0 of 59,888; its own repair on its extraction found nothing negative | `eco-changes` |
| Request and snoop budgets | base 444 ps and 467 ps; revision 556 ps | met in sign-off's `slack` | request +116.3 ps, snoop +204.4 ps at SS, timed at 556 ps | sign-off `slack`, `eco-budgets` (the command cannot bind 556 ps: pending `tool:` row) |
| Setup and hold, `clk` at 900 MHz | no negative slack at SS and FF | setup +4.81 ps at SS, hold +3.01 ps at FF, extracted, both modes (release 1.1: +4.81 and +3.04) | setup +4.72 ps at SS, hold +2.84 ps at FF (release 1.1: +4.72 and +2.76) | sign-off `slack` |
| Routing | no overflow, no violation, signals on M2 to M7 | 0 violations, shorts or opens in sign-off's routing check | the same | sign-off `routing` |
| DRC, LVS | no error beyond a stock block's | no marker beyond a stock block's in the 160 of 800 windows that the deck read; LVS passed (metal traced to the cells' pins) | the same | sign-off `drc`, `lvs` |
| Static IR drop | 3% per rail, 2% of it the block's own | 1.15% on the worse rail (VDD) | the same | sign-off `ir` |
| Power on the workload | | 69.75 mW at TT (estimate: SRAM views are typical only) | | sign-off `power` |
| No unknown control output after reset | four-state simulation | passes on the changed RTL and the final netlist | passes on its final netlist | `xcheck`, `final-xcheck`, `eco-xcheck` |
| Scan chains shift | every chain | 21 chains shift in the final netlist | 21 chains | `reset-hold-scan-shift`, `eco-scan-shift` |
| Equivalence | the final netlist against the changed design | proved equal to release 1.1's synthesis with the change applied (scan_en at 0); the rtl check against the changed RTL passes with 1,758 of 30,934 points on random cycles; only the change's four registers differ from release 1.1's database (`frozen`) | the same, against the base's reference | sign-off `equiv`, `rtl`, `frozen` |

The open items, each with its figure and reason, are listed in `signoff/pending`. Besides them:

- The minimum core reset pulse is 22 `clk` periods, for `ring_clk` periods up to 10.55 ns. It covers a register access
  that the ring node takes up to two `ring_clk` periods after the core's reset register rises (interface, Resets).
  Removing it would need the ring node's view of the core reset brought back into the core, a new crossing with two
  flip-flops, which the ECO does not take on.
- `ring_clk` must run from the fall of `rst_n` until the core has left reset if a register access may be held
  (interface, Resets). The bench shows both sides of this rule (`test=core_reset_ring_clock`).
- `test=stale_count_victim` sweeps its eviction with the 22-period minimum pulse and again with a two-period pulse,
  the shortest that resets the core domain completely. The TSB counter mutant that leaves reset with the protocol
  stage's count is caught at one point of the short sweep only. With the minimum pulse it behaves as the design,
  because that count is zero after about four cycles of reset (specification, bench runs).
- Seed 2 of the mutant draw leaves two survivors that no port can show (specification, Verification). Its mutant 106
  (a TSB count that the reset leaves standing) survived until `test=early_victim_ack` gained a pass whose core reset
  falls with 30 counts at 1, and seed 2 drawn again catches it.
- Extraction puts every core clock sink 28 to 72 ps earlier than the flow's estimate at SS, all of it in the tree
  above the leaf drivers (`runs/clock_arrivals.rst`, `make clock-arrivals`). The tree is still balanced on the
  estimate, and the repair stage restores the balance after routing with six buffers ahead of the early branches.
- A new router session reads the kept clock wires, which carry the tree's non-default rules, as some 700 spacing
  violations at their pins on M1 and M2 that sign-off's DRC does not find, and rewrites about 230 of those nets. This
  is why each plain routing of release 1.1's repair stage took 32 to 40 minutes and found 660 to 2,100 violations where
  nothing had changed. The ECO stages now set the rules' spacing to the default while the router runs
  (`eco/route_eco.tcl`), so the router keeps every other wire and took 7 min 17 s on the base and 12 min 34 s on the revision, against 35 min 45 s in a first trial with the rules in force. The repair stage of the base still
  routes as before, because changing it would rebuild release 1.1's databases.
- The repair stage counts the nets without wires after each of its steps and routes all of them. Threshold swaps
  left 12 nets without wires in a trial on the seventh pass and none in the eighth pass's first round, so the
  comment in `flow/timing_eco.tcl` that every swap takes its cell's wires overstates it. It is left as it is,
  because any change to that script runs release 1.1's repair stage again.
- Sign-off's `rtl` check, which compares the RTL with the synthesized netlist (`scan_en` at 0), rests 1,758 of its
  30,934 compare points (1,757 in release 1.1), the banks' `stored_partner` registers, on 20,000 random cycles rather than a proof. It
  passes, and says so in a note in every run.
- Hold repair can read a miss as met without changing anything (in the revision's stage on `mem_cmd_ready`, and on
  the sixth pass's second round). The repair stage reads the extraction again before each hold step and buffers a pin
  that still misses.
- The register block's ID register still reads version 1 in release 1.2, because changing it would change the
  synthesized logic beyond the reset fix.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `kalij_dir` |
| `tb/`, `model/` | self-checking testbench, four-state reset testbench, reference model, macro models, Murphi protocol models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and hooks: synthesis, floorplan, macros, pins, power grid, placement, scan and its restitch after the tree, clock tree, repair before and after routing, routing, finish, views, pictures |
| `eco/` | the reset-hold change (`reset_hold.patch`), its ECO stage and change list; the revised floorplan's ECO: its stage on the base's final database, its SDC, the change list and 3% check, the clock-tree comparison and the budget check; the ECO stages' routing |
| `views/` | the abstract, Liberty models at SS and FF and SDC of both revisions, generated by `make views` and `make eco-views` (`make views-commit` copies them here) |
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
| `make reset-hold-rtl`, `make reset-hold-synth`, `make reset-hold` | the changed RTL of release 1.2 (`eco/reset_hold.patch` on a copy of `rtl/`), its synthesis, and the ECO stage that adds the change's cells from that synthesis to release 1.1's final database and routes only its nets (`FLOW_VARIANT=reset_hold`) |
| `make reset-hold-changes`, `make reset-hold-clock-tree`, `make reset-hold-scan-shift` | the change list against its bound, the clock-tree comparison against release 1.1 and the scan shift of the final netlist, each with its bad case where it has one |
| `make eco`, `make eco-checks`, `make eco-views` | the revised floorplan's ECO on the base's final database (`FLOW_VARIANT=eco`), then its checks (skew, change list and 3% bound with a bad case, clock-tree comparison, budgets with a bad case) and its views |
| `make signoff` | everything above from the checkout to release 1.1's GDS, then the reset-hold ECO to release 1.2's base, then side by side the views, the sign-off command in both modes (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), and our own checks on the final design (skew against the base's 70 ps budget, SLVT share and its bad case, floorplan and utilization, four-state simulation of the RTL and the final netlist, change list, clock-tree comparison against release 1.1, scan shift); then the revised floorplan's ECO on release 1.2's base, its checks (the same own checks, the 3% bound and the budgets) views and sign-off (`signoff/kalij_dir_eco.toml`). `build/signoff_steps.txt` lists each step's outcome. Detailed routing and each sign-off run hold one lock (`build/heavy.lock`), because each takes about 30 GB. Flow stages run at 8 threads and detailed routing at 14. In the eighth pass, synthesis through detailed routing took 1 h 16 min, of which detailed routing took 46 min, the repair stage 2 h 55 min (the skew trim and three rounds), the finish 6 min and the base's sign-off run 23 min |

The build folder is `build/`. CI runs `.ci/run`, which calls `make ci` (11 minutes, 653 s, on a clean clone of commit ccdd8cc with an empty HOME).
