# The top's timing model of one corner against its routed netlist
#
# Run from the project's root as "sta -no_init -exit checks/liberty_check.tcl"
# with LIBERTY_CHECK_CORNER, _MODEL, _NETLIST, _SPEF and _BLOCK_LIB set. The
# model leaves out derates, clock uncertainty and port drivers, so the
# session does too. It exits with 1 when an arc differs by more than 1% or
# 2 ps, or when the model or the netlist lacks one.

set model_file $::env(LIBERTY_CHECK_MODEL)
set tolerance_ps 2.0
set tolerance_share 0.01

# Arcs checked: inputs against their setup and hold constraints, outputs by
# their clock-to-output delay at two loads, and the clocks' insertion delay
set inputs {gs_tvalid gs_tdata[17] gs_tlast px_tready ftw_valid ftw_data[101] fte_ready axil_awvalid axil_wdata[3]}
set outputs {gs_tready px_tvalid px_tdata[40] ftw_ready fte_valid fte_data[101] axil_rdata[5] axil_bvalid mbist_done}
set clocks {clk ctl_clk}

# Model
proc block_end {text start} {
  set depth 0
  set length [string length $text]
  for {set index [string first "\{" $text $start]} {$index < $length} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return $index
      }
    }
  }
  error "unbalanced group at $start"
}

# {timing_type related_pin table {index values}}, for every timing group of a pin
proc pin_arcs {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    return {}
  }
  set body [string range $text $start [block_end $text $start]]
  set arcs {}
  set position 0
  while {[set group [string first "timing()" $body $position]] >= 0} {
    set group_end [block_end $body $group]
    set timing [string range $body $group $group_end]
    set position $group_end
    regexp {timing_type : (\w+);} $timing -> type
    set related ""
    regexp {related_pin : "([^"]+)";} $timing -> related
    set tables {}
    foreach {match table inner} [regexp -all -inline {(\w+)\([\w]+\) \{([^\}]*)\}} $timing] {
      set index {}
      if {[regexp {index_1\("([^"]*)"\)} $inner -> index_text]} {
        set index [split [string map {" " ""} $index_text] ,]
      }
      regexp {values\("([^"]*)"\)} $inner -> values_text
      dict set tables $table [list $index [split [string map {" " ""} $values_text] ,]]
    }
    lappend arcs [list $type $related $tables]
  }
  return $arcs
}

proc model_table {arcs type related table} {
  foreach arc $arcs {
    lassign $arc arc_type arc_related tables
    if {$arc_type eq $type && $arc_related eq $related && [dict exists $tables $table]} {
      return [dict get $tables $table]
    }
  }
  return {}
}

set handle [open $model_file]
set model [read $handle]
close $handle

