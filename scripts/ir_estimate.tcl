# Usage: make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow NUM_BANKS=7 run \
#   RUN_SCRIPT=$PWD/scripts/ir_estimate.tcl IR_ODB=3_3_place_gp.odb IR_OUT=folder [IR_GRID=grid.tcl]
# Static drop of VDD and VSS at placement, fed at the chip's bumps, with the SRAMs at their estimated power.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(IR_ODB)
read_sdc $::env(KALIJ_SDC)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set out $::env(IR_OUT)
file mkdir $out

# LEGAL PLACEMENT
# Cells reach the rails only once they stand on their rows.
detailed_placement

# GRID
# With IR_GRID the grid in the database is ripped up and drawn again by that script, on the same placement.
if {[info exists ::env(IR_GRID)]} {
  pdngen -ripup
  source $::env(IR_GRID)
  pdngen
}
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

# LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, so the extraction rules' figures are set on top of its own.
proc set_drawn_resistance {} {
  source $::env(SET_RC_TCL)
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
set_drawn_resistance

# CELL POWER
# Slow corner, placement parasitics, and OpenSTA's default activity (0.1 a cycle on the inputs, propagated).
set corner slow
set supply 0.63
estimate_parasitics -placement
report_power -scene $corner

# SRAM POWER
# An SRAM is brought up to its estimate: analyze_power_grid adds the power given here to the Liberty power.
set estimates {fakeram_256x128 4.0e-3 fakeregfile_32x46 1.5e-3}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $estimates $master]} continue
  set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::find_scene $corner]] 3]
  set extra [expr {max(0.0, [dict get $estimates $master] - $liberty)}]
  puts [format "sram power: %s liberty %.3f mW, added %.3f mW" [$inst getName] [expr {$liberty * 1e3}] [expr {$extra * 1e3}]]
  set_pdnsim_inst_power -inst [$inst getName] -power $extra
}

# BUMP FEED POINTS
# The feed points are those of the sign-off configuration, printed by its own script from this grid.
set grid_odb $out/grid.odb
write_db $grid_odb
set ::env(BUMP_ODB) $grid_odb
set bump_text [exec openroad -exit -no_init -no_splash [file dirname [file normalize [info script]]]/bump_sources.tcl]
set volts [dict create VDD $supply VSS 0.0]
foreach line [split $bump_text "\n"] {
  if {[regexp {^sources\.(\w+)} $line -> net]} {
    set source_file($net) [open $out/$net.vsrc w]
  } elseif {[regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
    puts $source_file($net) "$x, $y, 0.1, [dict get $volts $net]"
  } elseif {[regexp {^# } $line]} {
    puts "bumps: $line"
  }
}
foreach net {VDD VSS} { close $source_file($net) }

# STATIC DROP
# Each rail is solved as drawn, then with the M8 and M9 mesh made ideal, then with everything above M2 made
# ideal. The differences give the drop in the mesh (M8, M9 and the vias down to M7), in the straps (M3 to M7 and
# the via stacks down to M2) and in the rails (M1, M2 and the cells' vias).
set ideal_layers {
  drawn {}
  ideal_mesh {M8 M9 V7 V8}
  ideal_above_rails {M3 M4 M5 M6 M7 M8 M9 V2 V3 V4 V5 V6 V7 V8}
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set summary {}
foreach net {VDD VSS} {
  dict for {case layers} $ideal_layers {
    set_drawn_resistance
    foreach layer $layers {
      if {[string match V* $layer]} {
        set_layer_rc -via $layer -resistance 1e-7
      } else {
        set_layer_rc -layer $layer -resistance 1e-7
      }
    }
    set options [list -net $net -corner $corner -vsrc $out/$net.vsrc -voltage_file $out/$net.$case.csv]
    if {$case eq "drawn"} { lappend options -error_file $out/$net.errors.rpt }
    tee -variable report [list analyze_power_grid {*}$options]
    if {![regexp {Worstcase IR drop: *(\S+) V} $report -> drop]} {
      puts "ir_estimate: FAIL no drop reported for $net $case"
      exit 1
    }
    dict set summary $net $case $drop
  }
}

# SRAM ROWS
# A row is the bounding box of the 256x128 SRAMs that share a lower edge, as the grid script finds it.
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [$box xMin] [$box xMax] [$box yMax]
}
set row_boxes {}
dict for {edge values} $rows {
  set xs {}
  foreach {x_low x_high y_high} $values { lappend xs $x_low $x_high }
  lappend row_boxes [list [tcl::mathfunc::min {*}$xs] $edge [tcl::mathfunc::max {*}$xs] $y_high]
}

# WORST DROP BY REGION
# The worst drop at a supply pin over the rows and elsewhere, from a voltage file.
proc worst_by_region {file net supply row_boxes dbu} {
  set worst {rows {0.0 none} elsewhere {0.0 none}}
  set voltages [open $file]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set fields [split $line ,]
    lassign [lrange $fields end-2 end] x y voltage
    set drop [expr {$net eq "VSS" ? $voltage : $supply - $voltage}]
    set region elsewhere
    foreach box $row_boxes {
      lassign $box x_low y_low x_high y_high
      if {$x * $dbu >= $x_low && $x * $dbu <= $x_high && $y * $dbu >= $y_low && $y * $dbu <= $y_high} { set region rows }
    }
    if {$drop > [lindex [dict get $worst $region] 0]} {
      dict set worst $region [list $drop "[join [lrange $fields 0 end-5] ,] at ($x, $y)"]
    }
  }
  close $voltages
  return $worst
}

# SUMMARY
foreach net {VDD VSS} {
  lassign [dict values [dict get $summary $net]] drawn ideal_mesh ideal_above_rails
  puts [format "ir_estimate: %s worst drop %.2f mV (%.2f%% of %.2f V), mesh %.2f mV, straps %.2f mV, rails %.2f mV" \
    $net [expr {$drawn * 1e3}] [expr {100.0 * $drawn / $supply}] $supply [expr {($drawn - $ideal_mesh) * 1e3}] \
    [expr {($ideal_mesh - $ideal_above_rails) * 1e3}] [expr {$ideal_above_rails * 1e3}]]
  dict for {case layers} $ideal_layers {
    dict for {region found} [worst_by_region $out/$net.$case.csv $net $supply $row_boxes $dbu] {
      puts [format "ir_estimate: %s %s, worst %s %.2f mV, %s" $net $case \
        [expr {$region eq "rows" ? "over the SRAM rows" : "elsewhere"}] [expr {[lindex $found 0] * 1e3}] [lindex $found 1]]
    }
  }
}
