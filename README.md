# Kalij-DIR

Kalij-DIR is one slice of a server node controller's coherence directory. It is the home directory for a quarter of local
memory in a system of up to 32 sockets: a sparse full-map directory of 7 banks (two `fakeram_256x128` SRAMs each, 4 ways by
256 sets, SEC-DED per way), a fixed-latency read-modify-write pipeline that runs the coherence protocol at one request a
cycle, a 32-entry transaction buffer that counts snoop acknowledgments (payload in two `fakeregfile_32x46`), an invalidation
expander with two snoop channels, and a register ring on its own 100 MHz clock. It is built flat in ASAP7 at 900 MHz on an
L-shaped outline with OpenROAD-flow-scripts and our own Tcl hooks.

![Placed slice at 7 banks: SRAMs blue, cells green](runs/img/trial_floorplan.png)

## Status

The RTL, testbench, protocol models, constraints and the flow through global placement are in place and run in CI. Scan
chains are stitched and the clock tree is built, but hold repair after the tree does not yet close (the acknowledgment input
registers are clocked 65 ps after the mean arrival), so routing, the GDS, the full sign-off run and the revised floorplan's
ECO are not done, and nothing is signed off. RTL freeze has not been declared. The figures below come from the runs recorded
in `runs/`, each named in its row. The RTL has not changed since commit c172997, and a CI run on commit c20a399
reproduced the placed slack (-36.3 ps, TNS -515 ps); the cell counts of the first synthesis come from an earlier RTL.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Throughput on interleaved traffic | at least 1000 requests per kilocycle | 1000 | bench run `test=workload` |
| Rate under evictions with sharers | bound 30 / (13 + R) | 390 per kilocycle at R = 60 cycles (bound 411) | bench run `test=evict` |
| Cell count | about 50,000 (sizing rule sets `NUM_BANKS`) | 50,361 logic cells at 7 banks | runs/first_synthesis.rst |
| Placed setup slack at SS, `clk` | within 5% of 1.111 ns (-56 ps) for the trial netlist | -36.3 ps (TNS -515 ps), before any repair | runs/trial_floorplan.rst |
| Utilization over the L core | 52% at the floorplan | 51.9% | runs/trial_floorplan.rst |
| Coverage | 90% of lines and of branches | 100% and 99.6% | `make function` |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 (draw 1); 27 and 19 (draw 2) | `make function` |
| Core clock skew | within 80 ps | 70.2 ps at SS after the trim step, before repair | runs/scan_and_clock_tree.rst |
| Hold after the tree | no negative slack | -49.9 ps (acknowledgment inputs), repair stalls | runs/scan_and_clock_tree.rst |
| SLVT share | at most 25% of cells | 17.2% after synthesis | runs/first_synthesis.rst |
| Static IR drop | 3% per rail | estimate at placement: 3.24% (VDD), 3.06% (VSS) | runs/power_grid.rst |
| Both revisions signed off | SIGNOFF PASS | not run | |

The open items, each with its reason, are listed in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `kalij_dir` |
| `tb/`, `model/` | self-checking testbench, reference model, macro models, Murphi protocol models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and hooks: synthesis, floorplan, macros, pins, power grid, placement |
| `scripts/` | our own checks: floorplan and utilization over the L, SLVT share |
| `signoff/` | sign-off configuration, the locked limits, open items |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | run records with their pictures and report excerpts |
| `tests/cases/` | inputs that our own checks must fail on |

## Building and testing

The tools are those installed on the build machine: OpenROAD-flow-scripts (with OpenROAD and Yosys), Verilator, Icarus
Verilog, and the sign-off command `signoff`, which judges every result. `make model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, then synthesis, floorplan and global placement with their checks, sign-off's early run and the floorplan check, and the floorplan check's own bad cases |
| `make bench` | sign-off's design and bench checks alone |
| `make function` | sign-off's design, bench, coverage and mutant checks |
| `make model` | both Murphi models and their broken cases (outside CI, about 10 minutes) |
| `make synth`, `make floorplan`, `make place` | flow stages; each reruns only when the content of its inputs changed |
| `make cts`, `make route`, `make finish` | the stages after placement, with the skew check and the scan shift simulation (not yet run through) |

The build folder is `build/`. CI runs `.ci/run`, which calls `make ci`.
