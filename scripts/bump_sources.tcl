# Usage: BUMP_ODB=6_final.odb openroad -exit -no_init bump_sources.tcl
# Prints the [power] sources of the sign-off configuration: the supply feed points of the chip's bumps.
read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BUMPS
# Each rail has a bump every 50 um in x and y, VSS offset from VDD by 25 um in x. A bump is fed across its
# 16 um pad, at four points along every M9 strap of its own net under the pad.
set pitch 50.0
set pad 16.0
set offsets {-6.0 -2.0 2.0 6.0}
set rails {VDD 25.0 VSS 0.0}
lassign [list [expr {[[$block getDieArea] xMax] / double($dbu)}] [expr {[[$block getDieArea] yMax] / double($dbu)}]] width height

dict for {rail first_x} $rails {
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
        [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
  set points {}
  set bumps 0
  for {set y 25.0} {$y < $height} {set y [expr {$y + $pitch}]} {
    for {set x $first_x} {$x < $width + $pad / 2} {set x [expr {$x + $pitch}]} {
      set fed 0
      foreach strap $straps {
        lassign $strap strap_x low high
        if {abs($strap_x - $x) > $pad / 2} continue
        foreach offset $offsets {
          set point_y [expr {$y + $offset}]
          if {$point_y < $low || $point_y > $high} continue
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          set fed 1
        }
      }
      incr bumps $fed
    }
  }
  puts "# $rail: $bumps bumps, [llength $points] feed points"
  puts "sources.$rail = \[\n  [join $points ",\n  "],\n\]"
}
