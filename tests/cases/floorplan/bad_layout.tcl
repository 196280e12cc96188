set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HIGH SRAM OF BANK 0 TURNED AWAY FROM ITS CHANNEL
foreach inst [$block getInsts] {
  if {[regexp {gen_bank\\?\[0\\?\].*u_ram_hi} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
  }
}

# BANK 1 CHANNEL NARROWED TO 10 UM
set lo ""
set hi ""
foreach inst [$block getInsts] {
  if {[regexp {gen_bank\\?\[1\\?\].*u_ram_lo} [$inst getName]]} { set lo $inst }
  if {[regexp {gen_bank\\?\[1\\?\].*u_ram_hi} [$inst getName]]} { set hi $inst }
}
$hi setPlacementStatus PLACED
$hi setLocation [expr {[[$lo getBBox] xMax] + 10 * $dbu}] [[$hi getBBox] yMin]

# MEMORY COMMAND PIN ON THE NORTH-FACING NOTCH EDGE
set die [$block getDieArea]
set pin [lindex [[$block findBTerm mem_cmd_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {[$die xMax] / 2 + 5 * $dbu}]
set y [expr {[$die yMax] / 2}]
odb::dbBox_create $pin $layer $x [expr {$y - 84}] [expr {$x + 24}] $y
