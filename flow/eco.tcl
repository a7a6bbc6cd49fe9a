# Timing ECO on the routed database by threshold swaps only. The kit's
# flavours of a cell share its outline and pins, so a swap keeps every
# wire, and the routed database needs no new routing. This session finds
# the swaps on extracted parasitics and lists them; flow/eco_apply.tcl
# makes them on the routed database in a session of its own, since the
# extraction drops the router's patches from the database that it reads
# (run G: five M2 patches missing from the GDS, which failed LVS).
source flow/load.tcl
read_db $out/5_route.odb
set ::clock_tree_built 1
read_constraints
free_test_controls
set block [ord::get_db_block]
set db [ord::get_db]

# Extracted parasitics at both corners, as the final stage reads them
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_eco.spef
foreach corner $corners {
  read_spef -corner $corner $out/5_eco.spef
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# A cell's master in another flavour, or "" where the kit has none
proc flavour_master {cell flavour} {
  global db
  set name [[$cell getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> base current] || $current eq $flavour} {
    return ""
  }
  set master [$db findMaster $base$flavour]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# The data path's cells of a path end, from the launching register on,
# without the capturing register
proc data_path_cells {path_end} {
  set cells {}
  set pins [[$path_end path] pins]
  set end_inst [[$path_end pin] instance]
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      break
    }
    set inst [$pin instance]
    if {$inst ne $end_inst && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_register_clock]} {
      break
    }
  }
  return $cells
}

# Worst slacks through a cell's output pins
proc cell_slacks {inst} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

# Cells to swap from the worst paths of one check, by name: the paths are
# read in full first, since a slack query or a swap leaves the timer's
# paths behind (signal 11 and signal 6 when one was read after them)
proc swap_candidates {delay margin guard} {
  set names {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count $::eco_paths -endpoint_path_count 1 \
      -slack_max $margin] {
    # A scan input is timed for setup in shift mode alone, at 10 ns
    if {$delay eq "max" && [string match */SI [get_full_name [$path_end pin]]]} {
      continue
    }
    foreach inst [data_path_cells $path_end] {
      lappend names [get_full_name $inst]
    }
  }
  set candidates {}
  foreach name [lsort -unique $names] {
    lassign [cell_slacks [get_cells $name]] setup hold
    set other [expr {$delay eq "max" ? $hold : $setup}]
    if {$other > $guard} {
      lappend candidates $name
    }
  }
  return $candidates
}

# A cell moves one way only. Run R's routed top swung four cells of the
# fte_ready input path between SLVT for setup and RVT for hold margin in
# every round, and the rounds ran out with them at RVT, 47 ps short.
proc swap_to {name flavour} {
  global block swapped swap_flavour
  if {[info exists swap_flavour($name)] && $swap_flavour($name) ne $flavour} {
    return 0
  }
  set cell [$block findInst $name]
  if {$cell eq "NULL"} {
    set cell [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set master [flavour_master $cell $flavour]
  if {$master eq ""} {
    return 0
  }
  puts "eco: $name [[$cell getMaster] getName] to [$master getName]"
  puts $::swap_file [list [$cell getName] [$master getName]]
  $cell swapMaster $master
  set swap_flavour($name) $flavour
  incr swapped
  return 1
}

set swap_file [open $out/5_eco_swaps.txt w]

# Rounds: setup misses take SLVT on their paths where hold keeps a guard,
# hold misses take RVT, the slowest flavour, where setup keeps a guard
set swapped 0
for {set round 0} {$round < $eco_rounds} {incr round} {
  set changes 0
  sta::worst_slack -max
  foreach name [swap_candidates max $eco_setup_margin $eco_hold_guard] {
    incr changes [swap_to $name SL]
  }
  sta::worst_slack -min
  foreach name [swap_candidates min $eco_hold_margin $eco_setup_guard] {
    incr changes [swap_to $name R]
  }
  puts [format "eco: round %d, %d swaps, setup %.1f ps, hold %.1f ps" $round $changes \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  if {!$changes} {
    break
  }
}

# Slew and capacitance misses take SLVT at their net's driver, whose
# stronger output keeps the routed load, where hold keeps a guard. Run J
# left four pins up to 12 ps over the limit at SS after global route's
# repair, on scan inputs and a long data net.
proc limit_drivers {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  return [lsort -unique $drivers]
}

set limit_swaps 0
foreach name [limit_drivers] {
  lassign [cell_slacks [get_cells $name]] setup hold
  if {$hold > $eco_hold_guard} {
    incr limit_swaps [swap_to $name SL]
  }
}
# Fixed swaps, read off sign-off's timing of run R's top after the rounds.
# fte_ready's paths into the east skid registers were 2.4 ps short of hold
# at FF in shift mode, which this session's single-mode timing does not
# see. Sign-off's netlist and parasitics with this pair gave +4.0 ps there,
# +5.9 ps in func and 27 ps of setup through the cells at SS. Each goes to
# another flavour of the cell that it names, and a missing cell stops the
# stage.
set eco_fixed_swaps {
  hold21205 BUFx2_ASAP7_75t_R
  _54564_ OR3x4_ASAP7_75t_L
}
foreach {name target} $eco_fixed_swaps {
  set cell [$block findInst $name]
  set master [$db findMaster $target]
  if {$cell eq "NULL" || $master eq "NULL" ||
      [regsub {_ASAP7_75t_\w+$} [[$cell getMaster] getName] ""] ne [regsub {_ASAP7_75t_\w+$} $target ""]} {
    error "eco: no cell $name of the kind of $target"
  }
  if {[$cell getMaster] ne $master} {
    puts "eco: $name [[$cell getMaster] getName] to $target, fixed"
    puts $swap_file [list [$cell getName] $target]
    $cell swapMaster $master
    incr swapped
  }
}

# A full timing update, since the incremental one read -901 ps after
# these swaps where a full path search found no violation
sta::find_timing_cmd 1
puts [format "eco: %d swaps for slew and capacitance, %d pins over the slew limit and %d over the capacitance limit left" \
  $limit_swaps [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

close $swap_file
puts [format "eco: %d swaps, setup %.1f to %.1f ps, hold %.1f to %.1f ps" $swapped $setup_before \
  [sta::worst_slack -max] $hold_before [sta::worst_slack -min]]
source flow/report.tcl
report_stage 5_eco ""
