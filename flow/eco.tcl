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

source flow/eco_procs.tcl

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
# stronger output keeps the routed load, where hold keeps a guard. Slew is
# judged against eco_slew_limit, below the kit's limit, since sign-off
# extracts the routed wires afresh; the pins over the kit's own limit are
# counted apart.
set_max_transition $eco_slew_limit [current_design]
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
# A full timing update, since the incremental one read -901 ps after
# these swaps where a full path search found no violation
sta::find_timing_cmd 1
puts [format "eco: %d swaps for slew and capacitance, %d pins over %.0f ps of slew and %d over the capacitance limit left" \
  $limit_swaps [sta::max_slew_violation_count] $eco_slew_limit [sta::max_capacitance_violation_count]]
report_check_types -max_slew -violators
# A design limit far above the kit's leaves the kit's limit binding again
set_max_transition 1e6 [current_design]
puts [format "eco: %d pins over the kit's slew limit" [sta::max_slew_violation_count]]

close $swap_file
puts [format "eco: %d swaps, setup %.1f to %.1f ps, hold %.1f to %.1f ps" $swapped $setup_before \
  [sta::worst_slack -max] $hold_before [sta::worst_slack -min]]
source flow/report.tcl
report_stage 5_eco ""
