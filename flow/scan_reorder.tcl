set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAINS AS STITCHED
# Each core chain is walked from its scan-in buffer through the SI pins, passing over the buffers that design
# repair put on the shift nets.
proc next_scan_input {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
        dict set ::shift_buffers [$inst getName] 1
      }
    }
  }
  return $found
}

proc walk_chain {block index} {
  set net [[[$block findInst scan_in_buffer_$index] findITerm Y] getNet]
  set chain {}
  while {1} {
    set next [next_scan_input $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} { error "scan chain $index forks after [llength $chain] flops" }
    lappend chain [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  return $chain
}

set chain_count 20
set ::shift_buffers {}
set flops {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend flops {*}[walk_chain $block $index]
}

# UNITS
# A synchronizer's first stage stays directly ahead of its second, as in the first stitch.
set first_stages {}
foreach inst $flops {
  if {[regexp {^(.*)\.stage1_q\$} [$inst getName] -> sync]} { dict set first_stages $sync $inst }
}
set second_stages {}
set second_names {}
foreach inst $flops {
  if {[regexp {^(.*)\.(stage2_q|q)\$} [$inst getName] -> sync] && [dict exists $first_stages $sync]} {
    dict set second_stages $sync $inst
    dict set second_names [$inst getName] 1
  }
}

# Units are keyed by the driver of their clock pin, with the unit's place and clock arrival.
set groups {}
foreach inst $flops {
  if {[dict exists $second_names [$inst getName]]} continue
  set unit [list $inst]
  if {[regexp {^(.*)\.stage1_q\$} [$inst getName] -> sync]} { lappend unit [dict get $second_stages $sync] }
  set clock_net [[$inst findITerm CLK] getNet]
  set leaf [$clock_net getName]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  dict lappend groups $leaf [list $unit $x $y $arrival]
}

# ORDER
# Leaves are taken one after the other, nearest first, so that neighbours in a chain share a clock leaf and
# only a leaf change can miss hold. A leaf that arrives more than 10 ps later than the one before costs 4 um of
# extra distance per ps, because such a shift path needs hold buffers, while a path into an earlier leaf needs none.
set penalty 4.0
set free_rise 10.0
set summary {}
dict for {leaf units} $groups {
  set x 0.0
  set y 0.0
  set arrival 0.0
  foreach unit $units {
    set x [expr {$x + [lindex $unit 1]}]
    set y [expr {$y + [lindex $unit 2]}]
    set arrival [expr {$arrival + [lindex $unit 3]}]
  }
  set count [llength $units]
  dict set summary $leaf [list [expr {$x / $count}] [expr {$y / $count}] [expr {$arrival / $count}]]
}

set box [[$block findInst scan_in_buffer_0] getBBox]
set position [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
set last_arrival 1e9
set ordered {}
set rising 0
while {[dict size $summary]} {
  set best ""
  set best_cost 1e12
  dict for {leaf center} $summary {
    lassign $center x y arrival
    set cost [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1]) +
                    $penalty * max(0.0, $arrival - $last_arrival - $free_rise)}]
    if {$cost < $best_cost} {
      set best $leaf
      set best_cost $cost
    }
  }
  set last [lindex [dict get $summary $best] 2]
  if {$last > $last_arrival + $free_rise} { incr rising }
  set last_arrival $last
  dict unset summary $best

  # Nearest neighbour inside the leaf
  set units [dict get $groups $best]
  while {[llength $units]} {
    set best_index 0
    set best_distance 1e12
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 1] - [lindex $position 0]) + abs([lindex $unit 2] - [lindex $position 1])}]
      if {$distance < $best_distance} {
        set best_index $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best_index]
    set units [lreplace $units $best_index $best_index]
    lappend ordered [lindex $unit 0]
    set position [lrange $unit 1 2]
  }
}

# SPLIT
# The same 20 chains of nearly equal length, never split inside a unit, by the stitch's procedure.
source [file join [file dirname [info script]] scan_chains.tcl]
set chains [split_chains $ordered $chain_count]

# RESTITCH
# A shift hop longer than 15 um gets a buffer beside the flop that drives it, so that the long wire hangs on the
# buffer and not on the functional net of QN.
set hop_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set hop_limit [expr {15 * $dbu}]
set hops 0
proc hop_source {block master net from to limit name} {
  set from_box [$from getBBox]
  set to_box [$to getBBox]
  if {abs([$from_box xMin] - [$to_box xMin]) + abs([$from_box yMin] - [$to_box yMin]) <= $limit} { return $net }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [$from_box xMin] [$from_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  # The net is named apart from its buffer, because a Verilog netlist cannot declare a wire and a cell of one name.
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $output
  return $output
}

set index 0
set shift_length 0
set longest_hop 0
foreach chain $chains {
  set source [$block findInst scan_in_buffer_$index]
  set shift_net [[$source findITerm Y] getNet]
  foreach inst $chain {
    if {$source ne [$block findInst scan_in_buffer_$index]} {
      set shift_net [hop_source $block $hop_master $shift_net $source $inst $hop_limit scan_hop_$hops]
      if {[string match scan_hop_* [$shift_net getName]]} { incr hops }
    }
    set hop [expr {abs([[$source getBBox] xMin] - [[$inst getBBox] xMin]) +
                   abs([[$source getBBox] yMin] - [[$inst getBBox] yMin])}]
    set shift_length [expr {$shift_length + $hop}]
    set longest_hop [expr {max($longest_hop, $hop)}]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $shift_net
    set source $inst
    set shift_net [[$inst findITerm QN] getNet]
  }
  set sink [$block findInst scan_out_buffer_$index]
  set shift_net [hop_source $block $hop_master $shift_net $source $sink $hop_limit scan_hop_$hops]
  if {[string match scan_hop_* [$shift_net getName]]} { incr hops }
  set output [$sink findITerm A]
  $output disconnect
  $output connect $shift_net
  incr index
}

# Buffers of the old shift nets that now drive nothing are removed.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach name [dict keys $::shift_buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    dict unset ::shift_buffers $name
    incr removed
    set again 1
  }
}

global_connect

# Chain report for the shift simulation. The ring chain is left as it was stitched.
set old_report [open $::env(REPORTS_DIR)/scan_chains.txt r]
set ring_lines [lsearch -all -inline [split [read $old_report] "\n"] "chain $chain_count *"]
close $old_report
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  puts $report "chain $index [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  incr index
}
foreach line $ring_lines { puts $report $line }
close $report
puts "Scan reorder: [llength $flops] core flops on [dict size $groups] clock leaves in $chain_count chains,\
  $rising leaf changes to a clock over 10 ps later, $hops hop buffers added, $removed shift buffers removed"
puts [format "Scan reorder: %.0f um of shift hops, longest %.1f um" [expr {$shift_length / double($dbu)}] \
  [expr {$longest_hop / double($dbu)}]]
puts "Scan reorder: chain lengths [lmap chain $chains {llength $chain}]"
