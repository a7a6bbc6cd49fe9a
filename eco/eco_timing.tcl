# Release 1.1: timing of the ECO'd top on extracted parasitics, and the
# threshold swaps that mend what the ECO broke. Swaps keep every wire, so
# the routed database needs no new routing; flow/eco_apply.tcl makes them
# in a session of its own, since extraction drops the router's patches
# from the database that it reads.
source flow/load.tcl
read_db $out/5_route.odb
set ::clock_tree_built 1
read_constraints
free_test_controls
set block [ord::get_db_block]
set db [ord::get_db]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_route.spef
foreach corner $corners {
  read_spef -corner $corner $out/5_route.spef
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco_timing: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Release 1.0's final database read +13.9 ps of setup and +7.8 ps of hold
# in this session's terms, so paths under these margins are the ECO's
set margin_setup 10
set margin_hold 5
set guard_setup 30
set guard_hold 10

proc flavour_master {cell flavour} {
  global db
  set name [[$cell getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> base current] || $current eq $flavour} {
    return ""
  }
  set master [$db findMaster $base$flavour]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Data-path cells of the worst paths under a margin, read from the end
# back to the launching register or the input port
proc path_cells {delay margin} {
  set names {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $margin] {
    if {$delay eq "max" && [string match */SI [get_full_name [$path_end pin]]]} {
      continue
    }
    set end_inst [[$path_end pin] instance]
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} {
        break
      }
      set inst [$pin instance]
      if {$inst ne $end_inst} {
        lappend names [get_full_name $inst]
      }
      set port [$pin liberty_port]
      if {$port ne "NULL" && [get_property $port is_register_clock]} {
        break
      }
    }
    puts [format "eco_timing: %s path to %s, %s ps" $delay [get_full_name [$path_end pin]] \
      [sta::format_time [$path_end slack] 1]]
  }
  return [lsort -unique $names]
}

proc other_slack {name delay} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin [expr {$delay eq "max" ? "slack_min" : "slack_max"}]])}]
  }
  return $worst
}

set swap_file [open $out/5_eco_swaps.txt w]
set swapped 0
for {set round 0} {$round < 4} {incr round} {
  set changes 0
  sta::worst_slack -min
  foreach name [path_cells min $margin_hold] {
    set cell [$block findInst $name]
    if {$cell eq "NULL"} {
      set cell [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {[$cell isDoNotTouch] || [regexp {DFF|SDF|ICG} [[$cell getMaster] getName]]} {
      continue
    }
    set master [flavour_master $cell R]
    if {$master eq "" || [other_slack $name min] < $guard_setup} {
      continue
    }
    puts "eco_timing: $name [[$cell getMaster] getName] to [$master getName]"
    puts $swap_file [list [$cell getName] [$master getName]]
    $cell swapMaster $master
    incr changes
  }
  sta::worst_slack -max
  foreach name [path_cells max $margin_setup] {
    set cell [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$cell eq "NULL"} {
      set cell [$block findInst $name]
    }
    if {[$cell isDoNotTouch] || [regexp {DFF|SDF|ICG} [[$cell getMaster] getName]]} {
      continue
    }
    set master [flavour_master $cell SL]
    if {$master eq "" || [other_slack $name max] < $guard_hold} {
      continue
    }
    puts "eco_timing: $name [[$cell getMaster] getName] to [$master getName]"
    puts $swap_file [list [$cell getName] [$master getName]]
    $cell swapMaster $master
    incr changes
  }
  incr swapped $changes
  sta::find_timing_cmd 1
  puts [format "eco_timing: round %d, %d swaps, setup %.1f ps, hold %.1f ps" $round $changes \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  if {!$changes} {
    break
  }
}
close $swap_file
puts [format "eco_timing: %d swaps, setup %.1f to %.1f ps, hold %.1f to %.1f ps" $swapped $setup_before \
  [sta::worst_slack -max] $hold_before [sta::worst_slack -min]]
puts [format "eco_timing: %d pins over the slew limit, %d over the capacitance limit" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
