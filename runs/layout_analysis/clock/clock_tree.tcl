# Clock arrivals by stage of the tree, and clock skew by path group, of a level's final database
source [file join [file dirname [info script]] load_final.tcl]

set data $::env(CLOCK_DATA)
file mkdir $data
set tag ${design}_$::env(SIGNOFF_MODE)

proc ps {value} {
  return [format %.3f [sta::time_sta_ui $value]]
}

# Pins of a path from its start; the timer lists them from the end
proc path_pins {path} {
  return [lreverse [$path pins]]
}

# Stage of a clock-tree cell, by the names that the flow gives its buffers
proc stage_of {inst_name master} {
  if {[string match ICG* $master]} {
    return gate
  }
  foreach {pattern stage} {
    {^clkbuf_pin_} root
    {^clkbuf_root_} root
    {^clkbuf_gate_} gate
    {^clkbuf_block_} trunk
    {^balance_split_} leaf
    {^balance_} balance
    {^delaybuf_} balance
    {^clkslew_} slew
    {^clkbuf_leaf_} leaf
    {^clkbuf_sram_} leaf
    {^clkbuf_0_clk$} root
    {^clkbuf_0_} tree
    {^wire[0-9]+$} wire
    {^max_length[0-9]+$} wire
    {^clkbuf_regs_} tree
    {^clkbuf_[0-9]+_[0-9]+_} tree
  } {
    if {[regexp $pattern $inst_name]} {
      return $stage
    }
  }
  if {![string match BUF* $master]} {
    return mux
  }
  return other
}

