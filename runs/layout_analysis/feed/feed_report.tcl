# Nets over the fanout limit and the feed-through's enable trees of the loaded database
set limit [expr {[info exists ::env(FEED_LIMIT)] ? $::env(FEED_LIMIT) : 64}]
set block [ord::get_db_block]

proc um {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
  return [sta::find_pin [pin_name $iterm]]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Loads of a net: input pins of cells and blocks, and output ports
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_net {net driver loads} {
  if {$driver ne "" && [sta::is_clock [sta_pin $driver]]} {
    return 1
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [sta::is_clock [sta::find_pin [$bterm getName]]]} {
      return 1
    }
  }
  foreach iterm $loads {
    if {[$iterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Every net over the limit
set signal_over 0
set clock_over 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [net_loads $net]
  set count [expr {[llength $loads] + [llength [lsearch -all -inline [lmap b [$net getBTerms] {$b getIoType}] OUTPUT]]}]
  if {$count <= $limit} {
    continue
  }
  set driver [net_driver $net]
  if {[is_clock_net $net $driver $loads]} {
    incr clock_over
    set kind clock
  } else {
    incr signal_over
    set kind signal
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set source [expr {$driver eq "" ? "port [lindex [lmap b [$net getBTerms] {$b getName}] 0]" \
    : "[pin_name $driver] [[[$driver getInst] getMaster] getName]"}]
  puts [format "feed: over %s %s loads %d driver %s loads box %s %s %s %s (%s x %s um)" $kind [$net getName] $count $source \
    [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$xs]] [um [tcl::mathfunc::max {*}$ys]] \
    [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]]
}
puts "feed: over the limit of $limit: $signal_over signal nets, $clock_over clock nets"

# Enable trees: from each shared enable driver of synthesis through the
# buffers that placement and repair added, down to the per-bit gates
# A pin that the timer gives no value is counted in the tree's line, not read as zero
proc worst {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    incr ::unread
    return 0.0
  }
  return $value
}

set roots {
  ftw_ready_reg/QN
  u_feed.u_east.skid_valid_reg/QN
  _37059_/Y
  _53333_/Y
  _53334_/Y
  _54868_/Y
  _54869_/Y
}
foreach root $roots {
  lassign [split $root /] inst_name mterm_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    puts "feed: tree $root missing from the database"
    continue
  }
  set root_iterm [$inst findITerm $mterm_name]
  set root_pin [sta_pin $root_iterm]
  set root_arrival [expr {max([worst $root_pin arrival_max_rise], [worst $root_pin arrival_max_fall])}]
  set pending [list [list $root_iterm 0]]
  set leaves 0
  set buffers 0
  set depth 0
  set worst_slew 0.0
  set worst_wire 0.0
  set worst_leaf 0.0
  set widest 0
  set ::unread 0
  while {[llength $pending]} {
    lassign [lindex $pending 0] driver level
    set pending [lrange $pending 1 end]
    set net [$driver getNet]
    set loads [net_loads $net]
    set driver_pin [sta_pin $driver]
    set widest [expr {max($widest, [llength $loads])}]
    set drive_rise [worst $driver_pin arrival_max_rise]
    set drive_fall [worst $driver_pin arrival_max_fall]
    set net_slew 0.0
    set net_wire 0.0
    set xs {}
    set ys {}
    foreach iterm $loads {
      set pin [sta_pin $iterm]
      set slew [worst $pin slew_max]
      set wire [expr {max([worst $pin arrival_max_rise] - $drive_rise, [worst $pin arrival_max_fall] - $drive_fall)}]
      set net_slew [expr {max($net_slew, $slew)}]
      set net_wire [expr {max($net_wire, $wire)}]
      lassign [pin_xy $iterm] x y
      lappend xs $x
      lappend ys $y
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        incr buffers
        lappend pending [list [[$iterm getInst] getFirstOutput] [expr {$level + 1}]]
      } else {
        incr leaves
        set arrival [expr {max([worst $pin arrival_max_rise], [worst $pin arrival_max_fall])}]
        set worst_leaf [expr {max($worst_leaf, $arrival - $root_arrival)}]
      }
    }
    set worst_slew [expr {max($worst_slew, $net_slew)}]
    set worst_wire [expr {max($worst_wire, $net_wire)}]
    set depth [expr {max($depth, $level)}]
    puts [format "feed: net %s level %d of %s driver %s %s loads %d box %.1f x %.1f um slew %.1f ps wire %.1f ps" \
      [$net getName] $level $root [pin_name $driver] [[[$driver getInst] getMaster] getName] [llength $loads] \
      [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
      [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] $net_slew $net_wire]
  }
  puts [format "feed: tree %s %s buffers %d levels %d leaves %d widest %d worst slew %.1f ps worst wire %.1f ps root to leaf %.1f ps unread %d" \
    $root [[$inst getMaster] getName] $buffers $depth $leaves $widest $worst_slew $worst_wire $worst_leaf $::unread]
}
