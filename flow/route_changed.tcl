# Detailed routing of the changed nets of a routed database, for the routed repair and the revised floorplan's ECO.
# A plain detailed_route in a fresh session checks the whole die again. In the closing run it took 17 minutes an
# iteration at 12 threads for 139 changed nets and stopped in its third iteration with DRT-1231 on a net that had
# kept its wires. Here every other routed net is held instead: its wire is detached and its shapes stand in as
# special wiring, which the router treats as fixed, so it works only where the changed nets run. The wires are
# attached again afterwards, unchanged. Their global routes are dropped, since the router rejects the guides of a
# special net (DRT-0218), and a routed net needs none. Their cell pins are taken off them meanwhile, because the
# router writes an access point back to every connected cell pin and crashed on those of a special signal net.

proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set point [$path_shape cget -point]
        lappend shapes [list via $via [$point getX] [$point getY] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Keep-out boxes (corners and the highest routing level that they clear) are binned on a 2 um grid, so that each
# shape is compared with the boxes near it only.
proc box_bins {boxes} {
  set bins [dict create]
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    for {set x [expr {$x_low / 2000}]} {$x <= $x_high / 2000} {incr x} {
      for {set y [expr {$y_low / 2000}]} {$y <= $y_high / 2000} {incr y} {
        dict lappend bins "$x $y" $box
      }
    }
  }
  return $bins
}

proc shape_in_bins {bins level x_low y_low x_high y_high} {
  for {set x [expr {$x_low / 2000}]} {$x <= $x_high / 2000} {incr x} {
    for {set y [expr {$y_low / 2000}]} {$y <= $y_high / 2000} {incr y} {
      if {![dict exists $bins "$x $y"]} continue
      foreach box [dict get $bins "$x $y"] {
        lassign $box box_x_low box_y_low box_x_high box_y_high box_level
        if {$level <= $box_level && $x_high >= $box_x_low && $x_low <= $box_x_high && $y_high >= $box_y_low && $y_low <= $box_y_high} {
          return 1
        }
      }
    }
  }
  return 0
}

# Holds a routed net, or destroys its wire when a shape lies in a keep-out box, such as the lower layers over a
# changed cell, whose pins the router must be free to reach.
# The wire's shapes are copied as stripes. The router extends a special shape of the default type by half its width
# at each end, so it saw the held wires longer than they are and missed corner and line-end rules at their real
# ends: 591 markers round the 362 wires that the third pass's repair changed. A stripe is read at its true length.
proc hold_net {net bins} {
  set wire [$net getWire]
  set shapes [wire_shapes $wire]
  foreach shape $shapes {
    set layer [expr {[lindex $shape 0] eq "via" ? [[lindex $shape 1] getBottomLayer] : [lindex $shape 1]}]
    if {[shape_in_bins $bins [$layer getRoutingLevel] {*}[lrange $shape end-3 end]]} {
      odb::dbWire_destroy $wire
      return 0
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      odb::dbSBox_create $swire [lindex $shape 1] [lindex $shape 2] [lindex $shape 3] NONE
    } else {
      odb::dbSBox_create $swire {*}[lrange $shape 1 end] STRIPE
    }
  }
  $wire detach
  $net clearGuides
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  $net setSpecial
  dict set ::held_nets [$net getName] [list $net $wire $swire $iterms]
  return 1
}

# A held net that must be routed again loses its old wire.
proc release_net {name keep_wire} {
  lassign [dict get $::held_nets $name] net wire swire iterms
  odb::dbSWire_destroy $swire
  $net clearSpecial
  foreach iterm $iterms {
    $iterm connect $net
  }
  if {$keep_wire} {
    $wire attach $net
  } else {
    odb::dbWire_destroy $wire
  }
  dict unset ::held_nets $name
}

# Signal nets that a DRC report names as a source of a violation, and 1 um round each violation on every layer,
# where held wires are freed, unless no margin is asked for.
proc report_violations {block report {margin 1}} {
  set names {}
  set boxes {}
  set dbu [$block getDbUnitsPerMicron]
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
      foreach source [regexp -all -inline {net:\S+} $line] {
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set names [$net getName] 1 }
      }
    } elseif {$margin && [regexp {bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list [expr {round(($x1 - 1) * $dbu)}] [expr {round(($y1 - 1) * $dbu)}] \
        [expr {round(($x2 + 1) * $dbu)}] [expr {round(($y2 + 1) * $dbu)}] 9]
    }
  }
  close $file
  return [list [dict keys $names] $boxes]
}

