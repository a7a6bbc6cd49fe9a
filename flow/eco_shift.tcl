# Shift-mode hold for the top's ECO stage. The rounds of flow/eco.tcl time
# the functional clocks with the test controls free, so paths clocked by
# scan_clk through the root muxes are not seen there. Run R's sign-off read
# -2.4 ps of hold at FF in shift mode on fte_ready's paths where those
# rounds read +3.1 ps. ECO_SHIFT_STEP selects the session:
#   list  shift mode at FF: the cells on hold paths under the margin
#   swap  the functional modes at both corners: those cells one flavour
#         slower where setup keeps its margin
# Both read the routed database with the swaps found so far and the
# parasitics that flow/eco.tcl extracted.
source flow/load.tcl
set step $::env(ECO_SHIFT_STEP)

# One corner and the clock gates opened, as the shift views read them
if {$step eq "list"} {
  source checks/cell_views.tcl
  read_cell_views ff $out/views_liberty
  foreach partition $hardened_blocks {
    read_liberty [file dirname $out]/$partition/views/${partition}_ff.lib
  }
}

read_db $out/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
source flow/eco_procs.tcl
set swapped [read_swaps $out/5_eco_swaps.txt]
set ::clock_tree_built 1
read_constraints
if {$step eq "list"} {
  read_spef $out/5_eco.spef
} else {
  free_test_controls
  foreach corner $corners {
    read_spef -corner $corner $out/5_eco.spef
  }
}

if {$step eq "list"} {
  set hold [sta::worst_slack -min]
  set names {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count $eco_paths -endpoint_path_count 1 \
      -slack_max $eco_hold_margin] {
    foreach inst [data_path_cells $path_end] {
      lappend names [get_full_name $inst]
    }
  }
  set names [lsort -unique $names]
  set file [open $::env(ECO_SHIFT_CELLS) w]
  foreach name $names {
    puts $file [list $name]
  }
  close $file
  puts [format "eco_shift: %d swaps made, shift hold at FF %.1f ps, %d cells on paths under %s ps" \
    $swapped $hold [llength $names] $eco_hold_margin]
} else {
  set setup_before [sta::worst_slack -max]
  set hold_before [sta::worst_slack -min]
  set file [open $::env(ECO_SHIFT_CELLS)]
  set names [string trim [read $file]]
  close $file
  # Each cell goes one flavour slower, SLVT ones included, since these
  # swaps come after the rounds and cannot swing. A swap stays only where
  # the setup slack through the cell keeps the rounds' margin.
  set slower {SL L L R}
  set swap_file [open $out/5_eco_swaps.txt a]
  set swapped 0
  foreach line [split $names "\n"] {
    if {$line eq ""} {
      continue
    }
    set name [lindex $line 0]
    set cell [$block findInst $name]
    if {$cell eq "NULL"} {
      set cell [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    set old [$cell getMaster]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$old getName] -> flavour] || $flavour eq "R"} {
      continue
    }
    set master [flavour_master $cell [dict get $slower $flavour]]
    if {$master eq ""} {
      continue
    }
    $cell swapMaster $master
    lassign [cell_slacks [get_cells $name]] setup hold
    if {$setup < $eco_setup_margin} {
      $cell swapMaster $old
      puts [format "eco_shift: %s kept at %s, setup %.1f ps as %s" $name [$old getName] $setup [$master getName]]
      continue
    }
    puts "eco_shift: $name [$old getName] to [$master getName]"
    puts $swap_file [list [$cell getName] [$master getName]]
    incr swapped
  }
  close $swap_file
  sta::find_timing_cmd 1
  puts [format "eco_shift: %d swaps for shift hold, setup %.1f to %.1f ps, hold %.1f to %.1f ps" $swapped \
    $setup_before [sta::worst_slack -max] $hold_before [sta::worst_slack -min]]
}
