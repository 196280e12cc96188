source [file join [file dirname [info script]] floorplan_util.tcl]

set block [ord::get_db_block]
lassign [die_size $block] width height
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]

# Expands bus names to bits in index order, so every bus keeps its bit order along the edge.
proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits [lsort -dictionary [lmap term [get_ports $pattern] {get_full_name $term}]]
    lappend names {*}$bits
  }
  return $names
}

# Places pins one after another along an edge from (x, y), stepping by pitch along x or y, alternating
# between the given layers. Pins on the bounding box are pushed onto it. The placer knows only the bounding
# box, so pins on a notch edge get their exact centre and size instead.
# A notch pin is centred on its layer's nearest track. An off-track pin can only be reached by a via from the layer
# above, and a column of such vias at one x shorts from pin to pin.
proc place_along {names x y axis pitch layers {notch 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach name $names {
    set layer [lindex $layers [expr {$count % [llength $layers]}]]
    if {$notch} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      lassign [[$block findTrackGrid $tech_layer] getGridPatternY 0] origin tracks step
      set track_y [expr {($origin + round(($y * $dbu - $origin) / double($step)) * $step) / double($dbu)}]
      set size [list 0.084 [expr {[$tech_layer getWidth] / double($dbu)}]]
      place_pin -pin_name $name -layer $layer -location [list [expr {$x - 0.042}] $track_y] -pin_size $size
    } else {
      place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    }
    if {$axis eq "x"} { set x [expr {$x + $pitch}] } else { set y [expr {$y + $pitch}] }
    incr count
  }
  return [expr {$axis eq "x" ? $x : $y}]
}

# WEST EDGE
# Request and response sit beside the ingress and the response queue in the south-west quarter.
set y [place_along [port_bits {req_valid req_data[*] req_ready}] 0 8.0 y 0.192 M4]
place_along [port_bits {rsp_ready rsp_valid rsp_data[*]}] 0 [expr {$y + 4.0}] y 0.192 M4

# SOUTH EDGE
# Snoops and acknowledgments sit on the south-west quarter beside the expander and the TSB.
set x [place_along [port_bits {snp0_ready snp0_valid snp0_data[*] snp1_ready snp1_valid snp1_data[*]}] 8.0 0 x 0.576 M5]
place_along [port_bits {ack0_ready ack0_valid ack0_data[*] ack1_ready ack1_valid ack1_data[*]}] [expr {$x + 4.0}] 0 x 0.576 M5

# NOTCH, EAST-FACING EDGE
# The memory command starts at the inner corner. The north-facing edge stays free for the revised floorplan.
place_along [port_bits {mem_cmd_ready mem_cmd_valid mem_cmd_data[*]}] $half_width [expr {$half_height + 0.6}] y 0.096 {M4 M6} 1

# NORTH EDGE OF THE WEST ARM
# Scan and ring ports from the west end, then resets and clocks nearer the inner corner, where the clock trunk
# turns towards the middle of the L.
set x [place_along [port_bits {scan_en scan_in[*] scan_out[*]}] 8.0 $height x 0.576 M5]
set x [place_along [port_bits {ring_in_ready ring_in_valid ring_in_data[*] ring_out_ready ring_out_valid ring_out_data[*]}] [expr {$x + 4.0}] $height x 0.576 M5]
place_along {ring_rst_n ring_clk rst_n clk} [expr {$x + 8.0}] $height x 2.304 M5
