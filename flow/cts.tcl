# Clock trees, then setup and hold repair with the trees propagated.
# The root clock gates stand next to their clock's source, the SRAMs'
# clock pins are taken off before the tree is built and hung on the
# register tree after it, and the constraints are read again once the tree
# is built so that the port budgets count from its mean arrival.
source flow/load.tcl
source flow/scan.tcl
source flow/clock_edits.tcl
read_db $out/3_place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set core [$block getCoreArea]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Moves an instance to a point, kept inside the core; legalization follows
proc move_to {inst point} {
  global core
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [lindex $point 0]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [lindex $point 1]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "cts: %s moved to (%.2f, %.2f)" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Where a net is driven: its port's pin or its driving cell
proc source_point {net} {
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        return [center $box]
      }
    }
  }
  set driver [driver_iterm $net]
  return [center [[$driver getInst] getBBox]]
}

proc driver_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: [$inst getName] has no output"
}

# The timer's objects by the database's names, which keep their escapes
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "cts: no pin $name in the timer"
  }
  return $pin
}

proc sta_net {net} {
  set found [sta::find_net [$net getName]]
  if {$found eq "NULL" || $found eq ""} {
    error "cts: no net [$net getName] in the timer"
  }
  return $found
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# 1. Roots. A cell that a clock port drives and that drives a clock net
# (the test clock selection at the top) goes next to the port; each root
# clock gate goes next to what drives its clock input.
set root_cells {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![is_clock_gate $inst] && [[$inst getMaster] getType] eq "CORE"
        && ![string match *DFF* [[$inst getMaster] getName]] && ![string match *SDF* [[$inst getMaster] getName]]} {
      move_to $inst [source_point [$bterm getNet]]
      dict set root_cells $port $inst
    }
  }
}

# The synthesized test clock selection is an x1 cell, which gave the root
# 140 ps of slew at SS: the x2 cell of the same function takes its place
dict for {port inst} $root_cells {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)x1_(ASAP7.*)$} $name -> function flavour]} {
    set stronger [[ord::get_db] findMaster ${function}x2_$flavour]
    if {$stronger ne "NULL"} {
      $inst swapMaster $stronger
      puts "cts: [$inst getName] now $function x2"
    }
  }
}

# Where a level names a root buffer, each test clock mux stays fixed at its
# pin and drives only a buffer of its own, which drives the clock's tree.
# Left free (run A), the tree builder cloned the mux and moved the clones
# across the die, where the test clock's AND gate drove them unbuffered.
set root_nets {}
set root_fixed {}
if {[info exists root_buffer]} {
  foreach port $balanced_clocks {
    set inst [dict get $root_cells $port]
    set point [center [$inst getBBox]]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set location [list [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [expr {[lindex $point 1] - $row_height}]]]
    insert_buffer -buffer_cell $root_buffer -net [sta_net [[driver_output $inst] getNet]] -location $location \
      -buffer_name clkbuf_root_$port -net_name clknet_root_$port
    set buffer ""
    foreach iterm [[[driver_output $inst] getNet] getITerms] {
      if {![$iterm isOutputSignal] && [is_buffer_master [[$iterm getInst] getMaster]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      error "cts: no root buffer after [$inst getName]"
    }
    set root_net [[driver_output $buffer] getNet]
    lappend root_nets [$root_net getName]
    lappend root_fixed $inst $buffer
    set_dont_touch [sta::find_instance [$inst getName]]
    puts "cts: [$inst getName] fixed at the $port pin, its buffer [$buffer getName] drives [$root_net getName]"
  }
}

foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    move_to $inst [source_point [[$inst findITerm CLK] getNet]]
  }
}
detailed_placement
foreach inst $root_fixed {
  $inst setPlacementStatus FIRM
}

