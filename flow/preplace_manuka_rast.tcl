# Feed-through stages at their pins. The plan puts the west stage next to
# the west pins and the east stage next to the east pins. Left to the
# placer, all three registers of every bit stood at the east end, so each
# west input crossed the die before its first register (-418 ps at global
# route). Each east pin stands at the height of its west pin, so that a
# bit's wire crosses the strip straight, and each bit's registers stand
# in the rows nearest its pins, fixed before global placement. The
# registers of a row are spread over a band that starts a few microns
# inside the edge: packed against the pins (run C), they and their hold
# buffers blocked the pins' escapes and global routing overflowed there.

if {!$feed_preplace} {
  puts "preplace: feed-through left to the placer (feed_preplace 0)"
  return
}

# Feed-through pins spread evenly over the strip's height, each fte_
# port at the height and on the layer of its ftw_ twin, alternating
# between the two horizontal pin layers. The pin placer had packed them
# into the lower 33 um of the 56 um strip.
set die [$block getDieArea]
set tech [ord::get_db_tech]
set feed_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^ftw_(valid|ready)$} [$bterm getName]]} {
    lappend feed_ports [$bterm getName]
  }
}
for {set bit 0} {[$block findBTerm "ftw_data\[$bit\]"] ne "NULL"} {incr bit} {
  lappend feed_ports "ftw_data\[$bit\]"
}
# Each layer's pin shape as the pin placer drew it, and its tracks
set pin_shape {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in $pin_layer_horizontal && [$box xMin] == [$die xMin]} {
        dict set pin_shape $layer [list [$box getDX] [$box getDY]]
      }
    }
  }
}
set low [expr {round(($strip_bottom + 0.5) * $dbu)}]
set high [expr {[$die yMax] - round(0.5 * $dbu)}]
set slots [expr {[llength $feed_ports]}]
set used {}
set index 0
foreach name $feed_ports {
  set layer [lindex $pin_layer_horizontal [expr {$index % [llength $pin_layer_horizontal]}]]
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set ys [$grid getGridY]
  set want [expr {$low + ($index + 0.5) * ($high - $low) / $slots}]
  set best ""
  foreach y $ys {
    if {$y < $low || $y > $high || [dict exists $used $layer,$y]} {
      continue
    }
    if {$best eq "" || abs($y - $want) < abs($best - $want)} {
      set best $y
    }
  }
  dict set used $layer,$best 1
  lassign [dict get $pin_shape $layer] length width
  foreach {port x0 x1} [list $name [$die xMin] [expr {[$die xMin] + $length}] \
      [string map {ftw_ fte_} $name] [expr {[$die xMax] - $length}] [$die xMax]] {
    set bterm [$block findBTerm $port]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 [expr {$best - $width / 2}] $x1 [expr {$best + $width / 2}]
    $bpin setPlacementStatus PLACED
  }
  incr index
}
puts [format "preplace: %d feed-through pins a side, %.1f to %.1f um" $slots \
  [microns $low] [microns $high]]

# Fixed cells (taps, end caps, macros) cut each row into free intervals
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend fixed_boxes [$inst getBBox]
  }
}
proc row_blocked {row} {
  global fixed_boxes
  set box [$row getBBox]
  set blocked {}
  foreach ib $fixed_boxes {
    if {[$ib yMin] < [$box yMax] && [$ib yMax] > [$box yMin] &&
        [$ib xMin] < [$box xMax] && [$ib xMax] > [$box xMin]} {
      lappend blocked [list [$ib xMin] [$ib xMax]]
    }
  }
  return $blocked
}

# The first site from one end of a row where a cell of a width fits
proc row_fit {row_entry width from} {
  lassign $row_entry row cursor blocked
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x $cursor
  while {1} {
    if {$from eq "west"} {
      set lo $x
      set hi [expr {$x + $width}]
    } else {
      set lo [expr {$x - $width}]
      set hi $x
    }
    if {$lo < [$box xMin] || $hi > [$box xMax]} {
      return ""
    }
    set clash ""
    foreach interval $blocked {
      if {$lo < [lindex $interval 1] && $hi > [lindex $interval 0]} {
        set clash $interval
        break
      }
    }
    if {$clash eq ""} {
      return $lo
    }
    # Past the blocking cell, back on the site grid
    if {$from eq "west"} {
      set x [expr {[$box xMin] + int(ceil(double([lindex $clash 1] - [$box xMin]) / $site)) * $site}]
    } else {
      set x [expr {[$box xMin] + int(floor(double([lindex $clash 0] - [$box xMin]) / $site)) * $site}]
    }
  }
}

