# Clock nets below the given roots, through buffers, inverters and the
# clock gates
proc clock_tree_nets {block names} {
  set nets {}
  set seen [dict create]
  set pending [lmap name $names {$block findNet $name}]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer_master [$inst getMaster]] || ([is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
        set output [driver_output $inst]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Clock nets whose slowest load is over the target at the slow corner.
# The placement estimate read 24 to 43% less slew than the routed
# parasitics on run E's long clock wires, so the target keeps that margin
# under the sign-off limit. A driver is sized up to BUFx16f first. Then
# the loads are split in two halves along the longer side, each behind a
# buffer of its own, so that every load keeps the same number of stages.
# A half's buffer stands at the half's centre, or at most a reach from the
# driver on the way there: the tree builder left level buffers 80 um from
# their leaves, and buffers at the leaves' centre then saw 104 ps.
#
# Where a level sets clock_slew_length, a net with a load farther than that
# from its driver's pin (in um, x plus y) counts as over the target too:
# run G's estimate read under 40 ps on a 72 um net from a BUFx16f to one
# leaf buffer, which routed with 2.2 kohm through 30 segments and read
# 65.5 ps at SS.
proc clock_slew_nets {block root_names target} {
  global clock_slew_length
  # A pin's slew is read as the last timing update left it, so the
  # update is forced first
  estimate_parasitics -placement
  sta::worst_slack -max
  set length_limit -1
  if {[info exists clock_slew_length]} {
    set length_limit [ord::microns_to_dbu $clock_slew_length]
  }
  set slow {}
  set worst 0.0
  foreach net [clock_tree_nets $block $root_names] {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      continue
    }
    lassign [center [$driver getBBox]] x0 y0
    set loads {}
    set slew 0.0
    set far 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
        set slew [expr {max($slew, [get_property [sta_pin $iterm] slew_max])}]
        lassign [center [$iterm getBBox]] x y
        set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
      }
    }
    set worst [expr {max($worst, $slew)}]
    set too_long [expr {$length_limit >= 0 && $far > $length_limit}]
    if {($slew > $target || $too_long) && [llength $loads]} {
      if {$too_long} {
        puts [format "clock_slew: %s has a load %.1f um from its driver" [$net getName] [ord::dbu_to_microns $far]]
      }
      lappend slow [list $net $driver $loads $slew]
    }
  }
  return [list $slow $worst]
}

proc repair_clock_slew {block root_names target rounds} {
  global clock_slew_count
  set stronger {
    BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  }
  set split_cell BUFx12_ASAP7_75t_L
  set reach [ord::microns_to_dbu 50.0]
  if {![info exists clock_slew_count]} {
    set clock_slew_count 0
  }
  set db [ord::get_db]
  for {set round 0} {$round < $rounds} {incr round} {
    # Sizing, then splitting on the new estimate, since a pin that is
    # split right after its cell was swapped has no parasitics (EST-0104)
    lassign [clock_slew_nets $block $root_names $target] slow worst
    puts [format "clock_slew: round %d, %d nets over %.0f ps, worst %.1f ps" $round [llength $slow] $target $worst]
    if {![llength $slow]} {
      return
    }
    set sized 0
    foreach entry $slow {
      lassign $entry net driver loads slew
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $stronger $master] && ![$inst isDoNotTouch] && [$inst getPlacementStatus] ne "FIRM"} {
        $inst swapMaster [$db findMaster [dict get $stronger $master]]
        puts [format "clock_slew: %s %.1f ps, %s sized up to %s" [$net getName] $slew [$inst getName] [dict get $stronger $master]]
        incr sized
      }
    }
    if {$sized} {
      lassign [clock_slew_nets $block $root_names $target] slow worst
    }
    foreach entry $slow {
      lassign $entry net driver loads slew
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $stronger $master] && ![$inst isDoNotTouch] && [$inst getPlacementStatus] ne "FIRM"} {
        continue
      }
      puts [format "clock_slew: %s %.1f ps, %d loads of %s (%s) split" [$net getName] $slew [llength $loads] [$inst getName] $master]
      set start [center [$inst getBBox]]
      set halves [list $loads]
      if {[llength $loads] > 1} {
        set xs [lmap iterm $loads {lindex [center [$iterm getBBox]] 0}]
        set ys [lmap iterm $loads {lindex [center [$iterm getBBox]] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [center [$iterm getBBox]] $axis]}]]
        set half [expr {[llength $sorted] / 2}]
        set halves [list [lmap entry [lrange $sorted 0 $half-1] {lindex $entry 0}] \
          [lmap entry [lrange $sorted $half end] {lindex $entry 0}]]
      }
      foreach part $halves {
        set xs [lmap iterm $part {lindex [center [$iterm getBBox]] 0}]
        set ys [lmap iterm $part {lindex [center [$iterm getBBox]] 1}]
        lassign $start x0 y0
        set x1 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y1 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance > $reach} {
          set x1 [expr {$x0 + ($x1 - $x0) * $reach / $distance}]
          set y1 [expr {$y0 + ($y1 - $y0) * $reach / $distance}]
        } elseif {[llength $part] == 1} {
          set x1 [expr {($x0 + $x1) / 2}]
          set y1 [expr {($y0 + $y1) / 2}]
        }
        insert_buffer -buffer_cell $split_cell -load_pins [lmap iterm $part {sta_pin $iterm}] \
          -location [list [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]] \
          -buffer_name clkslew_$clock_slew_count -net_name clkslew_net_$clock_slew_count
        incr clock_slew_count
      }
    }
  }
  detailed_placement
  lassign [clock_slew_nets $block $root_names $target] slow worst
  puts [format "clock_slew: after %d rounds, %d nets over %.0f ps, worst %.1f ps" $rounds [llength $slow] $target $worst]
}

# Sinks in clusters of at most the given size and extent, taken west to
# east: each cluster starts at the westmost sink left and takes the sinks
# within the extent east of it and half the extent north and south
proc sink_clusters {sinks extent size} {
  set left [lsort -integer -index 1 [lmap iterm $sinks {concat [list $iterm] [center [$iterm getBBox]]}]]
  set reach [ord::microns_to_dbu $extent]
  set clusters {}
  while {[llength $left]} {
    lassign [lindex $left 0] seed x0 y0
    set cluster {}
    set rest {}
    foreach entry $left {
      lassign $entry iterm x y
      if {[llength $cluster] < $size && $x - $x0 <= $reach && abs($y - $y0) <= $reach / 2} {
        lappend cluster $iterm
      } else {
        lappend rest $entry
      }
    }
    lappend clusters $cluster
    set left $rest
  }
  return $clusters
}
