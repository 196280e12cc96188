set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# WIRE ESTIMATES
# Design repair follows this hook, so it estimates with the project's wire figures.
source [file join [file dirname [info script]] wire_rc.tcl]
set_wire_rc -clock -layer M5

# CLOCK DOMAINS
# Each scan flop is assigned to the clock port that reaches its CLK pin through buffers and clock gates.
proc clock_sinks {block port} {
  set sinks {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "CLK"} {
        lappend sinks $inst
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} { lappend nets $gated }
      } elseif {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {![[$inst getMaster] isBlock]} {
        error "clock $port reaches $pin of [$inst getName] ($master)"
      }
    }
  }
  return $sinks
}

set core_flops [clock_sinks $block clk]
set ring_flops [clock_sinks $block ring_clk]
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flop_count }
}
if {[llength $core_flops] + [llength $ring_flops] != $flop_count} {
  error "[llength $core_flops] core and [llength $ring_flops] ring scan flops of $flop_count"
}

# SHIFT ORDER
# Flops are ordered along a serpentine of 10.8 um bands, west to east and back. A synchronizer's first stage
# (stage1_q) is always followed by its second (stage2_q, which synthesis names after the output q), so its
# output feeds only that stage and no chain ends on it.
set band [expr {round(10.8 * $dbu)}]
proc shift_order {flops band} {
  set first_stages {}
  foreach inst $flops {
    if {[regexp {^(.*)\.stage1_q\$} [$inst getName] -> sync]} { lappend first_stages $sync }
  }
  set keyed {}
  set second_stages {}
  foreach inst $flops {
    if {[regexp {^(.*)\.(stage2_q|q)\$} [$inst getName] -> sync] && $sync in $first_stages} {
      dict set second_stages $sync $inst
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set units {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $entry 2]
    if {[regexp {^(.*)\.stage1_q\$} [$inst getName] -> sync]} {
      lappend units [list $inst [dict get $second_stages $sync]]
      dict unset second_stages $sync
    } else {
      lappend units [list $inst]
    }
  }
  if {[dict size $second_stages]} { error "second stages without a first: [dict keys $second_stages]" }
  return $units
}

# Chains of nearly equal length, never split inside a unit (flow/scan_chains.tcl).
source [file join [file dirname [info script]] scan_chains.tcl]
set core_chains [split_chains [shift_order $core_flops $band] 20]
set ring_chains [split_chains [shift_order $ring_flops $band] 1]

# PORT BUFFERS
# Scan ports get a buffer next to their pin like every other port, placed at the pin and legalized later.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
proc port_buffer {block master port_name buffer_name} {
  set bterm [$block findBTerm $port_name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# STITCH
# Scan in feeds the first SI, each QN feeds the next SI, and the last QN drives scan out. SDFH has QN only, so
# every stage inverts and a chain of odd length returns its input inverted.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain [concat $core_chains $ring_chains] {
  if {[llength $chain] > 700} { error "chain $index has [llength $chain] flops" }

  set input_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set input_buffer [port_buffer $block $buffer_master "scan_in\[$index\]" scan_in_buffer_$index]
  [$input_buffer findITerm A] connect $input_net
  set shift_net [odb::dbNet_create $block scan_in_buffered_$index]
  [$input_buffer findITerm Y] connect $shift_net

  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    set loop [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $shift_net
    if {$loop ne "NULL" && [llength [$loop getITerms]] == 1} {
      odb::dbNet_destroy $loop
    }
    set shift_net [[$inst findITerm QN] getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $shift_net
    }
  }

  set output_bterm [$block findBTerm "scan_out\[$index\]"]
  set output_net [$output_bterm getNet]
  foreach iterm [$output_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} { error "scan_out\[$index\] is driven by [$tie getName]" }
    odb::dbInst_destroy $tie
  }
  set output_buffer [port_buffer $block $buffer_master "scan_out\[$index\]" scan_out_buffer_$index]
  [$output_buffer findITerm A] connect $shift_net
  [$output_buffer findITerm Y] connect $output_net

  set first [lindex $chain 0]
  set last [lindex $chain end]
  puts $report "chain $index [llength $chain] [$first getName] [$last getName]"
  incr index
}
close $report

# SCAN ENABLE
# The functional SDC holds scan_en at 0, so placement left it unbuffered on every SE pin. Its port gets a
# buffer here and case analysis is lifted for this step, so that design repair builds its tree.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_buffer [port_buffer $block $buffer_master scan_en scan_en_buffer]
set buffered_enable [odb::dbNet_create $block scan_en_buffered]
foreach iterm [$enable_net getITerms] {
  $iterm disconnect
  $iterm connect $buffered_enable
}
[$enable_buffer findITerm A] connect $enable_net
[$enable_buffer findITerm Y] connect $buffered_enable
unset_case_analysis [get_ports scan_en]

global_connect
puts "Scan stitch: [llength $core_flops] core flops in [llength $core_chains] chains, [llength $ring_flops] ring flops in 1 chain"
puts "Scan stitch: chain lengths [lmap chain [concat $core_chains $ring_chains] {llength $chain}]"