# 1 um round every cell and port of a net that the router could not start on, on every layer.
proc net_keep_out {net} {
  set block [$net getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach iterm [$net getITerms] {
    lassign [cell_keep_out [$iterm getInst]] x1 y1 x2 y2
    lappend boxes [list [expr {$x1 - $dbu}] [expr {$y1 - $dbu}] [expr {$x2 + $dbu}] [expr {$y2 + $dbu}] 9]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] [expr {[$box xMax] + $dbu}] \
      [expr {[$box yMax] + $dbu}] 9]
  }
  return $boxes
}

# A cell's outline and 0.5 um round it, up to M4, where its pins are reached. With 0.1 um and M3, three violations
# against a held M2 wire were left after the router's passes in the third pass's repair.
proc cell_keep_out {inst} {
  set margin [expr {[[$inst getBlock] getDbUnitsPerMicron] / 2}]
  set box [$inst getBBox]
  return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
    [expr {[$box yMax] + $margin}] 4]
}

# CHECK OF THE NEW WIRES
# The router's own count covers only what it saw of the held wiring. Once the held wires are regular again, its
# checker reads every place where this round routed: 10 um bins round the new wires, joined into runs along each
# row. Each check reads the design again (about 4 s), and its time grows with the area (about 75 s for 100 um by
# 100 um at 8 threads) and so does its memory (32 GB for the whole die), so the bins stay small.
# Only markers between two or more objects, one of them a net routed in this round, count. Read from the database,
# the checker also marks single nets and some pairs where the router reported none: 43 markers, 40 of them on one
# net, in a 50 um by 40 um box of the fourth pass's router database, which no repair had touched. Rerouting such a
# net gives the same markers again (three rounds of the fourth pass's repair), and sign-off's routing check lists
# none of them, so they are counted apart and left to sign-off.
proc check_new_wires {block names report} {
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {10 * $dbu}]
  set routed [dict create]
  set bins [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    dict set routed "net:$name" 1
    foreach shape [wire_shapes [$net getWire]] {
      lassign [lrange $shape end-3 end] x_low y_low x_high y_high
      for {set x [expr {($x_low - $dbu) / $step}]} {$x <= ($x_high + $dbu) / $step} {incr x} {
        for {set y [expr {($y_low - $dbu) / $step}]} {$y <= ($y_high + $dbu) / $step} {incr y} {
          dict set bins $y $x 1
        }
      }
    }
  }

  set out [open $report w]
  set single [open $report.single w]
  set checks 0
  set markers 0
  set others 0
  dict for {y row} $bins {
    set columns [lsort -integer [dict keys $row]]
    set first [lindex $columns 0]
    set last $first
    foreach x [concat [lrange $columns 1 end] end] {
      if {$x ne "end" && $x == $last + 1} {
        set last $x
        continue
      }
      set box [list [expr {$first * $step}] [expr {$y * $step}] [expr {($last + 1) * $step}] [expr {($y + 1) * $step}]]
      drt::check_drc -box $box -output_file $report.box
      set part [open $report.box]
      set text [read $part]
      close $part
      foreach marker [lrange [split [string map {"violation type:" "\x01violation type:"} $text] "\x01"] 1 end] {
        set sources {}
        if {[regexp -line {^\s*srcs:(.*)$} $marker -> line]} {
          set sources [regexp -all -inline {\S+} $line]
        }
        set new 0
        foreach source $sources {
          if {[dict exists $routed $source]} { set new 1 }
        }
        if {[llength [lsort -unique $sources]] > 1 && $new} {
          puts -nonewline $out $marker
          incr markers
        } else {
          puts -nonewline $single $marker
          incr others
        }
      }
      incr checks
      set first $x
      set last $x
    }
  }
  close $out
  close $single
  file delete -force $report.box
  puts "route_changed: $markers markers in $checks checked places round [llength $names] routed nets,\
    $others more on one object or on held wires alone"
  return $markers
}