# Netlist, parasitics and the model's constraints
source flow/platform.tcl
set corner $::env(LIBERTY_CHECK_CORNER)
suppress_msg 1212
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_liberty $::env(LIBERTY_CHECK_BLOCK_LIB)
read_verilog $::env(LIBERTY_CHECK_NETLIST)
link_design manuka_rast
read_spef $::env(LIBERTY_CHECK_SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/manuka_rast_view.sdc
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

set failures 0
set checked 0
proc compare {arc model_value netlist_value} {
  global failures checked tolerance_ps tolerance_share corner
  incr checked
  set difference [expr {$model_value - $netlist_value}]
  set allowed [expr {max($tolerance_ps, $tolerance_share * abs($netlist_value))}]
  set verdict ok
  if {abs($difference) > $allowed} {
    set verdict FAIL
    incr failures
  }
  puts [format "liberty_check: %s %-44s model %9.2f netlist %9.2f difference %7.2f ps %s" \
    $corner $arc $model_value $netlist_value $difference $verdict]
}

proc missing {arc what} {
  global failures corner
  incr failures
  puts "liberty_check: $corner $arc FAIL $what"
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Worst path end among the paths that the arguments select
proc worst_end {args} {
  return [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
}

# Inputs: the model's check value is the data delay from the pin against
# the capture clock's latency, plus the register's own setup or hold time
foreach port $inputs {
  set arcs [pin_arcs $model $port]
  foreach clock $clocks {
    foreach {check type path_delay} {setup setup_rising max hold hold_rising min} {
      foreach edge {rise fall} {
        set arc "$port $check $edge to $clock"
        set table [model_table $arcs $type $clock ${edge}_constraint]
        set end [worst_end -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $path_delay]
        if {$end eq "" && ![llength $table]} {
          continue
        }
        if {![llength $table]} {
          missing $arc "the netlist has the path, the model has no arc"
          continue
        }
        if {$end eq ""} {
          missing $arc "the model has an arc, the netlist no path"
          continue
        }
        set path [$end path]
        if {[get_full_name [[$path start_path] pin]] ne $port} {
          missing $arc "the worst path starts at [get_full_name [[$path start_path] pin]]"
          continue
        }
        set data [expr {[ps [$end data_arrival_time]] - [ps [[$path start_path] arrival]]}]
        set latency [ps [$end target_clk_delay]]
        set margin [ps [$end margin]]
        if {$check eq "setup"} {
          set value [expr {$data - $latency + $margin}]
        } else {
          set value [expr {$latency - $data + $margin}]
        }
        compare $arc [lindex $table 1 0] $value
      }
    }
  }
}

# Outputs: arrival after the launching edge at the clock pin, at two of
# the model's load points. Under about 8 fF the delay calculator's result
# on these port nets changed with the order of evaluation (by up to 21 ps),
# so the points are the block's own port load and above.
set load_points {3 4}
foreach port $outputs {
  set arcs [pin_arcs $model $port]
  set found 0
  foreach clock $clocks {
    foreach edge {rise fall} {
      set table [model_table $arcs rising_edge $clock cell_$edge]
      set end [worst_end -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay max]
      if {$end eq "" && ![llength $table]} {
        continue
      }
      incr found
      set arc "$port $clock to $edge"
      if {![llength $table] || $end eq ""} {
        missing $arc "model arc [expr {[llength $table] ? "present" : "missing"}], netlist path [expr {$end eq "" ? "missing" : "present"}]"
        continue
      }
      lassign $table index values
      set launch [ps [[sta::find_clock $clock] time rise]]
      foreach point $load_points {
        set load [lindex $index $point]
        set_load $load [get_ports $port]
        set end [worst_end -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay max]
        compare "$arc at $load fF" [lindex $values $point] [expr {[ps [$end data_arrival_time]] - $launch}]
      }
    }
  }
  if {!$found} {
    missing $port "no clocked arc in the model or the netlist"
  }
}

# Clocks: earliest and latest arrival at the register clock pins that the
# clock reaches, SRAMs included, and inside each partition the earliest and
# latest of its own tree as its model gives them
set handle [open $::env(LIBERTY_CHECK_BLOCK_LIB)]
set block_model [read $handle]
close $handle
regexp {cell \("([^"]+)"\)} $block_model -> block_cell
set block_arcs [pin_arcs $block_model clk]
foreach clock $clocks {
  set arcs [pin_arcs $model $clock]
  set pins [all_registers -clock_pins -clock [get_clocks $clock]]
  puts "liberty_check: $corner $clock reaches [llength $pins] register clock pins"
  foreach edge {rise fall} {
    unset -nocomplain arrivals
    set edge_time [ps [[sta::find_clock $clock] time $edge]]
    foreach pin $pins {
      set vertex [lindex [$pin vertices] 0]
      set inside [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $block_cell}]
      foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path eq ""} {
          continue
        }
        set arrival [expr {[ps [$path arrival]] - $edge_time}]
        if {$inside} {
          set arrival [expr {$arrival + [lindex [model_table $block_arcs ${side}_clock_tree_path "" cell_$edge] 1 0]}]
        }
        lappend arrivals($side) $arrival
      }
    }
    foreach {side reduce} {min min max max} {
      set arc "$clock ${side}_clock_tree_path $edge"
      set table [model_table $arcs ${side}_clock_tree_path "" cell_$edge]
      if {![llength $table] || ![info exists arrivals($side)]} {
        missing $arc "model arc or netlist arrivals missing"
        continue
      }
      compare $arc [lindex $table 1 0] [tcl::mathfunc::$reduce {*}$arrivals($side)]
    }
  }
}

if {$failures || !$checked} {
  puts "liberty_check: $corner FAIL, $failures of $checked arcs differ or are missing"
  exit 1
}
puts "liberty_check: $corner PASS, $checked arcs within 1% or 2 ps"
