# Usage: tclsh slvt_share.tcl NETLIST.v, or SLVT_DESIGN=DATABASE.odb openroad -exit -no_init slvt_share.tcl
set limit 25.0
set design [expr {[info exists ::env(SLVT_DESIGN)] ? $::env(SLVT_DESIGN) : [lindex $argv 0]}]
if {$design eq "" || ![file readable $design]} {
  puts "slvt_share: FAIL no readable netlist or database given"
  exit 1
}

# COUNT CELLS BY VT
# Macros and cells of other libraries are not standard cells and are left out of both counts. Physical-only cells
# (fill, decap, taps and end caps) carry no logic and would dilute the share, so they are left out as well, as the
# netlist written for hand-off leaves them out.
set counts [dict create L 0 SL 0 R 0]
set physical 0
if {[file extension $design] eq ".odb"} {
  read_db $design
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      incr physical
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} { dict incr counts $vt }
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
puts [format "slvt_share: %d cells, LVT %d, SLVT %d, RVT %d, SLVT share %.1f%% (limit %.0f%%); %d physical-only cells left out" \
  $total [dict get $counts L] [dict get $counts SL] [dict get $counts R] $share $limit $physical]
if {$share > $limit} {
  puts "slvt_share: FAIL"
  exit 1
}
puts "slvt_share: PASS"
