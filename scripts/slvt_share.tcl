# Usage: tclsh slvt_share.tcl NETLIST.v, or SLVT_DESIGN=DATABASE.odb openroad -exit -no_init slvt_share.tcl
set limit 25.0
set design [expr {[info exists ::env(SLVT_DESIGN)] ? $::env(SLVT_DESIGN) : [lindex $argv 0]}]
if {$design eq "" || ![file readable $design]} {
  puts "slvt_share: FAIL no readable netlist or database given"
  exit 1
}

# COUNT CELLS BY VT
# Macros and cells of other libraries are not standard cells and are left out of both counts.
set counts [dict create L 0 SL 0 R 0]
if {[file extension $design] eq ".odb"} {
  read_db $design
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
  }
} else {
  set file [open $design]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*\w+_ASAP7_75t_(SL|L|R)\s} $line -> vt]} { dict incr counts $vt }
  }
  close $file
}

set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {$total == 0} {
  puts "slvt_share: FAIL no ASAP7 standard cells found in $design"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share: %d cells, LVT %d, SLVT %d, RVT %d, SLVT share %.1f%% (limit %.0f%%)" \
  $total [dict get $counts L] [dict get $counts SL] [dict get $counts R] $share $limit]
if {$share > $limit} {
  puts "slvt_share: FAIL"
  exit 1
}
puts "slvt_share: PASS"