# Rows of the strip, south to north
set strip_rows {}
foreach row [$block getRows] {
  if {[microns [[$row getBBox] yMin]] >= $strip_bottom} {
    lappend strip_rows $row
  }
}
set strip_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $strip_rows]

foreach {side port cells} $feed_stages {
  # Bits by the height of their pin
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${port}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} {
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      lappend bits [list $bit [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set bits [lsort -integer -index 1 $bits]
  # Rows take their share of bits, each from its own end of the strip
  set rows {}
  foreach row $strip_rows {
    set box [$row getBBox]
    set cursor [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
    lappend rows [list $row $cursor [row_blocked $row]]
  }
  set per_row [expr {int(ceil(double([llength $bits]) / [llength $rows]))}]
  set used [lrepeat [llength $rows] 0]
  set placed 0
  foreach entry $bits {
    lassign $entry bit y
    # The nearest row with room, searched outwards from the pin's height
    set order {}
    set index 0
    foreach row_entry $rows {
      set box [[lindex $row_entry 0] getBBox]
      lappend order [list $index [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
      incr index
    }
    set done 0
    foreach candidate [lsort -integer -index 1 $order] {
      set index [lindex $candidate 0]
      if {[lindex $used $index] >= $per_row} {
        continue
      }
      set row_entry [lindex $rows $index]
      set row [lindex $row_entry 0]
      set positions {}
      # The row's bits stand evenly over the band, from its inner end
      set box [[lindex $row_entry 0] getBBox]
      set site [[$row getSite] getWidth]
      set offset [expr {round(($feed_band_start + ([lindex $used $index] + 0.5) * $feed_band_width / $per_row) * $dbu)}]
      set cursor [expr {$side eq "west" ? [$die xMin] + $offset : [$die xMax] - $offset}]
      set cursor [expr {[$box xMin] + int(round(double($cursor - [$box xMin]) / $site)) * $site}]
      set fits 1
      foreach pattern $cells {
        # The database keeps the netlist's escaped brackets in names
        set inst [$block findInst [string map {[ \\[ ] \\]} [format $pattern $bit]]]
        if {$inst eq "NULL"} {
          error "preplace: no instance [format $pattern $bit] for $port\[$bit\]"
        }
        set width [[$inst getMaster] getWidth]
        set x [row_fit [lreplace $row_entry 1 1 $cursor] $width $side]
        if {$x eq ""} {
          set fits 0
          break
        }
        lappend positions [list $inst $x]
        set cursor [expr {$side eq "west" ? $x + $width : $x}]
      }
      if {!$fits} {
        lset used $index $per_row
        continue
      }
      foreach position $positions {
        lassign $position inst x
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        incr placed
      }
      lset rows $index 1 $cursor
      lset used $index [expr {[lindex $used $index] + 1}]
      set done 1
      break
    }
    if {!$done} {
      error "preplace: no room in the strip for $port\[$bit\]"
    }
  }
  puts [format "preplace: %d %s-stage registers of %s fixed in %d rows, up to %d bits a row" \
    $placed $side $port [llength $rows] $per_row]
}

# Single registers at their pins: in the strip's row nearest a west or
# east pin, at the feed-through's band, or in its lowest row above a south
# pin. Left to the placer, the BIST flags stood in the south channel,
# clocked 135 ps after every other register (run D), and the feed-through's
# valid register stood at the east end, so ftw_valid crossed the die
# (-40 ps in run E).
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend fixed_boxes [$inst getBBox]
  }
}
foreach {name port} $pin_registers {
  set inst [$block findInst $name]
  set bterm [$block findBTerm $port]
  if {$inst eq "NULL" || $bterm eq "NULL"} {
    error "preplace: no register $name or no port $port"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set band [expr {round(($feed_band_start + 0.5 * $feed_band_width) * $dbu)}]
  if {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]} {
    set row ""
    foreach candidate $strip_rows {
      set row_box [$candidate getBBox]
      if {$row eq "" || abs([$row_box yMin] - $pin_y) < abs([[$row getBBox] yMin] - $pin_y)} {
        set row $candidate
      }
    }
    set x [expr {[$box xMin] == [$die xMin] ? [$die xMin] + $band : [$die xMax] - $band}]
  } else {
    set row [lindex $strip_rows 0]
    set x $pin_x
  }
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$row_box xMin] + int(round(double($x - [$row_box xMin]) / $site)) * $site}]
  set x [row_fit [list $row $x [row_blocked $row]] [[$inst getMaster] getWidth] west]
  if {$x eq ""} {
    error "preplace: no room for $name in its row"
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  lappend fixed_boxes [$inst getBBox]
  puts [format "preplace: %s at (%.2f, %.2f) for %s" $name [microns $x] [microns [$row_box yMin]] $port]
}
