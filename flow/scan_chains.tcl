# CHAIN SPLIT
# The stitch after placement and the reorder after the clock tree cut their shift order into chains here.
# Units are lists of flops that stay together (a synchronizer's two stages); the units are cut into count chains
# of nearly equal length, never inside a unit.
proc split_chains {units count} {
  set total 0
  foreach unit $units { incr total [llength $unit] }
  set chains {}
  set chain {}
  set done 0
  foreach unit $units {
    set target [expr {double($total) * ([llength $chains] + 1) / $count}]
    if {[llength $chain] && $done + [llength $unit] / 2.0 > $target && [llength $chains] < $count - 1} {
      lappend chains $chain
      set chain {}
    }
    lappend chain {*}$unit
    incr done [llength $unit]
  }
  lappend chains $chain
  return $chains
}