# 2. SRAM clock pins off the nets that the tree builder sees
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# Hardened blocks' clock pins likewise, where their trees are balanced by
# the flow: the tree builder hung the partitions on leaf nets among
# registers, 660 to 920 ps after the root
set block_clocks {}
if {[llength $balanced_clocks]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hardened_blocks} {
      set iterm [$inst findITerm clk]
      lappend block_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# 3. The trees. Clock buffers come from the first threshold flavour.
set_clock_wire_rc
set clock_buffers [lmap drive $clock_buffer_drives {string cat BUFx$drive _ASAP7_75t_L}]
set sram_clock_buffer [lindex $clock_buffers end]
set cts_options {}
if {[info exists cts_insertion_delay] && !$cts_insertion_delay} {
  lappend cts_options -no_insertion_delay
}
# With fixed roots the tree builder gets only the nets below the root
# buffers and clock gates, so that it leaves the muxes and their buffers
# alone
if {[llength $root_nets]} {
  set tree_nets $root_nets
  foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
      lappend tree_nets [[[driver_output $inst] getNet] getName]
    }
  }
  lappend cts_options -clk_nets $tree_nets
  puts "cts: trees on [join $tree_nets {, }]"
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels \
  -repair_clock_nets {*}$cts_options

# 4. A tree buffer that a clock port drives goes next to the port's pin,
# so that the port drives a short wire and the buffer the long one (the
# port's wire to a buffer at the tree's centre slowed the partition's
# root input to 87 ps at SS)
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[is_buffer_master [$inst getMaster]] && ![dict exists $root_cells $port]} {
      move_to $inst [source_point [$bterm getNet]]
    }
  }
}

# The tree builder moves a root cell to the middle of its loads: a buffer
# at the port's pin then drives the wire to it
dict for {port inst} $root_cells {
  set net [[$block findBTerm $port] getNet]
  set pin [source_point $net]
  set at [center [$inst getBBox]]
  set distance [expr {abs([lindex $at 0] - [lindex $pin 0]) + abs([lindex $at 1] - [lindex $pin 1])}]
  if {[ord::dbu_to_microns $distance] > 20} {
    insert_buffer -buffer_cell [lindex $clock_buffers end] -net [sta_net $net] \
      -buffer_name clkbuf_pin_$port -location [list [ord::dbu_to_microns [lindex $pin 0]] [ord::dbu_to_microns [lindex $pin 1]]]
    puts [format "cts: %s drives %s from its pin, %.1f um away" clkbuf_pin_$port [$inst getName] [ord::dbu_to_microns $distance]]
  }
}

