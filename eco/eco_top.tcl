# Release 1.1: functional ECO and spare cells on release 1.0's routed top
source flow/load.tcl
source flow/scan.tcl
set start_db $::env(ECO_START)
set patch_file $::env(ECO_PATCH)
read_db $start_db
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
global_route -start_incremental

# Names as the database keeps them: brackets escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on [$inst getName]"
  }
  return [$iterm getNet]
}

set touched_nets [dict create]
proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} {
    dict set touched_nets [$net getName] $net
  }
}

set new_insts {}
set counter 0
proc new_net {prefix} {
  global block counter
  return [odb::dbNet_create $block "${prefix}_[incr counter]"]
}

# The patch: leaves, added registers, cone cells and sinks, by record
set leaves [dict create]
set registers {}
set cells {}
set sinks {}
set file [open $patch_file]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    leaf {dict set leaves [lindex $line 1] [lindex $line 2]}
    register {lappend registers [lrange $line 1 end]}
    cell {lappend cells [lrange $line 1 end]}
    sink {lappend sinks [lrange $line 1 end]}
    default {error "eco: unread patch line: $line"}
  }
}
close $file
puts "eco: patch of [llength $cells] cells, [llength $registers] registers, [llength $sinks] sinks, [dict size $leaves] leaves"

# Patch nets in the database. A port's leaf is the output of its input
# buffer, since sign-off wants every port buffered.
set nets [dict create]
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [is_buffer_master [[[lindex $loads 0] getInst] getMaster]]
      && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

# Added registers, scan flops as the flow makes them, clocked from the
# leaf net of an old register on the same clock
set added_flops {}
foreach record $registers {
  lassign $record name master_name clock_like pins
  regsub {^DFFHQN} $master_name $scan_master_prefix scan_name
  set flop [odb::dbInst_create $block [$db findMaster $scan_name] [db_name $name]]
  lappend new_insts $flop
  lappend added_flops $flop
  set reference [find_inst $clock_like]
  [$flop findITerm CLK] connect [pin_net $reference CLK]
  [$flop findITerm SE] connect [pin_net $reference SE]
  touch [pin_net $reference CLK]
  touch [pin_net $reference SE]
  dict for {pin net_name} $pins {
    if {$pin eq "CLK"} {
      continue
    }
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [new_net eco_net]
    }
    [$flop findITerm $pin] connect [dict get $nets $net_name]
  }
  puts "eco: added register $name ($scan_name), clock and scan enable of $clock_like"
}

set leaf_nets [dict create]
dict for {net_name leaf} $leaves {
  if {[dict exists $nets $net_name]} {
    continue
  }
  set parts [split $leaf :]
  switch -- [lindex $parts 0] {
    port {set net [port_net [lindex $parts 1]]}
    register - sequential - macro {
      set inst [find_inst [lindex $parts 1]]
      set net [pin_net $inst [lindex $parts 2]]
      if {$net eq "NULL"} {
        set net [new_net eco_net]
        [$inst findITerm [lindex $parts 2]] connect $net
      }
    }
    default {error "eco: leaf $leaf of $net_name not supported"}
  }
  dict set leaf_nets $net_name $net
}

# Cone cells under new names, since the old netlist's gate names differ
set gate_index 0
set leaf_pins {}
foreach record $cells {
  lassign $record name master_name pins
  set inst [odb::dbInst_create $block [$db findMaster $master_name] "eco_gate_[incr gate_index]"]
  lappend new_insts $inst
  dict for {pin net_name} $pins {
    if {[dict exists $leaf_nets $net_name]} {
      lappend leaf_pins [list [$inst findITerm $pin] [dict get $leaf_nets $net_name]]
      continue
    }
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [new_net eco_net]
    }
    [$inst findITerm $pin] connect [dict get $nets $net_name]
  }
}

# Sinks: each changed register's data input leaves its old cone
set old_nets {}
foreach record $sinks {
  lassign $record sink net_name
  lassign [split $sink :] kind name pin
  if {$kind ne "register"} {
    error "eco: sink $sink not supported"
  }
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {[lsearch -exact $added_flops $inst] < 0} {
    $iterm disconnect
    $iterm connect [dict get $nets $net_name]
    lappend old_nets $old
    puts "eco: $name/$pin from [$old getName] to [[dict get $nets $net_name] getName]"
  }
}

