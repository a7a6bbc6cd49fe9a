# The top's timing model of one corner and mode, with its clocks' insertion
# delay taken again from the netlist. write_timing_model leaves the
# partitions' own trees out of a clock's clock tree path, and in run R the
# latest sinks of clk are the partitions' registers: its model read 235 ps
# of max_clock_tree_path at SS where the netlist has 514 ps.
source flow/views.tcl

proc group_end {text start} {
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $index } }
    }
  }
  error "views_top: unbalanced group at $start"
}

# Start and end of a clock tree path's table of one edge inside pin(NAME)
proc table_span {text pin type edge} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    return {}
  }
  set end [group_end $text $start]
  set position $start
  while {[set group [string first "timing()" $text $position]] >= 0 && $group < $end} {
    set group_end [group_end $text $group]
    set timing [string range $text $group $group_end]
    if {[regexp "timing_type : $type;" $timing]} {
      set table [string first "cell_$edge\(" $text $group]
      set values [string first "values(\"" $text $table]
      set close [string first "\")" $text $values]
      return [list [expr {$values + 8}] [expr {$close - 1}]]
    }
    set position $group_end
  }
  return {}
}

proc table_value {text pin type edge} {
  set span [table_span $text $pin $type $edge]
  if {![llength $span]} {
    error "views_top: no $type $edge on $pin"
  }
  return [string range $text {*}$span]
}

set model_file $out/views/$model.lib
set handle [open $model_file]
set text [read $handle]
close $handle

set blocks {}
foreach partition $hardened_blocks {
  set handle [open [file dirname $out]/$partition/views/${partition}_$corner.lib]
  dict set blocks $partition [read $handle]
  close $handle
}

# Arrivals without the derates, as write_timing_model times the other
# arcs, after a full timing update
unset_timing_derate
sta::find_timing_cmd 1
foreach clock [all_clocks] {
  set ports [get_property $clock sources]
  if {[llength $ports] != 1 || ![llength [get_ports -quiet [get_full_name $ports]]]} {
    continue
  }
  set port [get_full_name $ports]
  if {![llength [table_span $text $port max_clock_tree_path rise]]} {
    continue
  }
  set pins [all_registers -clock_pins -clock $clock]
  foreach edge {rise fall} {
    set edge_time [expr {[[sta::find_clock [get_property $clock name]] time $edge] * 1e12}]
    foreach side {min max} {
      set arrivals {}
      foreach pin $pins {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
        if {$path eq "" || $path eq "NULL"} {
          continue
        }
        set arrival [expr {[$path arrival] * 1e12 - $edge_time}]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[dict exists $blocks $cell]} {
          set arrival [expr {$arrival + [table_value [dict get $blocks $cell] clk ${side}_clock_tree_path $edge]}]
        }
        lappend arrivals $arrival
      }
      if {![llength $arrivals]} {
        continue
      }
      set value [format %.5f [tcl::mathfunc::$side {*}$arrivals]]
      set span [table_span $text $port ${side}_clock_tree_path $edge]
      puts "views_top: $port ${side}_clock_tree_path $edge [string range $text {*}$span] to $value ps"
      set text [string replace $text {*}$span $value]
    }
  }
}

set handle [open $model_file w]
puts -nonewline $handle $text
close $handle
