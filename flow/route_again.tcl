# Run through the flow's `run` target with ROUTE_ODB and ROUTE_SDC (names in the results folder), ROUTE_NEXT and
# ROUTE_REPORT. One step on the database that the last round wrote: the check of the nets that it routed, or one
# more round of flow/route_changed.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_changed.tcl]
load_design $::env(ROUTE_ODB) $::env(ROUTE_SDC)
source $::env(ROUTE_NEXT)
set block [ord::get_db_block]

if {[llength $check_names]} {
  write_next_round $::env(ROUTE_NEXT) [check_round $block $check_names $::env(ROUTE_REPORT).check $last_names]
  puts "route_again: checked"
} else {
  set next [route_changed_round $block $next_boxes $next_names $::env(ROUTE_REPORT)]
  if {[llength $next]} {
    lassign $next names boxes check
    set next [list $names $boxes $check $last_names]
  }
  write_next_round $::env(ROUTE_NEXT) $next
  orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_ODB)
  puts "route_again: written"
}
