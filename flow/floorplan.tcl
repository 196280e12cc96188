set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] floorplan_util.tcl]

# BANKS FROM THE NETLIST
set bank_count [llength [dict keys [sram_banks $block]]]
set sram_master [[ord::get_db] findMaster fakeram_256x128]

# CELL AREA
# Flops are counted at the area of their scan twins, which replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set pitch_x $floorplan_pitch_x
set pitch_y $floorplan_pitch_y
set inset $floorplan_inset

# WIDTH FROM THE SRAM ROWS
lassign [master_size $sram_master] sram_width sram_height
set sram_slot [snap_up $sram_width $pitch_x]
set channel [snap_up $::env(CHANNEL_WIDTH) $pitch_x]
set row_banks [expr {($bank_count + 1) / 2}]
set bank_pitch [expr {2 * $sram_slot + $channel}]
set half_width [expr {$row_banks * $bank_pitch + 2 * $inset}]
set width [expr {2 * $half_width}]

# HEIGHT FROM UTILIZATION
# The L core is the lower band over the whole width plus the west arm above it.
set target_area [expr {($cell_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]
set core_width [expr {$width - 2 * $inset}]
set arm_width [expr {$half_width - 2 * $inset}]
set height [expr {2 * ($target_area + 2 * $inset * $core_width) / ($core_width + $arm_width)}]
# The strip beside each SRAM row keeps at least 6.48 um, enough for the memory command pins (66 at
# 0.096 um) at the inner corner and a few rows of cells.
set min_strip 6.48
set min_height [expr {2 * ($sram_height + 2 * $inset + $min_strip)}]
set height_bound utilization
if {$height < $min_height} {
  set height $min_height
  set height_bound "SRAM row and strip"
}
set half_height [snap_up [expr {$height / 2}] $pitch_y]
set height [expr {2 * $half_height}]

# OUTLINE
set die [list 0 0 $width 0 $width $half_height $half_width $half_height $half_width $height 0 $height]
set near [expr {$inset}]
set far_x [expr {$width - $inset}]
set arm_x [expr {$half_width - $inset}]
set band_y [expr {$half_height - $inset}]
set top_y [expr {$height - $inset}]
set core [list $near $near $far_x $near $far_x $band_y $arm_x $band_y $arm_x $top_y $near $top_y]
set ::env(DIE_AREA) [lmap value $die {format %.3f $value}]
set ::env(CORE_AREA) [lmap value $core {format %.3f $value}]

set core_area [expr {$core_width * ($band_y - $near) + $arm_width * ($top_y - $band_y)}]
puts "Floorplan: $bank_count banks, $row_banks a row, channel [format %.3f $channel] um"
puts "Floorplan: cells [format %.0f $cell_area] um2 with scan flops, macros [format %.0f $macro_area] um2"
puts "Floorplan: box [format %.3f $width] x [format %.3f $height] um, height set by $height_bound"
puts "Floorplan: L core [format %.0f $core_area] um2, utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]%"
puts "Floorplan: die $::env(DIE_AREA)"
