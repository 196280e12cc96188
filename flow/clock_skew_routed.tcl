# Run through the flow's `run` target after timing_eco_extract.tcl, with REPAIR_ODB in the results folder. Extraction
# puts the routed tree's branches 28 to 72 ps earlier than the estimate that the tree was balanced on, so the
# earliest branches are delayed here on the extracted arrivals (runs/clock_arrivals.rst). Writes 5_4_trimmed.odb,
# whose changed nets have lost their wires, for flow/route_plain.tcl, or nothing when no branch needs a buffer.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPAIR_ODB) 5_1_grt.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(KALIJ_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# PARASITICS
# The global router runs first, as in timing_eco.tcl, because buffer insertion reports its nets to it.
global_route -congestion_iterations 30
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# TREE
# Each tree cell's clock input, with the cells and sinks that it feeds; ROOT stands for the clock port.
proc read_tree {block} {
  set ::children [dict create]
  set ::sink_pins [dict create]
  set nets [list [list [[$block findBTerm clk] getNet] ROOT]]
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net parent
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set pin [$iterm getName]
      if {[$master isBlock] || [string match SDFH* $name] || [string match DFF* $name]} {
        dict set ::sink_pins $pin 1
        dict lappend ::children $parent $pin
      } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $name]} {
        if {[string match ICG* $name] && [[$iterm getMTerm] getName] ne "CLK"} continue
        dict lappend ::children $parent $pin
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [list [$output getNet] $pin] }
        }
      }
    }
  }
}

# Earliest and latest sink arrival below a pin, at the slower corner. Dummy loads have no sink below them.
proc sink_span {pin} {
  if {![dict exists $::children $pin]} {
    if {![dict exists $::sink_pins $pin]} { return {1e9 -1e9} }
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    return [list $arrival $arrival]
  }
  set earliest 1e9
  set latest -1e9
  foreach child [dict get $::children $pin] {
    lassign [sink_span $child] first last
    set earliest [expr {min($earliest, $first)}]
    set latest [expr {max($latest, $last)}]
  }
  dict set ::spans $pin [list $earliest $latest]
  return [list $earliest $latest]
}

# BRANCHES TO DELAY
# From the root down, a branch whose earliest sink is more than the window before the latest gets one BUFx4 ahead of
# it, if that buffer (about 26 ps at SS) keeps its own latest sink 2 ps short of the latest of all; otherwise its
# children are tried. The window leaves 5 ps of the base's 70 ps budget.
set window 65.0
set buffer_delay 26.0
read_tree $block
set ::spans [dict create]
lassign [sink_span ROOT] earliest latest
puts [format "skew_trim: skew %.1f ps at SS on the extraction (%.1f to %.1f ps)" [expr {$latest - $earliest}] $earliest $latest]
set picks {}
set pins [dict get $::children ROOT]
while {[llength $pins]} {
  set pins [lassign $pins pin]
  if {![dict exists $::spans $pin]} continue
  lassign [dict get $::spans $pin] first last
  if {$first >= $latest - $window} continue
  if {$last + $buffer_delay <= $latest - 2.0} {
    lappend picks $pin
  } else {
    lappend pins {*}[dict get $::children $pin]
  }
}
if {![llength $picks]} {
  puts "skew_trim: no branch to delay, nothing written"
  exit
}

# BUFFERS
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set touched [dict create]
set index 0
foreach pin $picks {
  set iterm [$block findITerm $pin]
  set net [$iterm getNet]
  $net setDoNotTouch 0
  [$iterm getInst] setDoNotTouch 0
  dict set touched [$net getName] 1
  puts "skew_trim: buffer ahead of $pin, sinks [format {%.1f to %.1f} {*}[dict get $::spans $pin]] ps"
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [get_full_name [get_pins $pin]]] \
    -buffer_name skew_trim_$index -net_name skew_trim_net_$index
  dict set touched skew_trim_net_$index 1
  incr index
}

# LEGALIZATION
# Only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# NETS TO ROUTE AGAIN
# A net that the insertion replaced is gone, and its successor has no wire.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "skew_trim: $index buffers, [dict size $touched] nets routed again"
orfs_write_db $::env(RESULTS_DIR)/5_4_trimmed.odb
puts "skew_trim: written 5_4_trimmed.odb"
