source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  upvar failures failures
  puts "check_place: FAIL $message"
  incr failures
}

# CONSTRAINTS AS WRITTEN
# The project's own SDC is read again, so a constraint that matches nothing shows here even though the
# stage copies only keep what matched.
if {[catch {tee -quiet -variable read_log [list read_sdc $::env(KALIJ_SDC)]} message]} {
  puts "check_place: FAIL reading $::env(KALIJ_SDC): $message"
  exit 1
}
foreach line [split $read_log "\n"] {
  if {[regexp {not found|matches nothing|no .* matched} $line]} { fail "constraint: $line" }
}

# UNCONSTRAINED AND UNCLOCKED
tee -quiet -variable setup_log {check_setup -verbose}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} { fail "check_setup: $line" }
}

# MACROS
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [expr {[$die xMax] / 2}]
set notch_y [expr {[$die yMax] / 2}]
set site [lindex [[lindex [$block getRows] 0] getSite] 0]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "macro $name is [$inst getPlacementStatus], not fixed" }
  if {[$inst getOrient] ni {R0 MY MX R180}} { fail "macro $name is rotated ([$inst getOrient])" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} { fail "macro $name reaches into the notch" }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "macro $name is off the placement grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr unconnected] <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
# Placed cells are not on their rows yet, so the grid is checked with its fixed instances (macros and taps).
foreach net {VDD VSS} {
  if {[catch {tee -quiet -variable grid_log [list check_power_grid -net $net -floorplanning]} message]} {
    fail "grid $net: $message"
  } elseif {[regexp -line {^\[(ERROR|WARNING) PSM.*} $grid_log line]} {
    fail "grid $net: $line"
  }
}

# PLACED TIMING
# Slow corner, ideal clocks, parasitics estimated from placement.
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -group_path_count 3 -format full -digits 1

if {$failures} {
  puts "check_place: $failures failures"
  exit 1
}
puts "check_place: PASS"
