# Scan insertion on the database: flop swap before placement, chains by location after it

# Buffers and inverters, which a trace of a clock, a reset or a chain
# passes through
proc is_buffer_master {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The flops of the reset synchronizers: the asynchronous stages and the
# plain flops that retime their output through buffers or inverters only.
# They stay plain flops, so that no chain passes through a synchronizer.
proc synchronizer_flops {block} {
  global flop_master_pattern
  set found {}
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match *DFFASRHQN* [[$inst getMaster] getName]]} {
      lappend found $inst
      lappend nets [[$inst findITerm QN] getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[lsearch -exact $found $inst] >= 0} {
        continue
      }
      if {[is_buffer_master $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[string match $flop_master_pattern [$master getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
        lappend nets [[$inst findITerm QN] getNet]
      }
    }
  }
  return $found
}

# Replace each DFFHQNx<n> outside the synchronizers by SDFHx<n> of the
# same flavour, under the same name. SDFH has the same D, CLK and QN, so the function is kept.
# SE goes to scan_en now, and SI is joined when the chains are stitched.
# The masters differ in pin count, which swapMaster refuses, so each flop
# is made anew.
proc swap_scan_flops {} {
  global flop_master_pattern scan_master_prefix
  set db [ord::get_db]
  set block [ord::get_db_block]
  set excluded [synchronizer_flops $block]
  set enable [[$block findBTerm scan_en] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $flop_master_pattern [[$inst getMaster] getName]] && [lsearch -exact $excluded $inst] < 0} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    regsub {^DFFHQN} $master_name $scan_master_prefix scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "scan: no $scan_name for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
  }
  puts "scan: [llength $flops] flops made scan flops, [llength $excluded] synchronizer flops kept plain"
  foreach inst $excluded {
    puts "scan:   kept [$inst getName]"
  }
}

# The net a clock pin hangs from, traced back through buffers, inverters
# and clock gates: a port, or the output net of a clock multiplexer
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_buffer_master $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    } elseif {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$net getName]
    }
  }
}

