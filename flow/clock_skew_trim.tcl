# The tree builder gives the clock gates a tree of their own and balances it against the register tree only
# coarsely, so whole leaves arrive up to 110 ps before the latest sinks. Each leaf that arrives more than 70 ps
# before the latest sink gets a buffer in front of its driver (leaf buffer or clock gate), as long as one buffer
# (up to 30 ps) cannot take it past the latest sink.
set block [ord::get_db_block]
set window 70.0
set step 30.0
set trim_master BUFx4_ASAP7_75t_L

# Sink pin name to the buffer or clock gate that drives it. A driver that also drives part of the tree is
# never delayed, since that would delay every sink below it: its own early sinks are delayed one by one.
proc clock_leaves {block} {
  set leaves {}
  set ::clock_inner_drivers {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match SDFH* $name]} {
        dict set leaves "[$inst getName]/[[$iterm getMTerm] getName]" $driver
      } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $name] && [[$iterm getMTerm] getName] in {A CLK}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
            dict set ::clock_inner_drivers $driver 1
          }
        }
      }
    }
  }
  return $leaves
}

for {set round 1} {$round <= 4} {incr round} {
  set branches [clock_leaves $block]
  set arrivals {}
  set latest -1e9
  dict for {sink branch} $branches {
    set arrival [get_property [get_pins $sink] arrival_max_rise]
    dict set arrivals $sink $arrival
    set latest [expr {max($latest, $arrival)}]
  }
  set first {}
  set last {}
  dict for {sink arrival} $arrivals {
    set branch [dict get $branches $sink]
    if {[dict exists $::clock_inner_drivers $branch]} { set branch $sink }
    if {![dict exists $first $branch] || $arrival < [dict get $first $branch]} { dict set first $branch $arrival }
    if {![dict exists $last $branch] || $arrival > [dict get $last $branch]} { dict set last $branch $arrival }
  }
  set early {}
  dict for {branch arrival} $first {
    if {$arrival < $latest - $window && [dict get $last $branch] + $step < $latest} { dict set early $branch 1 }
  }
  puts "Skew trim: round $round, latest sink [format %.1f $latest] ps, [dict size $early] early branches"
  if {![dict size $early]} break

  set count 0
  foreach branch [dict keys $early] {
    if {[dict exists $branches $branch]} {
      set load [get_pins $branch]
      set input_net [[[$block findInst [file dirname $branch]] findITerm [file tail $branch]] getNet]
    } else {
      set clock_input [expr {[string match ICG* [[$branch getMaster] getName]] ? "CLK" : "A"}]
      set load [get_pins "[$branch getName]/$clock_input"]
      set input_net [[$branch findITerm $clock_input] getNet]
    }
    insert_buffer -buffer_cell $trim_master -net [get_nets [$input_net getName]] -load_pins $load \
      -buffer_name clock_trim_${round}_$count -net_name clock_trim_${round}_$count
    incr count
  }
  estimate_parasitics -placement
}