# 5. Each SRAM's clock pin gets a buffer of its own at the tree level of
# the registers: the buffer stands at the pin and is driven by the net
# that drives the nearest leaf buffer of its clock. On a leaf net beside
# 20 registers, the SRAM's 25 fF clock pin slowed that leaf to 80 ps at SS.
proc tree_leaf_nets {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
      set inst [$iterm getInst]
      if {[is_buffer_master [$inst getMaster]] && ![$iterm isOutputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend leaves {*}[tree_leaf_nets [$output getNet]]
          }
        }
      } elseif {![$iterm isOutputSignal]} {
        incr sinks
      }
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
  return $leaves
}
# The buffer's point moved onto the nearest power strap of the rails'
# grid. At the row's end beside the SRAM, the rail reaches the first strap
# 2.6 to 3 um away from one side only, and the partition's SRAM clock
# buffers there read 0.45% of static drop against the partition's 0.3%.
# Straps over the SRAM itself and its halo carry no rows.
set rail_strap_layer M5
proc strap_point {point master macro} {
  global block rail_strap_layer macro_halo
  set keepout [$macro getBBox]
  set halo [ord::microns_to_dbu [lindex $macro_halo 0]]
  set x [lindex $point 0]
  set y [lindex $point 1]
  set best ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "POWER"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $rail_strap_layer} {
          continue
        }
        if {$y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        set strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$strap_x >= [$keepout xMin] - $halo && $strap_x <= [$keepout xMax] + $halo} {
          continue
        }
        if {$best eq "" || abs($strap_x - $x) < abs($best - $x)} {
          set best $strap_x
        }
      }
    }
  }
  if {$best eq ""} {
    error "cts: no $rail_strap_layer power strap crosses y [ord::dbu_to_microns $y]"
  }
  puts [format "cts: clock buffer point moved %.2f um onto the %s strap at x %.2f" \
    [ord::dbu_to_microns [expr {abs($best - $x)}]] $rail_strap_layer [ord::dbu_to_microns $best]]
  return [list [expr {$best - [$master getWidth] / 2}] $y]
}
foreach entry $sram_clocks {
  lassign $entry inst net_name
  set point [center [[$inst findITerm clk] getBBox]]
  set best ""
  set best_distance 0
  foreach leaf [tree_leaf_nets [$block findNet $net_name]] {
    set driver [driver_iterm $leaf]
    if {$driver eq ""} {
      continue
    }
    set at [center [[$driver getInst] getBBox]]
    set distance [expr {abs([lindex $at 0] - [lindex $point 0]) + abs([lindex $at 1] - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_buffer [[driver_iterm $best] getInst]
  set parent "NULL"
  if {[is_buffer_master [$leaf_buffer getMaster]]} {
    set parent [[$leaf_buffer findITerm A] getNet]
  }
  if {$parent eq "NULL"} {
    # A leaf net that no buffer drives: the pin joins it
    [$inst findITerm clk] connect $best
    puts [format "cts: %s clock on %s, %.1f um from its driver" [$inst getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    continue
  }
  set name [string map {. _ / _ [ _ ] _} [$inst getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  move_to $buffer [strap_point $point [$buffer getMaster] $inst]
  puts [format "cts: %s clock on its own buffer from %s, beside leaf buffer %s %.1f um away" [$inst getName] [$parent getName] [$leaf_buffer getName] [ord::dbu_to_microns $best_distance]]
}

# 5b. Where trees are balanced by the flow, each clock gate hangs on the
# root net through a buffer of its own beside the root cell, and the
# hardened blocks get a binary tree of buffers at the centres of their
# pins. Every gated tree and the blocks then branch off at the root, so
# that the delay added to balance them is not shared with registers of
# other kinds.
proc root_net {net} {
  global root_nets
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![is_buffer_master [[$driver getInst] getMaster]] || [$net getName] in $root_nets} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set branch_count 0
proc new_clock_buffer {prefix parent_net point {master_name ""}} {
  global block sram_clock_buffer branch_count
  if {$master_name eq ""} {
    set master_name $sram_clock_buffer
  }
  set name ${prefix}_$branch_count
  incr branch_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  move_to $buffer $point
  return $net
}

proc build_branch {sinks parent_net} {
  set xs [lmap iterm $sinks {lindex [center [$iterm getBBox]] 0}]
  set ys [lmap iterm $sinks {lindex [center [$iterm getBBox]] 1}]
  set point [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
  global trunk_buffer
  set net [new_clock_buffer clkbuf_block $parent_net $point [expr {[info exists trunk_buffer] ? $trunk_buffer : ""}]]
  if {[llength $sinks] <= 2} {
    foreach iterm $sinks {
      $iterm connect $net
    }
    return
  }
  set sorted [lsort -integer -index 1 [lmap iterm $sinks x $xs {list $iterm $x}]]
  set half [expr {[llength $sorted] / 2}]
  build_branch [lmap entry [lrange $sorted 0 $half-1] {lindex $entry 0}] $net
  build_branch [lmap entry [lrange $sorted $half end] {lindex $entry 0}] $net
}

if {[llength $balanced_clocks]} {
  foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set root [root_net [$iterm getNet]]
    if {$root eq [$iterm getNet]} {
      continue
    }
    set driver [driver_iterm $root]
    set point [center [expr {$driver eq "" ? [[lindex [$root getBTerms] 0] getBBox] : [[$driver getInst] getBBox]}]]
    $iterm disconnect
    $iterm connect [new_clock_buffer clkbuf_gate $root $point]
    puts "cts: [$inst getName] clocked from [$root getName]"
  }
  set block_sinks [dict create]
  foreach entry $block_clocks {
    lassign $entry iterm net_name
    dict lappend block_sinks $net_name $iterm
  }
  dict for {net_name sinks} $block_sinks {
    build_branch $sinks [$block findNet $net_name]
    puts "cts: [llength $sinks] hardened blocks on a tree of their own from $net_name"
  }
}

# 6. Constraints again with the tree built. Arrivals for balancing are
# read with the mode's case analysis, since with the test clock's mux
# free a clock pin's arrival is the scan clock's.
set ::clock_tree_built 1
read_constraints
set_clock_wire_rc
estimate_parasitics -placement

# Where the flow balances, long wires are repaired before the arrivals are
# read: repair after balancing put three wire buffers (150 ps at SS) on the
# root's branch to one clock gate and one on another, and the feed-through
# registers then stood 180 ps ahead of the partitions
if {[llength $balanced_clocks] && [info exists balance_repair_first] && $balance_repair_first} {
  repair_design
  detailed_placement
  estimate_parasitics -placement
}

# Clock slew where a level sets a target, before the arrivals are read.
# Run E's tree reached 96 to 134 ps at SS at the tree builder's level
# buffers and 222 ps at the SRAM clock buffers, whose net the tree
# builder's repair had left 120 um long.
if {[info exists clock_slew_target]} {
  repair_clock_slew $block $root_nets $clock_slew_target $clock_slew_rounds
}

# 7. Balancing. Below each clock's root, every subtree whose sinks are all
# registers (or all hardened blocks) is a group, and sinks of different
# kinds on one net form a group each. A block's sinks count with its
# view's internal clock latency. Each group gets delay buffers at its
# root until its mean arrival is that of the latest group, so that the
# registers of the top, behind its clock gates and on ctl_clk are clocked
# with the registers inside the partitions. The tree builder's own
# balancing (insertion delay) overshot by 100 ps and left the gated
# trees 370 ps early.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer_master [$inst getMaster]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Sinks of the clock trees by kind: registers (flops, latches, SRAMs),
# hardened blocks, and gates (clock gates, the test clock selection and
# the tree builder's clones of them), below which a tree starts again
proc sink_kind {iterm} {
  global hardened_blocks macro_masters
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {$name in $hardened_blocks} {
    return block
  }
  if {$name in $macro_masters || [regexp {DFF|SDF|DHL|DLL} $name]} {
    return register
  }
  return gate
}

# Groups below a net: {driver_inst sinks kind}, driver "" where the sinks
# share a net with others and get a buffer of their own first. The trees
# below gates are searched too, each gate once.
set visited_gates {}
proc balance_groups {net} {
  global visited_gates
  set groups {}
  foreach sink [tree_sinks $net] {
    set inst [$sink getInst]
    if {[sink_kind $sink] eq "gate" && [lsearch -exact $visited_gates [$inst getName]] < 0} {
      lappend visited_gates [$inst getName]
      lappend groups {*}[balance_groups [[driver_output $inst] getNet]]
    }
  }
  return [concat $groups [balance_groups_below $net]]
}

# A net's own groups: its subtree if all its sinks are of one kind, else
# its buffers' subtrees, and its own sinks by kind
proc balance_groups_below {net} {
  set sinks [tree_sinks $net]
  set kinds [lsort -unique [lmap sink $sinks {sink_kind $sink}]]
  if {[llength $kinds] == 1 && $kinds ne "gate" && ![spread_subtree $net $sinks]} {
    return [list [list [[driver_iterm $net] getInst] $sinks $kinds]]
  }
  set groups {}
  set direct {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer_master [$inst getMaster]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend groups {*}[balance_groups_below [$output getNet]]
        }
      }
    } elseif {[sink_kind $iterm] ne "gate"} {
      dict lappend direct [sink_kind $iterm] $iterm
    }
  }
  dict for {kind sinks} $direct {
    lappend groups [list "" $sinks $kind]
  }
  return $groups
}

# A subtree whose registers' arrivals spread wider than balance_spread is
# split into its branches, each balanced on its own. On one tree the
# feed-through's two ends and the top's far registers spread from 397 to
# 589 ps, beyond the port-skew limit.
proc spread_subtree {net sinks} {
  global balance_spread
  if {![info exists balance_spread]} {
    return 0
  }
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_buffer_master [[$iterm getInst] getMaster]]} {
      incr branches
    }
  }
  if {!$branches} {
    return 0
  }
  set arrivals [lmap iterm $sinks {get_property [sta_pin $iterm] arrival_max_rise}]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] > $balance_spread}]
}