# One flop's place as a point
proc flop_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains by location. The flops are taken domain by domain (clock roots,
# largest first), each domain sorted west to east, and the sequence is cut
# into chains of equal length. A chain is thus a vertical strip of one
# domain, and it runs away from the scan ports' edge on the strip's west
# half and back on its east half, so that it starts and ends near that
# edge. Where a chain passes from one domain to the next, a lockup
# latch clocked by the first domain holds its last bit for half a cycle
# against the skew between the two trees. Strips go to the port pairs in
# the order of the ports along the edge.
proc stitch_scan_chains {chain_count chain_limit report} {
  global scan_master_prefix lockup_master
  set block [ord::get_db_block]

  # Scan flops by clock domain, each sorted west to east
  set domains {}
  foreach inst [$block getInsts] {
    if {[string match ${scan_master_prefix}* [[$inst getMaster] getName]]} {
      dict lappend domains [clock_root [$inst findITerm CLK]] [concat [flop_point $inst] [list $inst]]
    }
  }
  set sequence {}
  set ranked {}
  dict for {root points} $domains {
    lappend ranked [list [llength $points] $root]
  }
  foreach entry [lsort -integer -decreasing -index 0 $ranked] {
    set root [lindex $entry 1]
    foreach point [lsort -integer -index 0 [dict get $domains $root]] {
      lappend sequence [concat $point [list $root]]
    }
  }
  set total [llength $sequence]
  if {$total == 0} {
    error "scan: no scan flops to stitch"
  }
  set longest [expr {($total + $chain_count - 1) / $chain_count}]
  if {$longest > $chain_limit} {
    error "scan: $total flops need chains of $longest, over the limit of $chain_limit"
  }

  # Port pairs in their order along the edge
  set ports {}
  for {set i 0} {$i < $chain_count} {incr i} {
    set box [[$block findBTerm "scan_in\[$i\]"] getBBox]
    lappend ports [list $i [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set port_order {}
  foreach entry [lsort -integer -index 1 $ports] {
    lappend port_order [lindex $entry 0]
  }

  # Chains: equal cuts of the sequence, each domain's part in a loop that
  # leaves the ports' edge and comes back to it
  set away -increasing
  set toward -decreasing
  if {[scan_port_edge] eq "north"} {
    set away -decreasing
    set toward -increasing
  }
  set strips {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $total / $chain_count}]
    set last [expr {($k + 1) * $total / $chain_count - 1}]
    set parts {}
    foreach point [lrange $sequence $first $last] {
      dict lappend parts [lindex $point 3] $point
    }
    set order {}
    dict for {root points} $parts {
      set half [expr {[llength $points] / 2}]
      set out [lsort -integer $away -index 1 [lrange $points 0 [expr {$half - 1}]]]
      set back [lsort -integer $toward -index 1 [lrange $points $half end]]
      foreach point [concat $out $back] {
        lappend order [list [lindex $point 2] $root]
      }
    }
    lappend strips $order
  }

  # Strips by the mean x of their flops, so that each goes to the port
  # pair nearest along the edge: where a later domain starts again in the
  # west, its strips would otherwise take eastern ports
  set placed {}
  foreach order $strips {
    set xs [lmap entry $order {lindex [flop_point [lindex $entry 0]] 0}]
    lappend placed [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $order]
  }
  set strips [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]

  # Stitch: scan_in, SI <- previous QN (through a lockup latch where the
  # domain changes), scan_out
  set file [open $report w]
  set lockups 0
  foreach order $strips port $port_order {
    set in_bterm [$block findBTerm "scan_in\[$port\]"]
    set out_bterm [$block findBTerm "scan_out\[$port\]"]
    set net [$in_bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$port\]"]
      $in_bterm connect $net
    }
    set previous ""
    foreach entry $order {
      lassign $entry inst root
      if {$previous ne "" && $root ne [lindex $previous 1]} {
        set net [insert_lockup $block [lindex $previous 0] $net [incr lockups] $inst]
      }
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      set previous $entry
    }
    release_output $out_bterm
    $out_bterm connect $net
    if {[scan_port_edge] eq "north"} {
      place_scan_pin $block $in_bterm [lindex [flop_point [lindex $order 0 0]] 0]
      place_scan_pin $block $out_bterm [lindex [flop_point [lindex $order end 0]] 0]
    }
    set roots [lsort -unique [lmap entry $order {lindex $entry 1}]]
    puts $file "chain $port length [llength $order] clocks {$roots} first [[lindex $order 0 0] getName] last [[lindex $order end 0] getName]"
  }
  close $file
  puts "scan: $total flops in $chain_count chains of $longest at most over [dict size $domains] clock domains, $lockups lockup latches"
}

# The edge of a level's own scan ports. On the north edge (the top), each
# chain's pins follow it to the point above its first and last flop, once
# the chain is known. From the south edge, chains of the top's strip ran
# up to 500 um to their pins (run E: 0.55 ns of slew at a first scan
# input; run F: a scan input 88 ps short through nine wire buffers).
proc scan_port_edge {} {
  global scan_port_edge
  if {[info exists scan_port_edge]} {
    return $scan_port_edge
  }
  return south
}

# A scan pin on the north edge on the vertical pin layer's nearest free
# track to x, clear of the pins already there
proc place_scan_pin {block bterm x} {
  global pin_layer_vertical clock_pin_pitch clock_pin_track clock_pin_size
  set die [$block getDieArea]
  set pitch [ord::microns_to_dbu $clock_pin_pitch]
  set track [ord::microns_to_dbu $clock_pin_track]
  set half_width [expr {[ord::microns_to_dbu [lindex $clock_pin_size 0]] / 2}]
  set clearance [expr {2 * $pitch}]
  set taken {}
  foreach other [$block getBTerms] {
    if {[$other getName] eq [$bterm getName]} {
      continue
    }
    foreach bpin [$other getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMax] == [$die yMax]} {
          lappend taken [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set base [expr {round(double($x - $track) / $pitch) * $pitch + $track}]
  for {set step 0} {$step < 2000} {incr step} {
    set candidate [expr {$base + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $pitch}]
    if {$candidate - $half_width < [$die xMin] + $pitch || $candidate + $half_width > [$die xMax] - $pitch} {
      continue
    }
    set free 1
    foreach range $taken {
      if {$candidate + $half_width + $clearance > [lindex $range 0] && $candidate - $half_width - $clearance < [lindex $range 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      place_pin -pin_name [$bterm getName] -layer $pin_layer_vertical \
        -location [list [ord::dbu_to_microns $candidate] [ord::dbu_to_microns [$die yMax]]] \
        -pin_size $clock_pin_size -force_to_die_boundary
      return
    }
  }
  error "scan: no free track on the north edge near x [ord::dbu_to_microns $x] for [$bterm getName]"
}

# A lockup latch after a chain's last flop of one domain: transparent
# while that flop's clock is low, so the next domain's flop takes the old
# bit whatever the skew between the trees. It stands at the next flop: its
# path to that flop has half a cycle, and the wire between the domains
# goes ahead of it, where the path has the whole cycle (from the previous
# flop, run E's latch lost 26 ps of its half cycle to four wire buffers). Its output net has a name of
# its own, since Verilog gives nets and instances one namespace.
proc insert_lockup {block flop net number next} {
  global lockup_master
  set master [[ord::get_db] findMaster $lockup_master]
  set latch [odb::dbInst_create $block $master "scan_lockup_$number"]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  set output [odb::dbNet_create $block "scan_lockup_net_$number"]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}[$next getLocation]
  $latch setPlacementStatus PLACED
  return $output
}

# Free an output port from its synthesized tie-off. The port leaves its
# net, and buffers and tie cells left driving nothing go with it.
proc release_output {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  remove_unloaded $net
}

proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    set master [$inst getMaster]
    if {![is_buffer_master $master] && ![string match TIE* [$master getName]]} {
      return
    }
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}
