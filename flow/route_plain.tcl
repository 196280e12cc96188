# Run through the flow's `run` target with ROUTE_ODB, ROUTE_SDC and ROUTE_OUT (names in the results folder),
# ROUTE_REPORT and ROUTE_PINS (a list of pins, which may be absent).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_ODB) $::env(ROUTE_SDC)
set block [ord::get_db_block]

# A pin as the router names it, instance and terminal, with or without the escapes of the netlist's names.
proc find_pin {block name} {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set term_name [string range $name [expr {$slash + 1}] end]
  foreach candidate [list $inst_name [string map {\\ {}} $inst_name] [regsub -all {([][])} $inst_name {\\\1}]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return [$inst findITerm $term_name]
    }
  }
  return NULL
}

# NETS OF PINS WITHOUT ACCESS
# On an ECO the router can stop with DRT-1231 (a pin without access point) on a net that kept its wire. The make loop
# then lists that pin and runs this script again, and the net loses its wire, so that it is routed from its global
# route like the changed nets.
set freed 0
if {[info exists ::env(ROUTE_PINS)] && [file exists $::env(ROUTE_PINS)]} {
  set file [open $::env(ROUTE_PINS)]
  foreach name [split [string trim [read $file]] \n] {
    if {$name eq ""} continue
    set iterm [find_pin $block $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route_plain: pin $name not found in the database"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr freed
    }
  }
  close $file
}

# GLOBAL ROUTES OF THE NETS TO ROUTE
# These are the signal nets with two or more pins and no wire. An incremental global route reroutes only the nets
# that change inside it, so each of them is taken off one of its pins and put back. Every other net keeps its wire
# as regular wiring, which the router checks against every rule and may rip up where it meets a violation.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] + [llength [$net getBTerms]] < 2 || ![llength $iterms]} continue
  lappend unrouted $net
}
puts "route_plain: $freed nets freed at pins without access, [llength $unrouted] nets to route"
if {![llength $unrouted]} {
  error "route_plain: no net to route"
}
# A database read from disk leaves the global router without routes, so every net is routed globally first and
# the changed nets again after that.
if {![grt::have_routes]} {
  puts "route_plain: no global routes loaded, so every net is routed globally first"
  global_route -congestion_iterations 30
}
global_route -start_incremental
foreach net $unrouted {
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  set marks [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch [lindex $marks 0]
  $net setDoNotTouch [lindex $marks 1]
}
global_route -end_incremental -congestion_report_file [file rootname $::env(ROUTE_REPORT)]_congestion.rpt

# DETAILED ROUTING
set_propagated_clock [all_clocks]
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments ROUTED_REPAIR_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(ROUTE_REPORT) -drc_report_iter_step 1 -verbose 1 {*}$arguments

if {![design_is_routed]} {
  error "route_plain: the design has unrouted nets"
}
check_antennas -report_file [file rootname $::env(ROUTE_REPORT)]_antennas.log
orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_OUT)
puts "route_plain: written"