# Late and early arrival of a rise at every pin in ps, cached
proc arrivals {pin} {
  global arrival_cache
  if {![info exists arrival_cache($pin)]} {
    set arrival_cache($pin) [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $arrival_cache($pin)
}

# The clock path to a sink: the pins of the latest propagated rise of the
# clock, from its source
proc clock_chain {pin clock_name} {
  global chain_cache
  set key $pin,$clock_name
  if {[info exists chain_cache($key)]} {
    return $chain_cache($key)
  }
  # The iterator's paths die with it, so the pins are read inside the loop
  set chain_cache($key) {}
  set best_arrival -1e30
  set iterator [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$iterator has_next]} {
    set path [$iterator next]
    if {![regexp "^\\S+ \\S+ \\S+ $clock_name \\^ \\(clock prop\\)" [$path tag]]} {
      continue
    }
    if {[$path arrival] > $best_arrival} {
      set chain_cache($key) [path_pins $path]
      set best_arrival [$path arrival]
    }
  }
  $iterator finish
  return $chain_cache($key)
}

# A chain as rows of "stage pin late early", one for the source and one
# for each cell's input, so that a stage's delay runs from its cell's
# input to the next cell's input: the cell and the wire that it drives
proc chain_rows {chain} {
  global unknown stage_cells
  set rows [list [list port [get_full_name [lindex $chain 0]] 0.0 0.0]]
  foreach pin [lrange $chain 1 end-1] {
    if {[sta::pin_direction $pin] ne "input"} {
      continue
    }
    set inst [$pin instance]
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    set stage [stage_of $name $master]
    if {$stage eq "other"} {
      dict set unknown $name $master
    }
    dict set stage_cells $stage $name $inst
    lappend rows [list $stage [get_full_name $pin] {*}[arrivals $pin]]
  }
  return $rows
}

# Sinks: register clock pins, which take in the hardened blocks' clock
# pins, since their views time outputs from them
set sinks [all_registers -clock_pins]

set unknown [dict create]
set sink_file [open $data/${tag}_sinks.tsv w]
puts $sink_file "clock\tsink\tmaster\tarrival_late\tarrival_early\tstages\tcells"
set stage_cells [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin $sinks {
    set chain [clock_chain $pin $clock_name]
    if {![llength $chain]} {
      continue
    }
    set rows [chain_rows $chain]
    lassign [arrivals $pin] late early
    set stages {}
    foreach row $rows next [concat [lrange $rows 1 end] [list [list sink "" $late $early]]] {
      lassign $row stage name row_late row_early
      lassign $next - - next_late next_early
      lappend stages [format %s:%.3f:%.3f $stage [expr {$next_late - $row_late}] [expr {$next_early - $row_early}]]
    }
    set master [get_property [$pin instance] ref_name]
    set cells [lmap row [lrange $rows 1 end] {lindex [split [lindex $row 1] /] 0}]
    puts $sink_file [join [list $clock_name [get_full_name $pin] $master [format %.3f $late] [format %.3f $early] \
      [join $stages ,] [join $cells ,]] \t]
  }
}
close $sink_file
dict for {name master} $unknown {
  puts "clock_tree: unclassified clock cell $name ($master)"
}

# Clock cells by stage: count, area and masters
set block [ord::get_db_block]
set cell_file [open $data/${tag}_cells.tsv w]
puts $cell_file "stage\tcell\tmaster\tarea_um2"
dict for {stage names} $stage_cells {
  dict for {name sta_inst} $names {
    set inst [sta::sta_to_db_inst $sta_inst]
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    puts $cell_file [join [list $stage $name [$master getName] [format %.4f $area]] \t]
  }
}
close $cell_file

# Path ends: launch and capture clock pins, the common point of their
# trees, arrivals and the slack, for the worst paths of each group
proc write_ends {file group side args} {
  # A pin's arrival read by get_property can start a new search, which
  # frees the path ends, so they are read out first
  set rows {}
  set ends [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack {*}$args]
  foreach end $ends {
    set target [$end target_clk_path]
    if {$target eq "NULL" || $target eq ""} {
      continue
    }
    set capture_pins [path_pins $target]
    set data_pins [path_pins [$end path]]

    # The data path starts with its launch clock's path, which ends at the
    # last pin of the clock network
    set launch_chain {}
    for {set index [expr {[llength $data_pins] - 1}]} {$index >= 0} {incr index -1} {
      if {[sta::is_clock [lindex $data_pins $index]]} {
        set launch_chain [lrange $data_pins 0 $index]
        break
      }
    }
    lappend rows [list [ps [$end slack]] [lindex $data_pins 0] $launch_chain $capture_pins \
      [sta::get_full_name [$end target_clk]] [get_full_name [$end pin]] [ps [$end target_clk_delay]]]
  }

  foreach row $rows {
    lassign $row slack start launch_chain capture_pins capture_clock endpoint target_delay
    set capture [lindex $capture_pins end]
    set launch $start
    set launch_clock ""
    set launch_arrivals {0 0}
    if {[llength $launch_chain]} {
      set launch [lindex $launch_chain end]
      set launch_clock [sta::get_full_name [lindex [get_property $launch clocks] 0]]
      set launch_arrivals [arrivals $launch]
    }
    set common ""
    foreach a $launch_chain b $capture_pins {
      if {$a ne "" && $a eq $b} {
        set common $a
      } else {
        break
      }
    }
    set common_name ""
    set common_arrivals {0 0}
    if {$common ne ""} {
      set common_name [get_full_name $common]
      set common_arrivals [arrivals $common]
    }
    puts $file [join [list $group $side $slack [get_full_name $launch] [get_full_name $capture] $endpoint \
      $launch_clock $capture_clock $common_name \
      {*}[lmap value [concat $launch_arrivals [arrivals $capture] $common_arrivals] {format %.3f $value}] \
      $target_delay] \t]
  }
}

set end_file [open $data/${tag}_ends.tsv w]
puts $end_file [join {group side slack launch capture endpoint launch_clock capture_clock common launch_late launch_early \
  capture_late capture_early common_late common_early target_clk_delay} \t]
set block_cells [get_cells -quiet u_tile*]
set register_cells [all_registers -cells]
if {[llength $block_cells]} {
  set block_inputs [get_pins -of_objects $block_cells -filter "direction == input"]
  set block_clocks [get_pins -of_objects $block_cells -filter "name == clk"]
  foreach side {max min} {
    write_ends $end_file top_reg_reg $side -from $register_cells -to $register_cells
    write_ends $end_file top_to_partition $side -from $register_cells -to $block_inputs
    write_ends $end_file partition_to_top $side -from $block_clocks -to $register_cells
    if {[llength [get_clocks -quiet ctl_clk]]} {
      write_ends $end_file clk_to_ctl_clk $side -from [get_clocks clk] -to [get_clocks ctl_clk]
      write_ends $end_file ctl_clk_to_clk $side -from [get_clocks ctl_clk] -to [get_clocks clk]
    }
  }
} else {
  foreach side {max min} {
    write_ends $end_file partition_reg_reg $side -from $register_cells -to $register_cells
    write_ends $end_file partition_input $side -from [all_inputs] -to $register_cells
    write_ends $end_file partition_output $side -from $register_cells -to [all_outputs]
  }
}

# Clock gate enables, captured at the gate's clock pin near the root
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
foreach side {max min} {
  write_ends $end_file gate_enable $side -to $gate_enables
}
close $end_file

# The tool's own reports for the record
report_clock_latency
report_clock_skew
foreach side {max min} {
  report_checks -path_delay $side -format full_clock_expanded -group_path_count 1 -digits 2
}
if {[dict size $unknown]} {
  error "clock_tree: [dict size $unknown] clock cells of no known stage"
}
puts "clock_tree: done"
