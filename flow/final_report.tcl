# The platform gives M8 and M9 no resistance, which stops the grid analysis of the final report (PSM-0021).
# They get the extraction rules' sheet resistance.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

# The flow deletes every obstruction before it writes the final DEF. OpenROAD reserves the notch of the L with
# obstructions of its own on every layer, which cannot be deleted (ODB-1111), so those are passed over and stay in
# the DEF.
rename odb::dbObstruction_destroy ::flow_obstruction_destroy
proc odb::dbObstruction_destroy {obstruction} {
  if {[$obstruction isSystemReserved]} {
    return
  }
  ::flow_obstruction_destroy $obstruction
}

# SUPPLY PINS OF THE CLOCK TREE
# The tree's cells are dont_touch from the tree stage on, and global_connect passes over a dont_touch cell, so the
# flow's own connection after this hook left the supply pins of 2,338 tree cells on no net in the fourth pass. The
# mark is lifted while they are connected.
set marked [lmap inst [[ord::get_db_block] getInsts] { if {![$inst isDoNotTouch]} continue; set inst }]
foreach inst $marked {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $marked {
  $inst setDoNotTouch 1
}
puts "final_report: supply pins of [llength $marked] dont_touch cells connected"