# ONE ROUND
# The caller has destroyed the wires of the nets to route and gives the keep-out boxes of the changed cells and
# pins, and the names of nets to route again. A round holds the rest, routes with at most 10 passes of the router,
# and attaches the held wires again. When the router is clean it returns the nets that it routed, for the check
# (check_round), and else the nets of each violation and the places round them where the next round frees the held
# wires. A pin that the router found without
# access point (DRT-1231), or a net whose global route missed a pin (DRT-0218), clears the places round that net
# instead. Each round runs in a session of its own (flow/route_again.tcl): a second round in the same session
# stopped with DRT-0218 on every net that the first had held, because the global router kept their old pins.
proc route_changed_round {block boxes names report} {
  # The clock tree's cells and nets are dont_touch, which forbids taking pins off a net, so the mark is lifted while
  # the round runs.
  set marked {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }

  set bins [box_bins $boxes]
  set free [dict create]
  foreach name $names { dict set free $name 1 }
  set ::held_nets [dict create]
  set freed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    if {[dict exists $free [$net getName]]} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    } elseif {![hold_net $net $bins]} {
      incr freed
    }
  }
  set routed {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend routed [$net getName] }
  }
  puts "route_changed: [dict size $::held_nets] nets held, $freed freed, [llength $routed] to route"

  global_route -congestion_iterations 30 -allow_congestion
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -droute_end_iter 10 -verbose 1} message]
  set output [utl::teeStringEnd]
  dict for {name held} $::held_nets { release_net $name 1 }
  foreach object $marked {
    $object setDoNotTouch 1
  }
  if {$failed} {
    puts "route_changed: detailed routing stopped: $message"
    if {[regexp {Pin (\S+) does not have access point} $output -> pin]} {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} { error "route_changed: no pin $pin" }
      set boxes [net_keep_out [$iterm getNet]]
      lappend boxes [lreplace [cell_keep_out [$iterm getInst]] end end 9]
    } elseif {[regexp {Guide is not connected to design for net (\S+)} $output -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "route_changed: no net $name" }
      set boxes [net_keep_out $net]
    } else {
      error "route_changed: $message"
    }
    puts "route_changed: round stopped, [llength $boxes] places cleared for the next"
    return [list {} $boxes]
  }

  set violations [detailed_route_num_drvs]
  if {$violations == 0} {
    puts "route_changed: router clean, [llength $routed] nets to check"
    return [list {} {} $routed]
  }
  lassign [report_violations $block $report] names boxes
  puts "route_changed: $violations violations, [llength $names] nets in them"
  if {![llength $names]} {
    error "route_changed: $violations violations left on the changed nets"
  }
  return [list $names $boxes]
}

# CHECK IN A SESSION OF ITS OWN
# In the router's session the checker reuses the design that the router loaded, held wires as the router saw them,
# and found 7 markers round the fourth pass's new wires where a fresh session found 172, the pairs that sign-off
# listed. So the check runs in a session of its own after each round. It returns the nets of the counted markers for the next
# round, or nothing, and nothing also when those nets are the ones that the last check named, because rerouting
# them made no progress.
proc check_round {block names report last_names} {
  set markers [check_new_wires $block $names $report]
  if {$markers == 0} {
    puts "route_changed: clean"
    return {}
  }
  set again [lindex [report_violations $block $report 0] 0]
  if {[llength $last_names] && ![llength [lmap name $again { if {$name in $last_names} continue; set name }]]} {
    puts "route_changed: $markers markers left on [llength $again] nets routed again without change: $again"
    return {}
  }
  puts "route_changed: $markers markers, [llength $again] nets in them"
  return [list $again {} {} $again]
}

# The next step as a script that flow/route_again.tcl reads: nets and places to route, or nets to check, and the
# nets of the last check. No file when nothing is left.
proc write_next_round {file next} {
  file delete -force $file
  if {![llength $next]} return
  lassign $next names boxes check last
  set out [open $file w]
  puts $out [list set next_names $names]
  puts $out [list set next_boxes $boxes]
  puts $out [list set check_names $check]
  puts $out [list set last_names $last]
  close $out
}