proc group_mean {group} {
  global block_latency
  lassign $group driver sinks kind
  set total 0.0
  foreach iterm $sinks {
    set total [expr {$total + [get_property [sta_pin $iterm] arrival_max_rise]}]
  }
  set mean [expr {$total / [llength $sinks]}]
  if {$kind eq "block"} {
    set mean [expr {$mean + $block_latency}]
  }
  return $mean
}

# The hardened block's internal latency from its slow view
proc view_latency {} {
  global out hardened_blocks
  set block [lindex $hardened_blocks 0]
  set file [open [file dirname $out]/$block/views/${block}_ss.lib]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> latency]} {
    error "cts: no max_clock_tree_path in the view of $block"
  }
  return $latency
}

# Delay buffers after a group's driver, named in sequence
set balance_count 0
# The delay goes ahead of the group's driver where a level asks for it,
# so that the driver, not the last delay buffer, drives the group's net.
# After the driver, a BUFx4 drove a leaf net 150 um long to two partition
# reset registers (232 ps of clock slew at TT, run E).
proc add_delay {group count} {
  global balance_buffer balance_count balance_ahead
  lassign $group driver sinks kind
  for {set i 0} {$i < $count} {incr i} {
    set point [center [$driver getBBox]]
    set location [list [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {[info exists balance_ahead] && $balance_ahead && $input ne "NULL"} {
      insert_buffer -buffer_cell $balance_buffer -load_pins [list [sta_pin $input]] -location $location \
        -buffer_name balance_$balance_count -net_name balance_net_$balance_count
    } else {
      insert_buffer -buffer_cell $balance_buffer -net [sta_net [[driver_output $driver] getNet]] -location $location \
        -buffer_name balance_$balance_count -net_name balance_net_$balance_count
    }
    incr balance_count
  }
}

if {[llength $balanced_clocks]} {
  set block_latency [view_latency]
  set groups {}
  if {[llength $root_nets]} {
    foreach name $root_nets {
      lappend groups {*}[balance_groups [$block findNet $name]]
    }
  } else {
    foreach port $balanced_clocks {
      lappend groups {*}[balance_groups [[$block findBTerm $port] getNet]]
    }
  }

  # Sinks that share a net with other kinds get a buffer of their own, one
  # for each cluster of them. In one group (run F), nine sinks spread over
  # 160 um behind one buffer, which the tree builder's leaf had reached
  # from 200 um away.
  set index 0
  set clustered {}
  foreach group $groups {
    lassign $group driver sinks kind
    if {$driver ne ""} {
      lappend clustered $group
      continue
    }
    foreach cluster [sink_clusters $sinks $cts_cluster_diameter $cts_cluster_size] {
      set xs [lmap iterm $cluster {lindex [center [[$iterm getInst] getBBox]] 0}]
      set ys [lmap iterm $cluster {lindex [center [[$iterm getInst] getBBox]] 1}]
      set point [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      insert_buffer -buffer_cell $sram_clock_buffer -load_pins [lmap iterm $cluster {sta_pin $iterm}] \
        -buffer_name balance_split_$index -net_name balance_split_net_$index \
        -location [list [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
      lappend clustered [list [[driver_iterm [[lindex $cluster 0] getNet]] getInst] $cluster $kind]
      incr index
    }
  }
  set groups $clustered
  estimate_parasitics -placement

  # Rounds: one buffer to measure the step, then four fifths of the count
  # that closes the gap, since later buffers drive shorter wires than the
  # first, until the gap is within the tolerance. A step is taken as at
  # least a lightly loaded BUFx4's delay: ahead of a split group's buffer,
  # the first delay buffer also took load off the long wire before it,
  # measured as 5 ps, and the group ended 170 ps late (run F).
  set balance_step_floor 15.0
  set step [dict create]
  set target 0.0
  for {set round 0} {$round < 5} {incr round} {
    set means [lmap group $groups {group_mean $group}]
    if {$round == 0} {
      # The target is the latest group, or where a level sets
      # balance_min_sinks, the latest of the blocks and the groups of that
      # many sinks, so that a lone late register does not delay the rest
      set target [tcl::mathfunc::max {*}$means]
      if {[info exists balance_min_sinks]} {
        set target 0.0
        foreach group $groups mean $means {
          lassign $group driver sinks kind
          if {$kind eq "block" || [llength $sinks] >= $balance_min_sinks} {
            set target [expr {max($target, $mean)}]
          }
        }
      }
      foreach group $groups mean $means {
        lassign $group driver sinks kind
        puts [format "cts: group at %s, %d %s sinks, %.1f ps, %.1f ps early" [$driver getName] [llength $sinks] $kind \
          $mean [expr {$target - $mean}]]
      }
    }
    set changed 0
    foreach group $groups mean $means {
      lassign $group driver sinks kind
      set name [$driver getName]
      set gap [expr {$target - $mean}]
      if {$gap <= $balance_tolerance} {
        continue
      }
      if {[dict exists $step $name]} {
        lassign [dict get $step $name] before count
        set per_buffer [expr {max($balance_step_floor, ($mean - $before) / $count)}]
        set count [expr {min($balance_limit, max(1, int(floor(0.8 * $gap / $per_buffer))))}]
      } else {
        set count 1
      }
      add_delay $group $count
      dict set step $name [list $mean $count]
      incr changed
    }
    # Delay buffers stand where legalization puts them before they are
    # measured (where long wires are repaired first)
    if {[info exists balance_repair_first] && $balance_repair_first} {
      detailed_placement
    }
    estimate_parasitics -placement
    if {!$changed} {
      break
    }
  }
  set means [lmap group $groups {group_mean $group}]
  foreach group $groups mean $means {
    lassign $group driver sinks kind
    set arrivals [lmap iterm $sinks {get_property [sta_pin $iterm] arrival_max_rise}]
    puts [format "cts: group at %s balanced to %.1f ps, its sinks from %.1f to %.1f ps" [$driver getName] $mean \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  puts [format "cts: %d groups balanced to %.1f ps, from %.1f to %.1f ps" [llength $groups] $target \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

if {[info exists clock_slew_target]} {
  repair_clock_slew $block $root_nets $clock_slew_target $clock_slew_rounds
}

# Repair at the slow and fast corners, every mode's paths at once
free_test_controls
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Setup repair keeps the fanout buffers where placement limited fanout
set setup_repair_options {}
if {[info exists max_fanout]} {
  lappend setup_repair_options -skip_buffer_removal
}
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose {*}$setup_repair_options
detailed_placement
free_hold_buffers
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -verbose
if {[info exists port_escape]} {
  source flow/port_buffers.tcl
  spread_port_buffers $block $port_escape
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose {*}$setup_repair_options
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
write_db $out/4_cts.odb

# Reports
source flow/report.tcl
report_stage 4_cts -placement
