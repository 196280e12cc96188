include = "signoff/kalij_dir.limits.toml"
design = "build/reset_hold/design.json"

# The revision is made from release 1.2's base and checked against the base's reference netlist of the changed RTL
# (eco/reset_hold.mk), and its frozen parts against release 1.1's base. Each folder can be pointed elsewhere with -D.
[vars]
base = "build/flow/results/asap7/kalij_dir/reset_hold"
release_1_1 = "build/flow/results/asap7/kalij_dir/base"
eco = "build/flow/results/asap7/kalij_dir/eco"
func_sdc = "eco/kalij_dir_func.sdc"

[files]
synth = "$base/1_2_yosys_eco.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# MODES
# Scan shift keeps 5 ns at every port, so the revision leaves the shift constraints as they are.
[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kalij_dir_shift.sdc"]

# REVISED PORT BUDGETS
[[timing.port]]
name = ["req_valid", "req_data"]
modes = ["func"]
input_ns = [0.0, 0.556]

[[timing.port]]
name = ["snp0_valid", "snp0_data", "snp1_valid", "snp1_data"]
modes = ["func"]
output_ns = [0.0, 0.556]

# FROZEN RELEASE 1.1
[frozen]
start = "$release_1_1/6_final.odb"
keep = ["clock_tree", "logic", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
except = ["mem_cmd_*", "u_core_reset.reset", "u_ring.u_core_reset_sync.stage1_q", "u_ingress.req_ready_q", "u_tsb.ack0_ready_q"]
reason = "the revised top-level floorplan moves every memory command pin from the notch's east-facing edge to its north-facing edge, in the same order, and the reset-hold ECO changes the next state of the core reset register and of the registers that the readies' reset clears (its gate reset_hold__95611_), and moves the ring node's synchronizer of the core reset to the reset register"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL leaves scan_in unread and ties scan_out low"

# CONSTANT OUTPUTS
# Fields of the interface's message formats whose value the protocol fixes.
[[allow]]
what = "constant_output"
names = ["mem_cmd_data[1]"]
reason = "the memory command field is 0 Read or 1 Write; codes 2 and 3 are never sent, so its upper bit is always 0"

[[allow]]
what = "constant_output"
names = ["snp0_data[2]", "snp1_data[2]"]
reason = "the low bit of a snoop's target socket: snoops to even sockets go on snp0 and to odd ones on snp1"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.hs_request"]
to = ["u_regs.u_request_sync.stage1_q"]
reason = "request of the four-phase handshake from the ring node (request_q)"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hs_write", "u_ring.hs_address", "u_ring.hs_write_data"]
to = ["u_regs.access_write_q", "u_regs.access_address_q", "u_regs.access_data_q"]
reason = "held by the ring node while the request is high and taken once u_regs.u_request_sync shows it"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.hs_acknowledge"]
to = ["u_ring.u_acknowledge_sync.stage1_q"]
reason = "acknowledge of the four-phase handshake from the registers (acknowledge_q)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hs_read_data", "u_regs.hs_status"]
to = ["u_ring.response_data_q", "u_ring.response_status_q"]
reason = "read data and status (read_data_q, status_q) held until the request falls and taken once u_ring.u_acknowledge_sync shows the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.reset"]
to = ["u_ring.u_core_reset_sync.stage1_q"]
reason = "the core reset register, so that the ring node can answer during a core reset and drop a held request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through the two-stage synchronizer of its own domain"

# HAND-OFF VIEWS
# The abstract, timing models and SDC kept in views/ must equal the ones that make views just built.
[[rebuilt]]
committed = "views/kalij_dir_eco/kalij_dir.lef"
built = "build/flow/eco/views/kalij_dir.lef"

[[rebuilt]]
committed = "views/kalij_dir_eco/kalij_dir_slow.lib"
built = "build/flow/eco/views/kalij_dir_slow.lib"

