# Shift-mode hold and clock arrival for the top's ECO stage. The rounds of
# flow/eco.tcl time the functional clocks with the test controls free, so
# paths clocked by scan_clk through the root muxes are not seen there. Run
# R's sign-off read -2.4 ps of hold at FF in shift mode on fte_ready's
# paths where those rounds read +3.1 ps. ECO_SHIFT_STEP selects the session:
#   list  shift mode at FF: the cells on hold paths under the margin, and
#         the partitions with a hold miss at an input
#   swap  the functional modes at both corners: those cells one flavour
#         slower where setup keeps its margin, those partitions' clock
#         branches and the late registers' clock buffers one flavour faster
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

  # Partitions with a hold miss at an input pin
  set blocks {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count $eco_paths -endpoint_path_count 1 \
      -slack_max 0] {
    set inst [[$path_end pin] instance]
    if {[get_property [get_lib_cells -of_objects $inst] name] in $hardened_blocks} {
      lappend blocks [get_full_name $inst]
    }
  }
  set file [open $::env(ECO_SHIFT_CELLS).blocks w]
  foreach block [lsort -unique $blocks] {
    puts $file $block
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

  # Worst setup into cells and worst hold out of them, clock pins aside
  proc sink_slacks {cells} {
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects $cells] {
      if {[string match -nocase */clk [get_full_name $pin]]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
          set setup [expr {min($setup, $slack)}]
        }
      } elseif {[get_property $pin direction] eq "output"} {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} {
          set hold [expr {min($hold, $slack)}]
        }
      }
    }
    return [list $setup $hold]
  }

  # The registers, gates and partition pins that a clock buffer's output
  # reaches through further buffers
  proc clock_sinks {driver} {
    set sinks {}
    set frontier [list $driver]
    while {[llength $frontier]} {
      set next {}
      foreach pin $frontier {
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
          set cell [get_cells -of_objects $load]
          if {[string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
            lappend next [get_pins -of_objects $cell -filter "direction == output"]
          } else {
            lappend sinks $load
          }
        }
      }
      set frontier $next
    }
    return $sinks
  }

  # One flavour faster for a clock buffer, kept where the cells that it
  # clocks keep the rounds' margins or get no worse
  set faster {R L L SL}
  proc hasten {name cells} {
    global block faster eco_setup_margin eco_hold_margin swapped
    set cell [$block findInst $name]
    if {$cell eq "NULL"} {
      set cell [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    set old [$cell getMaster]
    if {![regexp {^BUF.*_ASAP7_75t_(L|R|SL)$} [$old getName] -> flavour]} {
      return 0
    }
    if {$flavour eq "SL"} {
      return 1
    }
    set master [flavour_master $cell [dict get $faster $flavour]]
    lassign [sink_slacks $cells] setup_was hold_was
    $cell swapMaster $master
    lassign [sink_slacks $cells] setup hold
    if {($setup < $eco_setup_margin && $setup < $setup_was) || ($hold < $eco_hold_margin && $hold < $hold_was)} {
      $cell swapMaster $old
      puts [format "eco_shift: clock buffer %s kept at %s, setup in %.1f ps, hold out %.1f ps" $name \
        [$old getName] $setup $hold]
      return 0
    }
    puts [format "eco_shift: clock buffer %s %s to %s, setup in %.1f ps, hold out %.1f ps" $name \
      [$old getName] [$master getName] $setup $hold]
    puts $::swap_file [list [$cell getName] [$master getName]]
    incr swapped
    return 1
  }

  # A hold miss at a partition's input that no data cell mends, such as a
  # scan input behind one RVT buffer, takes the partition's clock earlier.
  # From the partition's clock pin up, each tree buffer whose loads all lie
  # on such partitions' branches goes one flavour faster, where the setup
  # slack into those partitions and the hold slack out of them keep the
  # rounds' margins or get no worse. The walk stops at a shared branch, a
  # gate or a swap that is kept.
  set file [open $::env(ECO_SHIFT_CELLS).blocks]
  set blocks [string trim [read $file]]
  close $file
  set branch {}
  set frontier {}
  foreach partition $blocks {
    lappend branch [get_full_name [get_pins $partition/clk]]
    lappend frontier [get_pins $partition/clk]
  }
  while {[llength $frontier]} {
    set drivers {}
    foreach pin $frontier {
      set net [get_nets -of_objects $pin]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        continue
      }
      set shared 0
      foreach load $loads {
        if {[get_full_name $load] ni $branch} {
          set shared 1
        }
      }
      set name [get_full_name [get_cells -of_objects $driver]]
      if {$shared} {
        puts "eco_shift: clock buffer $name shared with other loads, kept"
      } elseif {$name ni $drivers} {
        lappend drivers $name
      }
    }
    set frontier {}
    foreach name $drivers {
      if {![hasten $name [get_cells $blocks]]} {
        continue
      }
      set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
      lappend branch [get_full_name $input]
      lappend frontier $input
    }
  }

  # Registers of clk clocked over 40 ps after the mean arrival at either
  # corner of this session, against sign-off's port skew limit of 46.9 ps
  # at every corner, take their clock buffers one flavour faster, from the
  # leaf up while the register stays late. A register's offset is read at
  # each corner against that corner's mean, and the latest offset counts,
  # since a branch of long wires lags more at FF than at SS. A buffer is
  # left alone where it clocks a register over 25 ps before the mean at
  # either corner, since a swap moves it by up to 15 ps, or more than 400
  # sinks.
  set skew_late 40.0
  set skew_early 25.0
  lassign [::clock_arrival::measure clk] name pins means
  # {latest earliest} offset from the mean over the corners, in ps
  proc arrival_offsets {arrivals means} {
    set late -1e9
    set early 1e9
    dict for {corner time} $arrivals {
      set offset [expr {($time - [dict get $means $corner]) * 1e12}]
      set late [expr {max($late, $offset)}]
      set early [expr {min($early, $offset)}]
    }
    return [list $late $early]
  }
  # The same for one register after a swap, against the means measured
  # before the swaps
  proc pin_offsets {pin means} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
    return [arrival_offsets [dict get $found clk] $means]
  }
  set lateness {}
  set earliness {}
  set sta_pins {}
  dict for {pin arrivals} $pins {
    set key [get_full_name $pin]
    lassign [arrival_offsets $arrivals $means] late early
    dict set lateness $key $late
    dict set earliness $key $early
    dict set sta_pins $key $pin
  }
  set late_pins {}
  dict for {pin late} $lateness {
    if {$late > $skew_late} {
      lappend late_pins [list $pin $late]
    }
  }
  puts [format "eco_shift: %d registers of clk over %.0f ps after the mean arrival at SS or FF" \
    [llength $late_pins] $skew_late]
  foreach item [lsort -real -decreasing -index 1 $late_pins] {
    lassign $item pin late
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    while {[llength $driver] == 1 && $late > $skew_late} {
      set name [get_full_name [get_cells -of_objects $driver]]
      set sinks [clock_sinks $driver]
      if {![llength $sinks] || [llength $sinks] > 400} {
        puts [format "eco_shift: clock buffer %s drives %d sinks, kept" $name [llength $sinks]]
        break
      }
      set early 0
      foreach sink $sinks {
        set key [get_full_name $sink]
        if {[dict exists $earliness $key] && [dict get $earliness $key] < -$skew_early} {
          set early 1
        }
      }
      if {$early} {
        puts "eco_shift: clock buffer $name also clocks an early register, kept"
        break
      }
      if {![hasten $name [get_cells -of_objects $sinks]]} {
        break
      }
      lassign [pin_offsets [dict get $sta_pins $pin] $means] late early
      dict set lateness $pin $late
      dict set earliness $pin $early
      puts [format "eco_shift: %s now %.1f ps after the mean arrival" $pin $late]
      set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    }
  }
  lassign [::clock_arrival::measure clk] name pins means
  foreach corner [dict keys $means] {
    set latest {}
    dict for {pin arrivals} $pins {
      lappend latest [list [get_full_name $pin] [expr {([dict get $arrivals $corner] - [dict get $means $corner]) * 1e12}]]
    }
    foreach item [lrange [lsort -real -decreasing -index 1 $latest] 0 4] {
      puts [format "eco_shift: %s %.1f ps after the mean arrival of clk at %s" {*}$item [string toupper $corner]]
    }
  }
  close $swap_file
  sta::find_timing_cmd 1
  puts [format "eco_shift: %d swaps for shift hold, setup %.1f to %.1f ps, hold %.1f to %.1f ps" $swapped \
    $setup_before [sta::worst_slack -max] $hold_before [sta::worst_slack -min]]
}
