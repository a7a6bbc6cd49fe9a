# Feed points of the top's bumps for the IR analysis. Bumps stand on a
# checkerboard of bump_pitch over the whole die, VDD where the column and
# row numbers add up to an even number. Each bump's 16 um pad lands on the
# M9 straps of its own net that lie wholly under it, each fed at five
# points along the pad, at the strap's centre line as the grid drew it.
# A strap that the pad only partly covers is not fed. (Points computed
# from the script's intended strap order fell on the other net's strap,
# since the grid starts each M9 pair with VSS.)
proc write_bump_points {block file_name} {
  global bump_pitch
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set half_pad [expr {8.0 * $dbu}]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach net_name {VDD VSS} {
    if {![dict exists $straps $net_name]} {
      error "bump_points: $net_name has no strap on M9"
    }
  }
  set offset [expr {$bump_pitch / 2.0}]
  set file [open $file_name w]
  set count 0
  for {set i 0} {$offset + $i * $bump_pitch < [$die xMax] / double($dbu)} {incr i} {
    for {set j 0} {$offset + $j * $bump_pitch < [$die yMax] / double($dbu)} {incr j} {
      set x [expr {($offset + $i * $bump_pitch) * $dbu}]
      set y [expr {($offset + $j * $bump_pitch) * $dbu}]
      set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
      set found {}
      foreach strap [dict get $straps $net] {
        lassign $strap x0 y0 x1 y1
        if {$x0 >= $x - $half_pad && $x1 <= $x + $half_pad && $y0 <= $y - $half_pad && $y1 >= $y + $half_pad} {
          lappend found $strap
        }
      }
      if {![llength $found]} {
        error "bump_points: no $net strap on M9 wholly under the bump at ([expr {$x / $dbu}], [expr {$y / $dbu}])"
      }
      foreach strap $found {
        lassign $strap x0 y0 x1 y1
        set strap_x [expr {($x0 + $x1) / 2.0 / $dbu}]
        foreach dy {-8 -4 0 4 8} {
          puts $file [format "%s M9 %.3f %.3f" $net $strap_x [expr {$y / $dbu + $dy}]]
        }
      }
      incr count
    }
  }
  close $file
  puts "bump_points: $count bumps, five feed points on each strap under a pad, in $file_name"
}
