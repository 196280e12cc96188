source [file join [file dirname [info script]] floorplan_util.tcl]

set block [ord::get_db_block]
lassign [die_size $block] width height
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]

set banks [sram_banks $block]
set bank_count [llength [dict keys $banks]]
set row_banks [expr {($bank_count + 1) / 2}]
lassign [master_size [[ord::get_db] findMaster fakeram_256x128]] sram_width sram_height
set sram_slot [snap_up $sram_width $floorplan_pitch_x]
set channel [snap_up $::env(CHANNEL_WIDTH) $floorplan_pitch_x]
set bank_pitch [expr {2 * $sram_slot + $channel}]

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# SRAM ROWS
# The first half of the banks fills the north-west quarter against the north edge, the rest the south-east
# quarter against the south edge, so the strips between them carry the control logic and the notch edges stay
# free. The south-east row starts where a full row would start, next to the inner corner, so with an odd bank
# count its east end is left free. In a bank the low SRAM is mirrored (pins east) and the high one faces it
# across the channel.
set north_y [snap_down [expr {$height - $floorplan_inset - $sram_height}] $floorplan_pitch_y]
set south_y $floorplan_inset
set south_x0 [snap_down [expr {$width - $floorplan_inset - $row_banks * $bank_pitch}] $floorplan_pitch_x]
dict for {bank halves} $banks {
  if {$bank < $row_banks} {
    set x [expr {$floorplan_inset + $bank * $bank_pitch}]
    set y $north_y
  } else {
    set x [expr {$south_x0 + ($bank - $row_banks) * $bank_pitch}]
    set y $south_y
  }
  place_fixed [dict get $halves lo] $x $y MY
  place_fixed [dict get $halves hi] [expr {$x + $sram_slot + $channel}] $y R0
}

# TSB PAYLOAD
# Both register files stand in one column at the middle of the south-west quarter, pins east towards the
# protocol stage at the inner corner.
set regfile_master [[ord::get_db] findMaster fakeregfile_32x46]
lassign [master_size $regfile_master] regfile_width regfile_height
set payload_x [snap_down [expr {$half_width / 2 - $regfile_width}] $floorplan_pitch_x]
set payload_y [snap_down [expr {$half_height / 2}] $floorplan_pitch_y]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $regfile_master} continue
  if {![regexp {u_payload_(lo|hi)} [$inst getName] -> half]} {
    error "register file [$inst getName] is not a TSB payload half"
  }
  set y [expr {$half eq "lo" ? $payload_y : $payload_y - [snap_up [expr {$regfile_height + 2.16}] $floorplan_pitch_y]}]
  place_fixed $inst $payload_x $y MY
}

puts "Macro placement: $bank_count banks, NW row at y $north_y, SE row from x $south_x0"
