# Port budgets count from the mean clock arrival, which exists only now, so the project's SDC is read again
# before the post-tree repair that the stock step skips.
set ::clock_tree_built 1
read_sdc $::env(KALIJ_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_skew_trim.tcl]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SETUP AND HOLD
# Hold repair is capped at 5% of the instances in buffers (3,209), because past about 2,500 buffers it
# went on inserting them without gaining slack (ack inputs at -49.9 ps, TNS flat at -7.6 ns). Its iteration
# cap does not apply to hold. What is left goes to the repair after global routing.
# The cap ends the repair with RSZ-0060, which is an error, so it is caught and reported.
repair_timing_helper -setup
if {[catch {repair_timing_helper -hold -max_buffer_percent 5} message]} {
  puts "Hold repair stopped: $message"
}

# SHIFT HOLD
# The functional SDC holds scan_en at 0, which hides every QN to SI path of the chains from hold repair. Case
# analysis is lifted for a second hold repair alone, because scan_en as a live input would bring 556 ps input
# delays into clk to ring_clk bounds that only the shift mode times. These paths need no margin beyond the SDC's.
unset_case_analysis [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin 0 -max_buffer_percent 2 -verbose} message]} {
  puts "Shift hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]

detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
