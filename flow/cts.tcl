# Clock trees, then setup and hold repair with the trees propagated.
# The root clock gates stand next to their clock's source, the SRAMs'
# clock pins are taken off before the tree is built and hung on the
# register tree after it, and the constraints are read again once the tree
# is built so that the port budgets count from its mean arrival.
source flow/load.tcl
source flow/scan.tcl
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
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    move_to $inst [source_point [[$inst findITerm CLK] getNet]]
  }
}
detailed_placement

# 2. SRAM clock pins off the nets that the tree builder sees
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# 3. The trees. Clock buffers come from the first threshold flavour.
set_clock_wire_rc
set clock_buffers [lmap drive $clock_buffer_drives {string cat BUFx$drive _ASAP7_75t_L}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels \
  -repair_clock_nets

# 4. Each SRAM's clock pin joins the leaf net of its own clock whose
# buffer stands nearest to it, so that it is clocked with the registers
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
  [$inst findITerm clk] connect $best
  puts [format "cts: %s clock on %s, %.1f um from its buffer" [$inst getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# 5. Constraints again with the tree built, then repair at the slow and
# fast corners with the tree propagated
set ::clock_tree_built 1
read_constraints
free_test_controls
set_clock_wire_rc
estimate_parasitics -placement

# 6. A clock whose registers share paths with another clock's (ctl_clk
# with clk at the top) gets delay buffers at its root until its registers'
# mean arrival is that of the other clock's registers
proc mean_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}
foreach {clock reference} $balanced_clocks {
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set root_cell [dict get $root_cells $port]
  set target [mean_latency $reference]
  for {set step 0} {$step < $balance_limit} {incr step} {
    set mean [mean_latency $clock]
    puts [format "cts: %s registers at %.1f ps, %s registers at %.1f ps" $clock $mean $reference $target]
    if {$mean > $target - $balance_tolerance} {
      break
    }
    # The buffer goes after the root cell that the clock's port drives
    set output_pin [get_pins -of_objects [get_cells [$root_cell getName]] -filter "direction == output"]
    set output_net [get_nets -of_objects $output_pin]
    set point [center [$root_cell getBBox]]
    insert_buffer -buffer_cell $balance_buffer -net $output_net -buffer_name balance_${clock}_$step \
      -location [list [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
    estimate_parasitics -placement
  }
}
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
detailed_placement
free_hold_buffers
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
write_db $out/4_cts.odb

# Reports
source flow/report.tcl
report_stage 4_cts -placement
