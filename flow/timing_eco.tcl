# Run through the flow's `run` target, with REPAIR_ODB (and REPAIR_SDC) in the results folder. Reads that routed
# database and repairs the setup and hold misses that extraction shows. Where no cell changes it writes 5_2_route.odb
# for the fill and finish; otherwise it writes 5_4_repaired.odb, whose changed nets have lost their wires, for
# flow/route_plain.tcl. With TIMING_ECO_FROZEN=1 (the revised floorplan's ECO) it repairs only misses, by threshold
# swaps and new buffers, and no cell that was there before moves.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPAIR_ODB) [expr {[info exists ::env(REPAIR_SDC)] ? $::env(REPAIR_SDC) : "5_1_grt.sdc"}]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(KALIJ_SDC)
set block [ord::get_db_block]
set frozen [expr {[info exists ::env(TIMING_ECO_FROZEN)] && $::env(TIMING_ECO_FROZEN)}]
if {$frozen} {
  set setup_margin 0
  set hold_margin 0
} else {
  set setup_margin $::env(ROUTED_SETUP_MARGIN)
  set hold_margin $::env(ROUTED_HOLD_MARGIN)
}

# NETS WITHOUT WIRES
# Counted as flow/route_plain.tcl counts the nets it must route, after each step, so that a step that takes wires
# the script does not free shows in the log.
proc unwired_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2 || ![llength $iterms]} continue
    lappend nets [$net getName]
  }
  return $nets
}
proc report_unwired {block step} {
  puts "timing_eco: [llength [unwired_nets $block]] nets without wires after $step"
}
report_unwired $block loading

# The flow's dont_use list keeps flip-flops LVT and the repair off the cells that synthesis avoids. Without it, 28 of
# the sixth pass's 37 threshold swaps went to scan flip-flops.
set_dont_use $::env(DONT_USE_CELLS)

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
report_unwired $block "global routing"
puts "timing_eco: before repair, setup margin $setup_margin ps, hold margin $hold_margin ps"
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
# after global routing. Pin swaps and clones would change connections that the router then has to find again, so
# they are left out here. A threshold swap keeps the cell's outline and pins, so setup is repaired by swaps alone
# first, and sizing and buffers take only what is left. The swap move of repair_timing takes the wires of every net
# on the swapped cell (three swaps left twelve nets without wires in a trial on the seventh pass), so the nets
# without wires are counted after each step and routed again with the rest.
# In the ECO, sizing is left out, because a larger cell could move a cell of the base.
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "timing_eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
if {!$frozen || $violations} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
  report_unwired $block "design repair"
}
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -verbose
report_unwired $block "threshold swaps"
if {!$frozen} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -verbose
  report_unwired $block "setup repair"
}

# In a second round on the sixth pass, hold repair read two misses of -2.5 ps as met without changing them, and a
# fresh read of the extraction showed them again. The extraction is read again before each hold step and before the
# check of what is left, so that only new nets keep estimates.
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
unset_case_analysis [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin 0 -max_buffer_percent 1 -verbose} message]} {
  puts "timing_eco: hold repair with scan_en free stopped: $message"
}
report_unwired $block "shift hold repair"
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_case_analysis 0 [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -verbose} message]} {
  puts "timing_eco: hold repair stopped: $message"
}
report_unwired $block "hold repair"

# HOLD MISSES LEFT BY THE REPAIR
# Each pin that still misses gets a buffer of its own right ahead of it.
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set index 0
foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 20 -slack_max 0] {
  set pin [get_full_name [[$end vertex] pin]]
  puts "timing_eco: hold [format %.1f [expr {[$end slack] * 1e12}]] ps left at $pin, buffered"
  while {[$block findInst hold_left_$index] ne "NULL"} { incr index }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] -buffer_name hold_left_$index \
    -net_name hold_left_net_$index
  incr index
}
puts "timing_eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# CHANGES
# A change of threshold voltage keeps the cell's outline and pins, so it needs no new routing. Anything else does.
set added 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 2] ne $master} {
    if {[regsub {_(L|SL)$} [lindex [dict get $before $name] 2] {}] eq [regsub {_(L|SL)$} $master {}]} {
      incr swapped
    } else {
      incr resized
    }
  }
}
puts "timing_eco: $added cells added, $resized resized, $swapped threshold voltage swaps"

if {$added || $resized} {
  # LEGALIZATION
  # Cells that the repair left alone or only swapped to another threshold are locked, so that only new and resized
  # cells move. Unlocked, the legalizer moved 1,578 cells for 40 new buffers in a trial. In the ECO every cell of
  # the base is locked.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    set master [regsub {_(L|SL)$} [[$inst getMaster] getName] {}]
    if {!$frozen && [regsub {_(L|SL)$} [lindex [dict get $before $name] 2] {}] ne $master} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # NETS TO ROUTE AGAIN
  # The nets of every added, moved or resized cell lose their wires, and flow/route_plain.tcl routes them with every
  # other wire kept, and so do the nets that a threshold swap left without wires (unwired_nets).
  set changed 0
  set moved 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [regsub {_(L|SL)$} [[$inst getMaster] getName] {}]]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] x y master
      if {[list $x $y [regsub {_(L|SL)$} $master {}]] eq $now} continue
      if {[list $x $y] ne [lrange $now 0 1]} { incr moved }
    }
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
  puts "timing_eco: $changed instances added, moved or resized ($moved moved), [dict size $touched] nets\
    routed again"
  set others {}
  foreach name [unwired_nets $block] {
    if {![dict exists $touched $name]} { lappend others $name }
  }
  puts "timing_eco: [llength $others] other nets without wires[expr {[llength $others] ? ": [lrange $others 0 19]" : ""}]"
  set output 5_4_repaired.odb

  # The changed nets go back to placement estimates, the rest keep their extracted parasitics.
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} elseif {[llength [unwired_nets $block]]} {
  set output 5_4_repaired.odb
  puts "timing_eco: no cell added or resized, but [llength [unwired_nets $block]] nets without wires are routed again:\
    [lrange [unwired_nets $block] 0 19]"
} else {
  set output 5_2_route.odb
  puts "timing_eco: no cell added or resized, so no net is routed again"
}
puts "timing_eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/$output
puts "timing_eco: written $output"
