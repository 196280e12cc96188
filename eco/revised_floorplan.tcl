source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow floorplan_util.tcl]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
set ::clock_tree_built 1
read_sdc $::env(KALIJ_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BASE PLACEMENT
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers

# Edits from here on mark their nets for the global router, which loads the base's guides.
global_route -start_incremental

# MEMORY COMMAND PINS
# Same order, layer pairs and pitch as on the east-facing edge, from 0.6 um east of the inner corner along the
# north-facing edge. The vertical layers take the pins there, each centred on its nearest track.
lassign [die_size $block] width height
set notch_y [expr {$height / 2}]
set x [expr {$width / 2 + 0.6}]
set pitch 0.096
set layers {M5 M7}
set names {mem_cmd_ready mem_cmd_valid}
lappend names {*}[lsort -dictionary [lmap term [get_ports {mem_cmd_data[*]}] {get_full_name $term}]]
set count 0
foreach name $names {
  set layer [lindex $layers [expr {$count % 2}]]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lassign [[$block findTrackGrid $tech_layer] getGridPatternX 0] origin tracks step
  set track_x [expr {($origin + round(($x * $dbu - $origin) / double($step)) * $step) / double($dbu)}]
  set size [list [expr {[$tech_layer getWidth] / double($dbu)}] 0.084]
  place_pin -pin_name $name -layer $layer -location [list $track_x [expr {$notch_y - 0.042}]] -pin_size $size

  # The router notices a moved pin only when its net is reconnected, so the base route is removed and the pin
  # taken off and put back on its net.
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $term disconnect
  $term connect $net
  set x [expr {$x + $pitch}]
  incr count
}
puts "revised_floorplan: $count memory command pins on the north-facing edge"
global_route -end_incremental

# PARASITICS
# Every net but the memory command ports keeps the base's extracted parasitics, and those get global-route
# estimates. A full SPEF would give the moved ports their old wires, so their nets are taken out of a copy.
set spef [file join $::env(RESULTS_DIR) eco_base_parasitics.spef]
set in [open $::env(ECO_BASE_SPEF)]
set out [open $spef w]
set skipped {}
set skip 0
while {[gets $in line] >= 0} {
  if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name] && [string match mem_cmd_* [string map {\\ {}} $name]]} {
    lappend skipped "*$index"
  } elseif {[regexp {^\*D_NET (\S+)} $line -> index] && $index in $skipped} {
    set skip 1
  }
  if {!$skip} {
    puts $out $line
  } elseif {$line eq "*END"} {
    set skip 0
  }
}
close $in
close $out
if {[llength $skipped] != $count} {
  error "revised_floorplan: [llength $skipped] memory command nets found in the base SPEF, not $count"
}
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
file delete $spef

# PATHS OF THE REVISION
proc report_revision_paths {title} {
  set groups [dict create \
    request [list -from [get_ports {req_valid req_data[*]}]] \
    snoop [list -to [get_ports {snp0_valid snp0_data[*] snp1_valid snp1_data[*]}]] \
    mem_cmd_out [list -to [get_ports {mem_cmd_valid mem_cmd_data[*]}]] \
    mem_cmd_ready [list -from [get_ports mem_cmd_ready]]]
  set worst [dict create]
  dict for {group points} $groups {
    foreach corner {slow fast} {
      foreach delay {max min} {
        set slack none
        foreach end [find_timing_paths {*}$points -path_delay $delay -scenes $corner -group_path_count 1] {
          set value [format %.1f [expr {[$end slack] * 1e12}]]
          if {$slack eq "none" || $value < $slack} { set slack $value }
        }
        puts "revised_floorplan: $title $group $corner $delay slack $slack ps"
        dict set worst $group $corner $delay $slack
      }
    }
  }
  return $worst
}
set worst [report_revision_paths "before repair"]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR OF THE MEMORY COMMAND PATHS
# Repair runs only where a memory command path misses, with buffers and resizes alone. Every cell and net off those
# paths, and every register, is held by dont_touch meanwhile. The base's own misses elsewhere are left as they are.
set setup_miss 0
set hold_miss 0
foreach group {mem_cmd_out mem_cmd_ready} {
  foreach corner {slow fast} {
    set setup [dict get $worst $group $corner max]
    set hold [dict get $worst $group $corner min]
    if {$setup ne "none" && $setup < $::env(SETUP_SLACK_MARGIN)} { set setup_miss 1 }
    if {$hold ne "none" && $hold < 0} { set hold_miss 1 }
  }
}
set changed 0
if {$setup_miss || $hold_miss} {
  set scope [dict create]
  # The top level stands in the fan-in and fan-out of a port as a cell with no database instance.
  foreach cell [concat [get_fanin -flat -only_cells -to [get_ports {mem_cmd_valid mem_cmd_data[*]}]] \
      [get_fanout -flat -only_cells -from [get_ports mem_cmd_ready]]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
    dict set scope [$inst getName] 1
  }
  set held_cells {}
  set held_nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $scope [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set inside 0
    foreach iterm [$net getITerms] {
      if {[dict exists $scope [[$iterm getInst] getName]]} { set inside 1; break }
    }
    if {$inside || [llength [$net getBTerms]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  puts "revised_floorplan: repair scope [dict size $scope] cells, [llength $held_cells] cells held"

  global_route -start_incremental
  if {$setup_miss} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal -max_buffer_percent 1 -verbose
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
      -max_buffer_percent 1 -verbose
  }
  foreach inst $held_cells { $inst setDoNotTouch 0 }
  foreach net $held_nets { $net setDoNotTouch 0 }

  # LEGALIZATION
  # Unchanged cells are locked, so that only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} {
      incr changed
      continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
} else {
  puts "revised_floorplan: every memory command path meets timing, so nothing is repaired"
}

# NETS TO ROUTE AGAIN
# The nets of the moved pins, which lost their wires above, and of every changed cell. flow/route_plain.tcl routes
# them in a session of its own, with every other wire of the base kept.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "revised_floorplan: $changed instances added or resized, [dict size $touched] nets of changed cells routed again"
if {$setup_miss || $hold_miss} {
  global_route -end_incremental -allow_congestion
}

# The database without the new wires goes to flow/route_plain.tcl, and eco/fill.tcl then checks the routing and
# fills. SKIP_DETAILED_ROUTE stops at the guides, as in the flow's own step.
orfs_write_sdc $::env(RESULTS_DIR)/5_2_route.sdc
if {$::env(SKIP_DETAILED_ROUTE)} {
  puts "revised_floorplan: detailed routing skipped"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
} else {
  orfs_write_db $::env(RESULTS_DIR)/5_2_unrouted.odb
}
puts "revised_floorplan: written to $::env(RESULTS_DIR)"
