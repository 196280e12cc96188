# Run through the flow's `run` target with ROUTE_ODB and ROUTE_SDC (names in the results folder), ROUTE_NEXT and
# ROUTE_REPORT. One more round of flow/route_changed.tcl on the database that the last round wrote.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_changed.tcl]
load_design $::env(ROUTE_ODB) $::env(ROUTE_SDC)
source $::env(ROUTE_NEXT)
set block [ord::get_db_block]
set next [route_changed_round $block $next_boxes $next_names $::env(ROUTE_REPORT)]

# A round that routed the same nets again and left markers on them alone makes no progress, so its markers are left
# for sign-off to judge.
set again [lindex $next 0]
set new_nets [lmap name $again { if {$name in $next_names} continue; set name }]
if {[llength $again] && ![llength [lindex $next 1]] && ![llength $new_nets]} {
  puts "route_again: markers left on [llength $again] nets routed again without change: $again"
  set next {}
}
write_next_round $::env(ROUTE_NEXT) $next
orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_ODB)
puts "route_again: written"
