# Bank index to {lo hi} SRAM instances, found by master and the bank index in the instance name.
proc sram_banks {block} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {![regexp {gen_bank\\?\[([0-9]+)\\?\].*u_ram_(lo|hi)} [$inst getName] -> bank half]} {
      error "SRAM [$inst getName] has no bank index and half in its name"
    }
    dict set banks $bank $half $inst
  }
  dict for {bank halves} $banks {
    if {[dict size $halves] != 2} { error "bank $bank has [dict size $halves] SRAMs instead of 2" }
  }
  return [lsort -integer -stride 2 -index 0 $banks]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# Width and height of the bounding box of the die in um.
proc die_size {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  return [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
}

proc master_size {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Macro and outline corners sit on 2.16 um in y (rows of 0.27 and M4 tracks of 0.048) and 0.432 um in x
# (sites of 0.054 and M5 tracks of 0.048).
set floorplan_pitch_x 0.432
set floorplan_pitch_y 2.16
set floorplan_inset 2.16