# Dead gates: a net that drives nothing takes its driver with it, back
# through the old cone as far as it is unused
set removed_insts {}
proc sweep {net} {
  global removed_insts
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
      return
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        return
      }
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed_insts [$driver getName]
    odb::dbInst_destroy $driver
    foreach input $inputs {
      touch $input
      sweep $input
    }
  }
  global touched_nets
  dict unset touched_nets [$net getName]
  odb::dbNet_destroy $net
}
foreach net $old_nets {
  sweep $net
}
puts "eco: [llength $removed_insts] dead gates removed"
foreach name $removed_insts {
  puts "eco:   removed $name"
}

# Places for the new cells. An added register stands at the old register
# that gives its clock. A cone cell stands at the register that it feeds,
# or, where it feeds several, at the one nearest their mean, so that each
# cone is a cluster at its register and only its inputs run far.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach flop $added_flops record $registers {
  set reference [find_inst [lindex $record 2]]
  $flop setLocation {*}[$reference getLocation]
  $flop setPlacementStatus PLACED
}
set cone_cells [lrange $new_insts [llength $added_flops] end]
foreach inst $cone_cells {
  set ends {}
  set frontier [list $inst]
  set seen [dict create [$inst getName] 1]
  while {[llength $frontier]} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set other [$load getInst]
        if {[dict exists $seen [$other getName]] || ![$load isInputSignal]} {
          continue
        }
        dict set seen [$other getName] 1
        if {[lsearch -exact $cone_cells $other] >= 0} {
          lappend frontier $other
        } else {
          lappend ends [inst_center $other]
        }
      }
    }
  }
  if {![llength $ends]} {
    error "eco: [$inst getName] feeds no register"
  }
  set mean_x [expr {[tcl::mathop::+ {*}[lmap point $ends {lindex $point 0}]] / double([llength $ends])}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $ends {lindex $point 1}]] / double([llength $ends])}]
  set best 1e30
  foreach point $ends {
    lassign $point x_end y_end
    set distance [expr {abs($x_end - $mean_x) + abs($y_end - $mean_y)}]
    if {$distance < $best} {
      set best $distance
      set x $x_end
      set y $y_end
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Each cone input takes the copy of its signal nearest the cone: the nets
# of the leaf's buffer tree are the candidates. Where even the nearest is
# far, a buffer at that tap drives the branch, since a long branch off a
# weak driver broke the slew limit (587 ps on the test-mode net).
proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![string match eco_* [[$iterm getInst] getName]]} {
      lappend points [inst_center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc buffer_tree {net} {
  set found [list $net]
  set frontier [list $net]
  while {[llength $frontier]} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$current getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $found [$output getNet]] < 0} {
          lappend found [$output getNet]
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return $found
}

set tap_reach [ord::microns_to_dbu 35.0]
set far_pins [dict create]
set tap_worst 0
foreach entry $leaf_pins {
  lassign $entry iterm root
  lassign [inst_center [$iterm getInst]] x y
  set best ""
  set best_distance 1e30
  set best_point {}
  foreach net [buffer_tree $root] {
    foreach point [pin_points $net] {
      if {[lindex $point 0] == $x && [lindex $point 1] == $y} {
        continue
      }
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_point $point
      }
    }
  }
  if {$best eq ""} {
    error "eco: no tap for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {$best_distance > $tap_reach} {
    dict lappend far_pins [$best getName] [list $iterm $best $best_point $best_distance]
  } else {
    $iterm connect $best
    touch $best
  }
  set tap_worst [expr {max($tap_worst, $best_distance)}]
}
puts [format "eco: cone inputs tapped, farthest tap %.1f um, %d taps past %.0f um get a buffer" \
  [ord::dbu_to_microns [expr {round($tap_worst)}]] [dict size $far_pins] [ord::dbu_to_microns $tap_reach]]

set buffer_index 0
dict for {name entries} $far_pins {
  set tap [lindex $entries 0 1]
  set point [lindex $entries 0 2]
  set longest 0
  foreach entry $entries {
    set longest [expr {max($longest, [lindex $entry 3])}]
  }
  set master [expr {$longest > [ord::microns_to_dbu 150.0] ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
  set buffer [odb::dbInst_create $block [$db findMaster $master] "eco_buffer_[incr buffer_index]"]
  [$buffer findITerm A] connect $tap
  set branch [new_net eco_net]
  [$buffer findITerm Y] connect $branch
  foreach entry $entries {
    [lindex $entry 0] connect $branch
  }
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  touch $tap
  puts [format "eco:   %s (%s) at the tap on %s drives %d pins up to %.1f um away" [$buffer getName] $master \
    $name [llength $entries] [ord::dbu_to_microns [expr {round($longest)}]]]
}

# Every cell of the patch is now driven and read
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {([[$iterm getMTerm] getSigType] eq "SIGNAL") && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ne "SI"} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
dict for {name net} $nets {
  touch $net
}

# Scan: each added flop goes into the nearest top chain of its clock
# tree, ahead of a flop of that tree whose scan input comes from a flop
# of the same tree, so that no lockup latch is needed
proc chain_flops {} {
  global block scan_master_prefix
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match ${scan_master_prefix}* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# The flop or port that a scan input's net comes from, through buffers
proc scan_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_buffer_master [$inst getMaster]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[string match ${::scan_master_prefix}* [[$inst getMaster] getName]]} {
      return $inst
    }
    return ""
  }
  return ""
}

# The top chain that a flop sits on, by the scan output it reaches. From
# each flop the search runs through buffers to the next scan input, latch
# or scan output, since hold repair put buffers on some scan paths.
proc next_on_chain {net} {
  global lockup_master
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
          return [list port $index]
        }
      }
      foreach iterm [$net getITerms] {
        set name [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$name eq "SI" || ($name eq "D" && [$master getName] eq $lockup_master)} {
          return [list inst $inst]
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_frontier [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return ""
}

proc chain_index {flop} {
  set inst $flop
  for {set step 0} {$step < 1000} {incr step} {
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set next [next_on_chain $net]
    if {$next eq ""} {
      error "eco: the chain through [$flop getName] ends after [$inst getName]"
    }
    if {[lindex $next 0] eq "port"} {
      return [lindex $next 1]
    }
    set inst [lindex $next 1]
  }
  error "eco: no scan output after [$flop getName]"
}

set chain_flops [chain_flops]
set chain_growth [dict create]
foreach flop $added_flops {
  set root [clock_root [$flop findITerm CLK]]
  lassign [inst_center $flop] x y
  set best ""
  set best_distance 1e30
  foreach other $chain_flops {
    if {[lsearch -exact $added_flops $other] >= 0} {
      continue
    }
    lassign [inst_center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set source [scan_source [pin_net $other SI]]
    if {$source eq "" || [clock_root [$other findITerm CLK]] ne $root
        || [clock_root [$source findITerm CLK]] ne $root} {
      continue
    }
    set best $other
    set best_distance $distance
  }
  if {$best eq ""} {
    error "eco: no chain flop of [$flop getName]'s clock tree"
  }
  set index [chain_index $best]
  set si_net [pin_net $best SI]
  [$flop findITerm SI] connect $si_net
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect [pin_net $flop QN]
  touch $si_net
  touch [pin_net $flop QN]
  dict incr chain_growth $index
  puts [format "eco: scan, %s on chain %d ahead of %s (%.1f um), clock %s" [$flop getName] $index \
    [$best getName] [ord::dbu_to_microns $best_distance] $root]
}

# The stitching record with the chains' new lengths
set file [open $::env(ECO_CHAINS_IN)]
set record [split [string trim [read $file]] "\n"]
close $file
set file [open $out/3_scan_chains.txt w]
foreach line $record {
  if {[regexp {^chain (\d+) length (\d+) (.*)$} $line -> index length rest] && [dict exists $chain_growth $index]} {
    set line "chain $index length [expr {$length + [dict get $chain_growth $index]}] $rest"
  }
  puts $file $line
}
close $file
foreach flop $added_flops {
  if {[llength [chain_index $flop]] != 1} {
    error "eco: [$flop getName] is on no chain"
  }
}

# Spare groups over the top's own logic: at the mean place of the
# registers in each 40 um square, then at any register still further than
# the reach from every group. Inputs are tied low and outputs left open.
# The gates are dont_touch against repair; the flops are not, since the
# tree builder stops on a dont_touch flop, and they stay off the chains.
set spare_pitch [ord::microns_to_dbu 40.0]
set spare_reach [ord::microns_to_dbu 30.0]
set spare_cells {
  inv INVx2_ASAP7_75t_L 2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  aoi22 AOI22x1_ASAP7_75t_L 1
  ao22 AO22x1_ASAP7_75t_L 1
  flop DFFHQNx1_ASAP7_75t_L 2
}
set register_points {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
    lappend register_points [inst_center $inst]
  }
}
set squares [dict create]
foreach point $register_points {
  lassign $point x y
  dict lappend squares "[expr {$x / $spare_pitch}],[expr {$y / $spare_pitch}]" $point
}
set group_points {}
foreach key [lsort [dict keys $squares]] {
  set points [dict get $squares $key]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  lappend group_points [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc nearest_distance {point points} {
  lassign $point x y
  set best 1e30
  foreach other $points {
    set distance [expr {hypot([lindex $other 0] - $x, [lindex $other 1] - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}
foreach point [lsort -integer -index 0 $register_points] {
  if {[nearest_distance $point $group_points] > $spare_reach} {
    lappend group_points $point
  }
}

set spare_groups {}
set spare_gates {}
set group_index 0
foreach point $group_points {
  lassign $point x y
  set prefix "spare_[incr group_index]"
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tielo]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  foreach {kind master_name count} $spare_cells {
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_${kind}_$k]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {$kind ne "flop"} {
        lappend spare_gates $inst
      }
      lappend members $inst
    }
  }
  lappend spare_gates $tie
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
  }
  lappend spare_groups $members
}
puts "eco: [llength $spare_groups] spare groups of [llength [lindex $spare_groups 0]] cells for [llength $register_points] registers"

# Legal places for the new cells alone: the fillers leave, every other
# cell is locked, and the fillers come back wherever no new cell landed
set fillers {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] >= 0} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set statuses {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend statuses $inst
    $inst setPlacementStatus LOCKED
  }
}
set targets [dict create]
foreach inst $new_insts {
  dict set targets [$inst getName] [$inst getLocation]
}
detailed_placement
set displacement 0
foreach inst $new_insts {
  lassign [dict get $targets [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  set move [expr {abs($new_x - $x) + abs($new_y - $y)}]
  set displacement [expr {max($displacement, $move)}]
  if {$move > [ord::microns_to_dbu 10.0]} {
    puts [format "eco:   %s moved %.1f um" [$inst getName] [ord::dbu_to_microns $move]]
  }
}
puts [format "eco: new cells legalized, largest move %.2f um" [ord::dbu_to_microns $displacement]]
foreach inst $statuses {
  $inst setPlacementStatus PLACED
}

# The filler step is run again as the final stage ran it. Its names give
# row and site, so every gap that no new cell reached gets its old fillers
# back under their old names.
filler_placement $filler_cells
set kept 0
foreach entry $fillers {
  lassign $entry name master_name x y orient status
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master_name && [$inst getLocation] eq [list $x $y]} {
    incr kept
  }
}
set filler_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] >= 0} {
    incr filler_count
  }
}
puts "eco: fillers, [llength $fillers] before, $filler_count after, $kept unchanged"
check_placement -verbose
global_connect
foreach inst $spare_gates {
  $inst setDoNotTouch 1
}

# Spare reach after legalization
set group_centers {}
foreach members $spare_groups {
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [inst_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  lappend group_centers [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set worst 0
foreach point $register_points {
  set worst [expr {max($worst, [nearest_distance $point $group_centers])}]
}
puts [format "eco: spare reach, every register within %.1f um of a spare group" [ord::dbu_to_microns [expr {round($worst)}]]]

# Reroute what changed: every net whose pins changed loses its wires
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {([[$iterm getMTerm] getSigType] eq "SIGNAL")} {
      touch [$iterm getNet]
    }
  }
}
set rerouted 0
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
detailed_route -output_drc $out/eco_route_drc.rpt -verbose 1
check_antennas -report_file $out/eco_antennas.rpt
write_db $out/5_route.odb
