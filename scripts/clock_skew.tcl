# Usage: CLOCK_SKEW_ODB=4_cts.odb CLOCK_SKEW_CORNER=slow|fast [CLOCK_SKEW_SPEF=6_final.spef] [CLOCK_SKEW_EDIT=case.tcl]
#   [CLOCK_SKEW_LIMIT=ps] [CLOCK_SKEW_ARRIVALS=file.tsv] openroad -exit clock_skew.tcl
# Run through the flow's `run` target, which provides the platform's library lists and the SDC path.
set corner $::env(CLOCK_SKEW_CORNER)
# The specification's 80 ps, or the tighter budget of the base revision
set limit 80.0
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
  set limit $::env(CLOCK_SKEW_LIMIT)
}

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CLOCK_SKEW_ODB)
if {[info exists ::env(CLOCK_SKEW_EDIT)]} {
  source $::env(CLOCK_SKEW_EDIT)
}
set ::clock_tree_built 1
read_sdc $::env(KALIJ_SDC)
source $::env(SET_RC_TCL)
source [file join [file dirname [info script]] .. flow wire_rc.tcl]
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_SKEW_SPEF)]} {
  read_spef $::env(CLOCK_SKEW_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# SINKS OF THE CORE CLOCK
# Every flop and macro clock pin that clk reaches through buffers, inverters and clock gates. The tree's dummy
# loads (inverters with no output) are passed over.
set sinks {}
set gates 0
set nets [list [[$block findBTerm clk] getNet]]
set tree_nets [dict create]
set stages {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  dict set tree_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match SDFH* $name] || [string match DFF* $name]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $name]} {
      if {[string match ICG* $name]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        incr gates
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend stages [list [$net getName] [$iterm getName] [$output getName] $name [[$output getNet] getName]]
        }
      }
    } else {
      puts "clock_skew: FAIL clk reaches [$inst getName] ($name)"
      exit 1
    }
  }
}
if {![llength $sinks]} {
  puts "clock_skew: FAIL no sinks on clk"
  exit 1
}

# LATENCY AND SKEW
# Late rise arrivals at the sinks, from the clock port, with the SDC's derates.
set latest -1e9
set earliest 1e9
set total 0.0
set macro_latest -1e9
set macro_earliest 1e9
foreach sink $sinks {
  set arrival [get_property [get_pins $sink] arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    puts "clock_skew: FAIL no arrival at $sink"
    exit 1
  }
  set total [expr {$total + $arrival}]
  if {$arrival > $latest} { set latest $arrival; set latest_sink $sink }
  if {$arrival < $earliest} { set earliest $arrival; set earliest_sink $sink }
  if {[[[$block findInst [file dirname $sink]] getMaster] isBlock]} {
    set macro_latest [expr {max($macro_latest, $arrival)}]
    set macro_earliest [expr {min($macro_earliest, $arrival)}]
  }
}
set skew [expr {$latest - $earliest}]

puts [format "clock_skew: corner %s, %d sinks behind %d clock gates" $corner [llength $sinks] $gates]
puts [format "clock_skew: insertion delay min %.1f mean %.1f max %.1f ps" $earliest [expr {$total / [llength $sinks]}] $latest]
puts [format "clock_skew: SRAM and register file clock pins %.1f to %.1f ps" $macro_earliest $macro_latest]
puts [format "clock_skew: earliest %s, latest %s" $earliest_sink $latest_sink]
# ARRIVALS SINK BY SINK
# With CLOCK_SKEW_ARRIVALS set, each sink's line gives its arrival, the pin that drives it with that pin's arrival,
# and the arrival at the driver's clock input, in ps, so that two parasitic sources can be compared stage by stage
# (scripts/compare_arrivals.py).
if {[info exists ::env(CLOCK_SKEW_ARRIVALS)]} {
  set out [open $::env(CLOCK_SKEW_ARRIVALS) w]
  puts $out "sink\tarrival\tdriver\tdriver_arrival\tdriver_input_arrival"
  foreach sink $sinks {
    set net [[$block findITerm $sink] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      puts "clock_skew: FAIL no driver on the clock net of $sink"
      exit 1
    }
    set input_arrival ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $tree_nets [[$iterm getNet] getName]]} {
        set input_arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
      }
    }
    set driver_arrival [get_property [get_pins [$driver getName]] arrival_max_rise]
    foreach value [list $driver_arrival $input_arrival] {
      if {$value eq "" || ![string is double $value]} {
        puts "clock_skew: FAIL no arrival at the driver of $sink"
        exit 1
      }
    }
    puts $out [format "%s\t%.2f\t%s\t%.2f\t%.2f" $sink [get_property [get_pins $sink] arrival_max_rise] [$driver getName] \
      $driver_arrival $input_arrival]
  }
  close $out
  # Each buffer, inverter or gate of the tree: the net that feeds it, its input and output pins with their arrivals,
  # its master and the net that it drives.
  set out [open $::env(CLOCK_SKEW_ARRIVALS).stages w]
  puts $out "net\tinput\tinput_arrival\toutput\toutput_arrival\tmaster\toutput_net"
  foreach stage $stages {
    lassign $stage net input output master output_net
    set values {}
    foreach pin [list $input $output] {
      set value [get_property [get_pins $pin] arrival_max_rise]
      if {$value eq "" || ![string is double $value]} {
        puts "clock_skew: FAIL no arrival at $pin"
        exit 1
      }
      lappend values $value
    }
    puts $out [format "%s\t%s\t%.2f\t%s\t%.2f\t%s\t%s" $net $input [lindex $values 0] $output [lindex $values 1] $master \
      $output_net]
  }
  close $out
  puts "clock_skew: arrivals of [llength $sinks] sinks and [llength $stages] tree cells written to $::env(CLOCK_SKEW_ARRIVALS)"
}
if {$skew > $limit} {
  puts [format "clock_skew: FAIL skew %.1f ps over %.0f ps" $skew $limit]
  exit 1
}
puts [format "clock_skew: PASS skew %.1f ps within %.0f ps" $skew $limit]
