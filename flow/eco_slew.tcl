# Slew repair on the routed database, after the threshold swaps. A swap
# keeps the drive strength, so a net whose routed wire makes its loads'
# slew too slow at SS needs a stronger driver, and the stronger cell is
# wider: it is legalized with every other cell held, its nets lose their
# wires, and incremental global routing and detailed routing route them
# again. ECO_SLEW_STEP selects the session:
#   list    one sign-off mode (SIGNOFF_MODE) at SS on the ECO stage's
#           extracted parasitics: the pins over eco_slew_limit whose net
#           the mode's case analysis does not hold constant, since sign-off
#           does not judge a constant net's slew
#   repair  the drivers of the pins that the lists name, each resized to
#           the smallest cell of its function whose loads' slew reaches
#           eco_resize_slew where hold keeps its guard, then placement
#           and routing of what changed, and the routed slew at the pins
#           from a new extraction
# Both read the database with the swaps made, $out/5_eco_apply.odb; repair
# writes $out/5_eco.odb, unchanged where no pin is listed.
source flow/load.tcl
set step $::env(ECO_SLEW_STEP)
read_db $out/5_eco_apply.odb
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_constraints

# Pins over the limit, from the timer's violator report
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set_max_transition 1e6 [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} {
      lappend pins [list $name $slew]
    }
  }
  return $pins
}

if {$step eq "list"} {
  read_spef $out/5_eco.spef
  set mode $::env(SIGNOFF_MODE)
  set file [open $out/5_eco_slew_$mode.txt w]
  set listed 0
  set constant 0
  foreach entry [slew_violators $eco_slew_limit] {
    lassign $entry name slew
    set pin [get_pins $name]
    if {[sta::pin_sim_logic_value $pin] ne "X"} {
      incr constant
      puts "eco_slew: $name $slew ps, constant in $mode mode, not judged"
      continue
    }
    puts $file [list $name $slew]
    puts "eco_slew: $name $slew ps"
    incr listed
  }
  close $file
  puts [format "eco_slew: %s mode at SS, %d pins over %s ps listed, %d constant ones left" \
    $mode $listed $eco_slew_limit $constant]
  exit
}

# Repair: every corner, the test controls free as in the swap rounds
free_test_controls
foreach corner $corners {
  read_spef -corner $corner $out/5_eco.spef
}
source flow/eco_procs.tcl

set names {}
foreach mode $eco_slew_modes {
  set file [open $out/5_eco_slew_$mode.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line ne ""} {
      lappend names [lindex $line 0]
    }
  }
  close $file
}
set names [lsort -unique $names]
puts "eco_slew: [llength $names] pins listed over $eco_slew_limit ps: $names"

# The worst slew over a net's loads, the slowest corner's
proc load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Cells of a master's function in other drive strengths and the flavours
# that the swap rounds use, smallest first, by the kit's naming: NAMExDRIVE
# with an optional f, then the flavour
proc stronger_masters {master} {
  global db
  set name [$master getName]
  if {![regexp {^(.*)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $name -> base flavour]} {
    return {}
  }
  set candidates {}
  foreach lib [$db getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      if {$other_name eq $name || ![regexp "^[string map {. \\.} $base]x\[0-9p\]+f?_ASAP7_75t_(L|R|SL)\$" $other_name -> other_flavour]} {
        continue
      }
      if {$other_flavour ni [list $flavour SL] || [$other getWidth] <= [$master getWidth]} {
        continue
      }
      lappend candidates [list $other [$other getWidth]]
    }
  }
  set masters {}
  foreach entry [lsort -integer -index 1 $candidates] {
    lappend masters [lindex $entry 0]
  }
  return $masters
}

# The global router's incremental mode records each net that a resize
# touches, from the first trial on
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set drivers {}
foreach name $names {
  set net [get_nets -of_objects [get_pins $name]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    lappend drivers [get_full_name [get_cells -of_objects $driver]]
  }
}
set resized {}
foreach name [lsort -unique $drivers] {
  set cell [get_cells $name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set master [$inst getMaster]
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set before [load_slew $net]
  lassign [cell_slacks $cell] setup_before hold_before
  set chosen ""
  foreach candidate [stronger_masters $master] {
    if {[catch {replace_cell $cell [$candidate getName]} err]} {
      continue
    }
    set slew [load_slew $net]
    lassign [cell_slacks $cell] setup hold
    puts [format "eco_slew: %s %s, load slew %.1f ps, setup %.1f, hold %.1f" $name [$candidate getName] \
      $slew $setup $hold]
    if {$slew <= $eco_resize_slew && ($hold > $eco_hold_guard || $hold >= $hold_before)} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell $cell [$master getName]
    puts [format "eco_slew: %s %s kept, no cell of its function reaches %s ps (%.1f ps now)" $name \
      [$master getName] $eco_resize_slew $before]
    continue
  }
  puts [format "eco_slew: %s %s to %s, load slew %.1f to %.1f ps" $name [$master getName] \
    [$chosen getName] $before [load_slew $net]]
  lappend resized $inst
}

if {![llength $resized]} {
  global_route -end_incremental
  puts "eco_slew: nothing resized, the database is written unchanged"
  write_db $out/5_eco.odb
  exit
}

# Legalize the resized cells alone
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $resized $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set origins [dict create]
foreach inst $resized {
  dict set origins [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $resized {
  lassign [dict get $origins [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  puts [format "eco_slew: %s moved %.3f um" [$inst getName] \
    [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]]
}
check_placement -verbose

# Every signal net on a resized cell is routed again
set nets [dict create]
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_slew: [dict size $nets] nets to route again: [dict keys $nets]"
global_route -end_incremental -congestion_report_file $out/5_eco_slew_congestion.rpt
detailed_route -output_drc $out/5_eco_slew_drc.rpt -verbose 1
check_antennas -report_file $out/5_eco_slew_antennas.rpt
global_connect
write_db $out/5_eco.odb

# The routed result, from an extraction of the written database: the
# listed pins' slew and every pin over the limit at SS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_eco_slew.spef
foreach corner $corners {
  read_spef -corner $corner $out/5_eco_slew.spef
}
foreach name $names {
  puts [format "eco_slew: routed, %s %.1f ps" $name [get_property [get_pins $name] slew_max]]
}
set over [slew_violators $eco_slew_limit]
puts "eco_slew: routed, [llength $over] pins over $eco_slew_limit ps with the test controls free: $over"
puts [format "eco_slew: routed, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
