# Kalij-DIR

Kalij-DIR is one slice of a server node controller's coherence directory. It is the home directory for a quarter of local
memory in a system of up to 32 sockets: a sparse full-map directory of 7 banks (two `fakeram_256x128` SRAMs each, 4 ways by
256 sets, SEC-DED per way), a fixed-latency read-modify-write pipeline that runs the coherence protocol at one request a
cycle, a 32-entry transaction buffer that counts snoop acknowledgments (payload in two `fakeregfile_32x46`), an invalidation
expander with two snoop channels, and a register ring on its own 100 MHz clock. It is built flat in ASAP7 at 900 MHz on an
L-shaped outline with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed slice: SRAM outlines blue, signal metals by layer, M8 and M9 straps pale](runs/img/second_full_pass_routed.png)

## Status

The RTL is frozen at commit 25b91a2, with one later change for a failing test (ee48b7c, ECC_INJECT, recorded in the
specification). The outline is a box of 399.168 x 190.080 um with an L core of 54,379 um2, at 52% utilization set at
the floorplan.

The second full pass of `make signoff` went from synthesis to GDS, the hand-off views, the sign-off command in both
modes and our own checks (`runs/second_full_pass.rst`). Detailed routing ended with no violation. Every one of our own
checks passed. The sign-off command found four open checks: setup -25.0 ps and hold -16.5 ps on the extracted database,
37 pins over the slew limit, 15 V6 spacing markers in the power grid, and three constant outputs that the interface
fixes, which are now listed with their reasons. Run again on the same database with the open items brought up to
date, the command gave SIGNOFF OPEN: 26 checks passed, and drc, slack and electrical are open.

Nothing is signed off. The repair of the extracted misses on the routed database is on trial (`make timing-eco-trial`), and the revised
floorplan's ECO has not started. The figures below come from the second full pass, run at commit f753a20 on the RTL of
ee48b7c; the bench figures come from its sign-off run.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Throughput on interleaved traffic | at least 1000 requests per kilocycle | 1000 | bench run `test=workload` |
| Rate under evictions with sharers | bound 30 / (13 + R) | 390 per kilocycle at R = 60 cycles (bound 411) | bench run `test=evict` |
| Coverage | 90% of lines and of branches | 100% and 99.7%, no exclusions | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | 30 of 30 and 19 of 20 | sign-off `mutants` |
| Cell count | about 50,000 (sizing rule sets `NUM_BANKS`) | 50,803 logic cells at 7 banks; 54,838 after synthesis, 61,622 placed | sign-off `size` |
| Utilization over the L core | 52% at the floorplan | 52.0% placed, 53.6% final | `make place`, `final-floorplan` |
| SLVT share | at most 25% of cells | 12.2% of the final cells | `final-slvt` |
| Core clock skew | within 80 ps | 77.5 ps at SS, 64.2 ps at FF (ours); 72.8 ps (sign-off) | `final-skew`, sign-off `clocks` |
| Setup and hold, `clk` at 900 MHz | no negative slack at SS and FF | setup -25.0 ps at SS (42 endpoints), hold -16.5 ps at FF (221 endpoints), extracted; 0.0 ps and +3.4 ps after global routing | sign-off `slack` |
| Slew | 0.32 ns | 37 pins over at SS, worst 0.367 ns | sign-off `electrical` |
| Routing | no overflow, no violation, signals on M2 to M7 | no overflow (15.4% used); no violation after 7 passes | runs/second_full_pass.rst |
| DRC, LVS | no error beyond a stock block's | 15 V6 spacing markers in the grid, in the 160 of 800 windows that the deck read; LVS passed (metal traced to the cells' pins, no device extraction in ASAP7) | sign-off `drc`, `lvs` |
| Static IR drop | 3% per rail | VSS 2.11%, VDD 1.15% (over the block's own 2% share on VSS) | sign-off `ir` |
| Power on the workload | | 69.96 mW at TT, 58.48 mW of it in the macros (estimate) | sign-off `power` |
| No unknown control output after reset | four-state simulation | passes on the RTL and the final netlist | `xcheck`, `final-xcheck` |
| Scan chains shift | every chain | 21 chains shift with no wrong bit on the final netlist | `make finish` |
| Both revisions signed off | SIGNOFF PASS | base: not signed off (see above); revised floorplan: not started | |

The open items, each with its figure and reason, are listed in `signoff/pending`. Besides them:

- The test that kills the TSB counter mutant (`test=stale_count_victim`) needs a core reset of exactly three clock edges
  at a set point of a request stream. It rests on the present pipeline latency: with the reset 8 or more cycles later
  the mutant survives, and a change of latency could make the test pass without reaching its case. The interface gives
  no minimum width for a core reset pulse.
- The bench does not exercise a reset pulse shorter than the time the readies take to fall; its reset checks would
  misreport one.
- RTL assertions are live before the first reset has reached them, so a simulation with random initial values stops at
  1 ns on `one_port_access`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `kalij_dir` |
| `tb/`, `model/` | self-checking testbench, four-state reset testbench, reference model, macro models, Murphi protocol models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and hooks: synthesis, floorplan, macros, pins, power grid, placement, scan, clock tree, repair, routing, finish, views, pictures |
| `scripts/` | our own checks: floorplan and utilization over the L, SLVT share, clock skew, scan shift, four-state simulation, drop estimate, bump feed points |
| `signoff/` | sign-off configuration, the locked limits, open items |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | run records with their pictures and report excerpts |
| `tests/cases/` | inputs that our own checks must fail on |

## Building and testing

The tools are those installed on the build machine: OpenROAD-flow-scripts (with OpenROAD and Yosys), Verilator, Icarus
Verilog, KLayout's Python module, `jq`, and the sign-off command `signoff`, which judges every result. `make model` also
needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the four-state simulation and its bad case, then synthesis, floorplan and global placement with their checks, sign-off's early run and the floorplan check, and the floorplan check's own bad cases |
| `make function` | sign-off's design, bench, coverage and mutant checks |
| `make xcheck` | the four-state simulation of the RTL, and its bad case |
| `make model` | both Murphi models and their broken cases (outside CI, about 10 minutes) |
| `make synth`, `make floorplan`, `make place` | flow stages; each reruns only when the content of its inputs changed |
| `make cts`, `make route`, `make finish` | the stages after placement, with the skew check and its bad case, and the scan shift simulation and its bad case |
| `make timing-eco-trial` | on trial, not part of `make signoff`: extracts the routed database, repairs slew, setup and hold on it and routes the changed nets again, in `build/flow/eco_trial`; its first runs repaired setup with 17 resized cells and hold with 38 buffers on the extracted parasitics, and no run of it has finished routing yet |
| `make views` | the hand-off views: GDS, LEF abstract, Liberty at SS and FF (one session each), netlist, SPEF, SDC |
| `make signoff` | everything above from the checkout to GDS, then side by side the views, the sign-off command in both modes (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), and our own checks on the final design (skew, SLVT share and its bad case, floorplan and utilization, four-state simulation of the final netlist); `build/signoff_steps.txt` lists each step's outcome. About three hours: flow stages at 8 threads, detailed routing at 12 (72 minutes, 33 GB), the sign-off command about 35 minutes |

The build folder is `build/`. CI runs `.ci/run`, which calls `make ci`.