[[rebuilt]]
committed = "views/kalij_dir_eco/kalij_dir_fast.lib"
built = "build/flow/eco/views/kalij_dir_fast.lib"

[[rebuilt]]
committed = "views/kalij_dir_eco/kalij_dir_func.sdc"
built = "build/flow/eco/views/kalij_dir_func.sdc"

[[rebuilt]]
committed = "views/kalij_dir_eco/kalij_dir_shift.sdc"
built = "build/flow/eco/views/kalij_dir_shift.sdc"

# FAULTS
# The release 1.1 reset, put back into the changed RTL, must fail the bench.
[[fault]]
patch = "tests/cases/reset_hold/release_1_1_reset.patch"
fails = "bench"

# A core reset pulse two periods under the minimum must fail the bench.
[[fault]]
patch = "tests/cases/reset_hold/core_reset_20_periods.patch"
fails = "bench"

# POWER
# Macro power is the estimate (4 mW a 256x128 SRAM, 1.5 mW a 32x46 register file) less the mean Liberty power
# of its instances under the workload's activity: 0.70 mW (0.56 to 0.84) and 0.21 mW, from the clock and
# input pin energies and the leakage of the macro views. The bump feed points are printed by
# scripts/bump_sources.tcl from the placed database.
[power]
macro_mw.fakeram_256x128 = 3.30
macro_mw.fakeregfile_32x46 = 1.29
sources.VDD = [
  ["M9", 20.320, 19.000],
  ["M9", 20.320, 23.000],
  ["M9", 20.320, 27.000],
  ["M9", 20.320, 31.000],
  ["M9", 72.160, 19.000],
  ["M9", 72.160, 23.000],
  ["M9", 72.160, 27.000],
  ["M9", 72.160, 31.000],
  ["M9", 124.000, 19.000],
  ["M9", 124.000, 23.000],
  ["M9", 124.000, 27.000],
  ["M9", 124.000, 31.000],
  ["M9", 175.840, 19.000],
  ["M9", 175.840, 23.000],
  ["M9", 175.840, 27.000],
  ["M9", 175.840, 31.000],
  ["M9", 227.680, 19.000],
  ["M9", 227.680, 23.000],
  ["M9", 227.680, 27.000],
  ["M9", 227.680, 31.000],
  ["M9", 279.520, 19.000],
  ["M9", 279.520, 23.000],
  ["M9", 279.520, 27.000],
  ["M9", 279.520, 31.000],
  ["M9", 331.360, 19.000],
  ["M9", 331.360, 23.000],
  ["M9", 331.360, 27.000],
  ["M9", 331.360, 31.000],
  ["M9", 318.400, 19.000],
  ["M9", 318.400, 23.000],
  ["M9", 318.400, 27.000],
  ["M9", 318.400, 31.000],
  ["M9", 370.240, 19.000],
  ["M9", 370.240, 23.000],
  ["M9", 370.240, 27.000],
  ["M9", 370.240, 31.000],
  ["M9", 20.320, 69.000],
  ["M9", 20.320, 73.000],
  ["M9", 20.320, 77.000],
  ["M9", 20.320, 81.000],
  ["M9", 72.160, 69.000],
  ["M9", 72.160, 73.000],
  ["M9", 72.160, 77.000],
  ["M9", 72.160, 81.000],
  ["M9", 124.000, 69.000],
  ["M9", 124.000, 73.000],
  ["M9", 124.000, 77.000],
  ["M9", 124.000, 81.000],
  ["M9", 175.840, 69.000],
  ["M9", 175.840, 73.000],
  ["M9", 175.840, 77.000],
  ["M9", 175.840, 81.000],
  ["M9", 227.680, 69.000],
  ["M9", 227.680, 73.000],
  ["M9", 227.680, 77.000],
  ["M9", 227.680, 81.000],
  ["M9", 279.520, 69.000],
  ["M9", 279.520, 73.000],
  ["M9", 279.520, 77.000],
  ["M9", 279.520, 81.000],
  ["M9", 331.360, 69.000],
  ["M9", 331.360, 73.000],
  ["M9", 331.360, 77.000],
  ["M9", 331.360, 81.000],
  ["M9", 318.400, 69.000],
  ["M9", 318.400, 73.000],
  ["M9", 318.400, 77.000],
  ["M9", 318.400, 81.000],
  ["M9", 370.240, 69.000],
  ["M9", 370.240, 73.000],
  ["M9", 370.240, 77.000],
  ["M9", 370.240, 81.000],
  ["M9", 20.320, 119.000],
  ["M9", 20.320, 123.000],
  ["M9", 20.320, 127.000],
  ["M9", 20.320, 131.000],
  ["M9", 72.160, 119.000],
  ["M9", 72.160, 123.000],
  ["M9", 72.160, 127.000],
  ["M9", 72.160, 131.000],
  ["M9", 124.000, 119.000],
  ["M9", 124.000, 123.000],
  ["M9", 124.000, 127.000],
  ["M9", 124.000, 131.000],
  ["M9", 175.840, 119.000],
  ["M9", 175.840, 123.000],
  ["M9", 175.840, 127.000],
  ["M9", 175.840, 131.000],
  ["M9", 20.320, 169.000],
  ["M9", 20.320, 173.000],
  ["M9", 20.320, 177.000],
  ["M9", 20.320, 181.000],
  ["M9", 72.160, 169.000],
  ["M9", 72.160, 173.000],
  ["M9", 72.160, 177.000],
  ["M9", 72.160, 181.000],
  ["M9", 124.000, 169.000],
  ["M9", 124.000, 173.000],
  ["M9", 124.000, 177.000],
  ["M9", 124.000, 181.000],
  ["M9", 175.840, 169.000],
  ["M9", 175.840, 173.000],
  ["M9", 175.840, 177.000],
  ["M9", 175.840, 181.000],
]
sources.VSS = [
  ["M9", 4.160, 19.000],
  ["M9", 4.160, 23.000],
  ["M9", 4.160, 27.000],
  ["M9", 4.160, 31.000],
  ["M9", 56.000, 19.000],
  ["M9", 56.000, 23.000],
  ["M9", 56.000, 27.000],
  ["M9", 56.000, 31.000],
  ["M9", 43.040, 19.000],
  ["M9", 43.040, 23.000],
  ["M9", 43.040, 27.000],
  ["M9", 43.040, 31.000],
  ["M9", 107.840, 19.000],
  ["M9", 107.840, 23.000],
  ["M9", 107.840, 27.000],
  ["M9", 107.840, 31.000],
  ["M9", 94.880, 19.000],
  ["M9", 94.880, 23.000],
  ["M9", 94.880, 27.000],
  ["M9", 94.880, 31.000],
  ["M9", 146.720, 19.000],
  ["M9", 146.720, 23.000],
  ["M9", 146.720, 27.000],
  ["M9", 146.720, 31.000],
  ["M9", 198.560, 19.000],
  ["M9", 198.560, 23.000],
  ["M9", 198.560, 27.000],
  ["M9", 198.560, 31.000],
  ["M9", 250.400, 19.000],
  ["M9", 250.400, 23.000],
  ["M9", 250.400, 27.000],
  ["M9", 250.400, 31.000],
  ["M9", 302.240, 19.000],
  ["M9", 302.240, 23.000],
  ["M9", 302.240, 27.000],
  ["M9", 302.240, 31.000],
  ["M9", 354.080, 19.000],
  ["M9", 354.080, 23.000],
  ["M9", 354.080, 27.000],
  ["M9", 354.080, 31.000],
  ["M9", 392.960, 19.000],
  ["M9", 392.960, 23.000],
  ["M9", 392.960, 27.000],
  ["M9", 392.960, 31.000],
  ["M9", 4.160, 69.000],
  ["M9", 4.160, 73.000],
  ["M9", 4.160, 77.000],
  ["M9", 4.160, 81.000],
  ["M9", 56.000, 69.000],
  ["M9", 56.000, 73.000],
  ["M9", 56.000, 77.000],
  ["M9", 56.000, 81.000],
  ["M9", 43.040, 69.000],
  ["M9", 43.040, 73.000],
  ["M9", 43.040, 77.000],
  ["M9", 43.040, 81.000],
  ["M9", 107.840, 69.000],
  ["M9", 107.840, 73.000],
  ["M9", 107.840, 77.000],
  ["M9", 107.840, 81.000],
  ["M9", 94.880, 69.000],
  ["M9", 94.880, 73.000],
  ["M9", 94.880, 77.000],
  ["M9", 94.880, 81.000],
  ["M9", 146.720, 69.000],
  ["M9", 146.720, 73.000],
  ["M9", 146.720, 77.000],
  ["M9", 146.720, 81.000],
  ["M9", 198.560, 69.000],
  ["M9", 198.560, 73.000],
  ["M9", 198.560, 77.000],
  ["M9", 198.560, 81.000],
  ["M9", 250.400, 69.000],
  ["M9", 250.400, 73.000],
  ["M9", 250.400, 77.000],
  ["M9", 250.400, 81.000],
  ["M9", 302.240, 69.000],
  ["M9", 302.240, 73.000],
  ["M9", 302.240, 77.000],
  ["M9", 302.240, 81.000],
  ["M9", 354.080, 69.000],
  ["M9", 354.080, 73.000],
  ["M9", 354.080, 77.000],
  ["M9", 354.080, 81.000],
  ["M9", 392.960, 69.000],
  ["M9", 392.960, 73.000],
  ["M9", 392.960, 77.000],
  ["M9", 392.960, 81.000],
  ["M9", 4.160, 119.000],
  ["M9", 4.160, 123.000],
  ["M9", 4.160, 127.000],
  ["M9", 4.160, 131.000],
  ["M9", 56.000, 119.000],
  ["M9", 56.000, 123.000],
  ["M9", 56.000, 127.000],
  ["M9", 56.000, 131.000],
  ["M9", 43.040, 119.000],
  ["M9", 43.040, 123.000],
  ["M9", 43.040, 127.000],
  ["M9", 43.040, 131.000],
  ["M9", 107.840, 119.000],
  ["M9", 107.840, 123.000],
  ["M9", 107.840, 127.000],
  ["M9", 107.840, 131.000],
  ["M9", 94.880, 119.000],
  ["M9", 94.880, 123.000],
  ["M9", 94.880, 127.000],
  ["M9", 94.880, 131.000],
  ["M9", 146.720, 119.000],
  ["M9", 146.720, 123.000],
  ["M9", 146.720, 127.000],
  ["M9", 146.720, 131.000],
  ["M9", 4.160, 169.000],
  ["M9", 4.160, 173.000],
  ["M9", 4.160, 177.000],
  ["M9", 4.160, 181.000],
  ["M9", 56.000, 169.000],
  ["M9", 56.000, 173.000],
  ["M9", 56.000, 177.000],
  ["M9", 56.000, 181.000],
  ["M9", 43.040, 169.000],
  ["M9", 43.040, 173.000],
  ["M9", 43.040, 177.000],
  ["M9", 43.040, 181.000],
  ["M9", 107.840, 169.000],
  ["M9", 107.840, 173.000],
  ["M9", 107.840, 177.000],
  ["M9", 107.840, 181.000],
  ["M9", 94.880, 169.000],
  ["M9", 94.880, 173.000],
  ["M9", 94.880, 177.000],
  ["M9", 94.880, 181.000],
  ["M9", 146.720, 169.000],
  ["M9", 146.720, 173.000],
  ["M9", 146.720, 177.000],
  ["M9", 146.720, 181.000],
]
