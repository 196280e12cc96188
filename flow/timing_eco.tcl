# Run through the flow's `run` target. Reads the router's database (5_2_route_drt.odb), repairs the setup and hold
# misses that extraction shows, routes the changed nets again and writes 5_2_route.odb for the fill and finish.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(KALIJ_SDC)
set block [ord::get_db_block]

# PARASITICS
# Extraction drops the router's patches from the database, so it runs in a session of its own
# (timing_eco_extract.tcl) and this one reads its SPEF. Every net gets a placement estimate first, so that the nets
# the repair changes have one, and the extracted parasitics then replace it on the rest.
# The global router is run first, because the repair's edits report each changed net to it and crash without its
# routes (SwapPinsMove in grt::GlobalRouter::addDirtyNet). The repair itself runs outside an incremental global
# route, which would give changed nets parasitics from global routes and failed to rebuild routed nets (RSZ-0074).
set spef $::env(RESULTS_DIR)/5_4_eco.spef
global_route -congestion_iterations 30
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "timing_eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# PLACEMENT BEFORE REPAIR
# Nets whose pins move or whose cells change are routed again, so every instance's place and master are kept.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# Slew first, then setup, then hold with scan_en free for the chain inputs, then the functional hold margin, as
# after global routing.
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
unset_case_analysis [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin 0 -max_buffer_percent 1 -verbose} message]} {
  puts "timing_eco: hold repair with scan_en free stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]
# Only the changed nets have estimated parasitics here, so the functional hold margin is 3 ps, not the 10 ps of the
# stages before routing, which spent the whole buffer cap and moved 3,248 cells in a first trial.
if {[catch {repair_timing -hold -hold_margin 3 -max_buffer_percent 1 -verbose} message]} {
  puts "timing_eco: hold repair stopped: $message"
}

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move. Unlocked, the legalizer moved
# 1,578 cells for 40 new buffers in a trial.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# NETS TO ROUTE AGAIN
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "timing_eco: $changed instances added, moved or resized, [dict size $touched] nets routed again"

# New guides for every net. The detailed router keeps the wires that are left and routes the nets without.
global_route -congestion_iterations 30

# DETAILED ROUTING OF THE CHANGES
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1
check_antennas
estimate_parasitics -global_routing
puts "timing_eco: after repair, parasitics estimated"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
