# Usage: PORT_LATENCY_ODB=6_final.odb PORT_LATENCY_SPEF=6_final.spef CLOCK_SKEW_CORNER=slow|fast openroad -exit
#   port_latency.tcl, through the flow's `run` target, which provides the platform's library lists and the SDC path.
set corner $::env(CLOCK_SKEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(PORT_LATENCY_ODB)
set ::clock_tree_built 1
read_sdc $::env(KALIJ_SDC)
source $::env(SET_RC_TCL)
read_spef $::env(PORT_LATENCY_SPEF)

# PORT REGISTERS
# Flops that end a timing path from a core-clock input port or start one to a core-clock output port, with the
# clock arrival at each one's clock pin as clock_skew.tcl takes it.
set interfaces {
  request {req_valid req_data[*]} {req_ready}
  response {rsp_ready} {rsp_valid rsp_data[*]}
  memory_command {mem_cmd_ready} {mem_cmd_valid mem_cmd_data[*]}
  snoops {snp0_ready snp1_ready} {snp0_valid snp0_data[*] snp1_valid snp1_data[*]}
  acknowledgments {ack0_valid ack0_data[*] ack1_valid ack1_data[*]} {ack0_ready ack1_ready}
}
proc clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  if {![string match {*DFF*} [get_property $cell ref_name]] && ![string match {SDF*} [get_property $cell ref_name]]} {
    return ""
  }
  set clock [get_pins -quiet "[get_full_name $cell]/CLK"]
  if {[llength $clock] == 0} {
    return ""
  }
  return $clock
}

puts [format "port_latency: corner %s, clock arrival at the port registers in ps" $corner]
foreach {name inputs outputs} $interfaces {
  set registers [dict create]
  foreach path [find_timing_paths -path_delay max -from [get_ports $inputs] -group_path_count 100000 \
    -endpoint_path_count 1] {
    set clock [clock_pin [get_property $path endpoint]]
    if {$clock ne ""} { dict set registers [get_full_name $clock] $clock }
  }
  foreach path [find_timing_paths -path_delay max -to [get_ports $outputs] -group_path_count 100000 \
    -endpoint_path_count 100] {
    set clock [clock_pin [get_property $path startpoint]]
    if {$clock ne ""} { dict set registers [get_full_name $clock] $clock }
  }
  if {[dict size $registers] == 0} {
    puts "port_latency: FAIL no port register found for $name"
    exit 1
  }
  set values {}
  dict for {pin_name clock} $registers {
    set arrival [get_property $clock arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      puts "port_latency: FAIL no arrival at $pin_name"
      exit 1
    }
    lappend values $arrival
  }
  set values [lsort -real $values]
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  puts [format "port_latency: %-16s %4d registers, min %.1f mean %.1f max %.1f" $name [llength $values] \
    [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}
