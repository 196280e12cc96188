# Kalij-DIR

Kalij-DIR is one slice of a server node controller's coherence directory. It is the home directory for a quarter of local
memory in a system of up to 32 sockets: a sparse full-map directory of 7 banks (two `fakeram_256x128` SRAMs each, 4 ways by
256 sets, SEC-DED per way), a fixed-latency read-modify-write pipeline that runs the coherence protocol at one request a
cycle, a 32-entry transaction buffer that counts snoop acknowledgments (payload in two `fakeregfile_32x46`), an invalidation
expander with two snoop channels, and a register ring on its own 100 MHz clock. It is built flat in ASAP7 at 900 MHz on an
L-shaped outline with OpenROAD-flow-scripts and our own Tcl hooks.

![Slice after global routing: SRAMs blue, cells green, M8 and M9 straps pale](runs/img/first_full_pass_grt.png)

## Status

The RTL is frozen at commit 25b91a2, with one later change for a failing test (ee48b7c, ECC_INJECT, recorded in the
specification) (outline: box 399.168 x 190.080 um, L core 54,379 um2, 52% utilization set at the
floorplan, 51.9% after placement). The first full pass of `make signoff` on the frozen RTL reached detailed routing.
Global routing has no overflow, with setup 0.0 ps and hold +2.6 ps on estimated parasitics, and the router had 23,884
violations after its first pass and 3,459 after its third, when the run was stopped. It was not
converging: about 180 shorts on M6, V6 and M7 stayed from pass to pass, which we suspect the grid's M7 straps and
M6 to M7 vias cause. Nothing after detailed routing has run on the frozen RTL: the GDS,
the hand-off views, the sign-off command's layout, logic and timing checks in either mode, and our own checks on the
final design.

Nothing is signed off. The revised floorplan's ECO has not started. The figures below come from the runs named in each
row: "full pass" is `runs/first_full_pass.rst`, on the frozen RTL with the flow of commit 145f23e; the bench figures come
from commit 80206f6.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Throughput on interleaved traffic | at least 1000 requests per kilocycle | 1000 | bench run `test=workload` |
| Rate under evictions with sharers | bound 30 / (13 + R) | 390 per kilocycle at R = 60 cycles (bound 411) | bench run `test=evict` |
| Coverage | 90% of lines and of branches | 100% and 99.7%, no exclusions | `make function` |
| Mutants | 85% of all, 70% of control | 30 of 30 and 18 of 20 (commit ee48b7c) | `make function` |
| Cell count | about 50,000 (sizing rule sets `NUM_BANKS`) | 50,361 logic cells at 7 banks (first synthesis); 54,699 cells after synthesis of the frozen RTL | runs/first_synthesis.rst, full pass |
| Utilization over the L core | 52% at the floorplan | 51.9% placed, 53.3% after the tree | full pass |
| SLVT share | at most 25% of cells | 20.3% after synthesis; final netlist not yet | full pass |
| Core clock skew | within 80 ps | 69.6 ps at SS, 57.0 ps at FF after the tree; routed: not yet | full pass |
| Setup and hold, `clk` at 900 MHz | no negative slack at SS and FF | after global routing: setup 0.0 ps, hold +2.6 ps; extracted: not yet | full pass |
| Global routing | no overflow, signals on M2 to M7 | no overflow, 16.4% of the resources used | full pass |
| Static IR drop | 3% per rail | estimate at placement of the previous RTL: 3.24% (VDD), 3.06% (VSS); estimate after global routing: 2.49% (VDD), 2.71% (VSS), over the block's 2% share; sign-off: not yet | runs/power_grid.rst, full pass |
| No unknown control output after reset | four-state simulation | passes on the frozen RTL (CI) and on the synthesized netlist of the previous RTL; final netlist not yet | `make xcheck` |
| Scan chains shift | every chain | 21 chains passed on the netlist stitched at placement of the previous RTL; final netlist not yet | runs/scan_and_clock_tree.rst |
| Both revisions signed off | SIGNOFF PASS | not run; the full pass is in detailed routing | |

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
| `make views` | the hand-off views: GDS, LEF abstract, Liberty at SS and FF (one session each), netlist, SPEF, SDC |
| `make signoff` | everything above from the checkout to GDS and the views, the sign-off command in both modes, and our own checks on the final design (skew, SLVT share, floorplan and utilization, four-state simulation of the final netlist); more than five hours at 8 threads, most of it in detailed routing |

The build folder is `build/`. CI runs `.ci/run`, which calls `make ci`.
