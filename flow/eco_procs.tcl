# Threshold swaps for the top's ECO stage: flavours, path cells and the
# swap list that each of its sessions reads and extends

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
  set end_pin [$path_end pin]
  set end_inst [$end_pin instance]
  foreach pin $pins {
    # The path's own end may be an output port; only its start stops the walk
    if {$pin eq $end_pin} {
      continue
    }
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
  set cell [$block findInst $name]
  if {$cell eq "NULL"} {
    set cell [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set key [$cell getName]
  if {[info exists swap_flavour($key)] && $swap_flavour($key) ne $flavour} {
    return 0
  }
  set master [flavour_master $cell $flavour]
  if {$master eq ""} {
    return 0
  }
  puts "eco: $name [[$cell getMaster] getName] to [$master getName]"
  puts $::swap_file [list $key [$master getName]]
  $cell swapMaster $master
  set swap_flavour($key) $flavour
  incr swapped
  return 1
}

# The swaps of earlier sessions, made again on the routed database, with
# their direction kept for swap_to
proc read_swaps {path} {
  global block db swap_flavour
  set count 0
  set file [open $path]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "eco: no instance $name or master $master_name"
    }
    $inst swapMaster $master
    regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavour
    set swap_flavour($name) $flavour
    incr count
  }
  close $file
  return $count
}
