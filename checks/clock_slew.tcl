# Slew on every pin of the clock trees of one level, one mode at one corner.
# Run by clock_slew.py, which passes its files in SLEW_*.
source flow/platform.tcl
source checks/cell_views.tcl
sta::set_thread_count 4

set level $::env(SLEW_LEVEL)
set corner $::env(SLEW_CORNER)
read_cell_views $corner $::env(SLEW_LIBERTY)
if {$::env(SLEW_BLOCK_LIB) ne ""} {
  read_liberty $::env(SLEW_BLOCK_LIB)
}
read_verilog $::env(SLEW_NETLIST)
link_design $level

# Parasitics ahead of the constraints, as in sign-off, each SPEF with the
# hierarchy divider that its header names
set divider [lindex [regexp -inline -line {^\*DIVIDER\s+(\S)} [exec head -n 40 $::env(SLEW_SPEF)]] 1]
if {$divider ne ""} {
  sta::set_path_divider $divider
}
read_spef $::env(SLEW_SPEF)
sta::set_path_divider /

# A clock-path limit in the constraints replaces the script's own. Both
# -clock_path and a limit without a path type apply to clock paths.
set sdc_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global sdc_limits
  sdc_set_max_transition {*}$args
  set flags [lsearch -all -inline $args -*]
  set values [lsearch -all -inline -not $args -*]
  if {"-data_path" in $flags && "-clock_path" ni $flags} {
    return
  }
  sta::parse_clk_cell_port_args [lindex $values 1] clocks cells ports
  if {[llength $clocks]} {
    lappend sdc_limits [lindex $values 0]
  }
}

set ::SIGNOFF_MODE $::env(SLEW_MODE)
set ::clock_tree_built 1
read_sdc constraints/$level.sdc

if {[llength $sdc_limits]} {
  set limit [tcl::mathfunc::min {*}$sdc_limits]
  set limit_source sdc
} else {
  set limit $::env(SLEW_LIMIT)
  set limit_source parameter
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    puts "clock_slew: clock [get_name $clock] is not propagated"
    exit 1
  }
}

# What a cell does to a clock that reaches one of its inputs: a register,
# an SRAM or a partition ends the tree at its clock pin, a clock gate passes
# it from its clock pin, and any other cell (buffers, inverters, the test
# clock muxes) passes it to its outputs
proc cell_role {instance} {
  global cell_roles
  set master [get_property $instance ref_name]
  if {![info exists cell_roles($master)]} {
    set role logic
    foreach pin [get_pins -of_objects $instance] {
      set port [$pin liberty_port]
      if {$port eq "NULL"} {
        continue
      }
      if {[get_property $port is_register_clock]} {
        set role register
        break
      }
      if {[get_property $port is_clock]} {
        set role gate
      }
    }
    set cell_roles($master) $role
  }
  return $cell_roles($master)
}

# The trees, from each clock's source ports through every net that carries
# the clock, driver pins and load pins alike
set pending {}
foreach clock [all_clocks] {
  lappend pending {*}[get_property $clock sources]
}
set tree {}
array set seen {}
while {[llength $pending]} {
  set driver [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set name [get_full_name $driver]
  if {[info exists seen($name)]} {
    continue
  }
  set seen($name) 1
  lappend tree [list $driver [expr {[$driver is_top_level_port] ? "port" : "driver"}]]

  set iterator [$driver connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    set name [get_full_name $pin]
    if {[info exists seen($name)] || ![$pin is_load]} {
      continue
    }
    set seen($name) 1
    if {[$pin is_top_level_port]} {
      lappend tree [list $pin port]
      continue
    }
    set instance [$pin instance]
    set role [cell_role $instance]
    set port [$pin liberty_port]
    set clock_pin [expr {$port ne "NULL" && [get_property $port is_clock]}]
    if {$role eq "register"} {
      lappend tree [list $pin [expr {$clock_pin ? "sink" : "data"}]]
      continue
    }
    if {$role eq "gate" && !$clock_pin} {
      lappend tree [list $pin data]
      continue
    }
    lappend tree [list $pin [expr {$role eq "gate" ? "gate" : "logic"}]]
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      lappend pending $output
    }
  }
  $iterator finish
}

# Slews, worst first
set rows {}
set misses 0
set unclocked 0
foreach entry $tree {
  lassign $entry pin kind
  set slew [get_property $pin slew_max]
  set clocks [llength [get_property $pin clocks]]
  if {!$clocks} {
    incr unclocked
  }
  if {$slew > $limit || $slew <= 0} {
    incr misses
  }
  lappend rows [list $slew $kind [get_full_name $pin] $clocks]
}
set rows [lsort -real -decreasing -index 0 $rows]
set handle [open $::env(SLEW_REPORT) w]
puts $handle [format "%-9s %-7s %-7s %s" "slew ps" kind clocks pin]
foreach row $rows {
  lassign $row slew kind name clocks
  puts $handle [format "%-9.2f %-7s %-7d %s" $slew $kind $clocks $name]
}
close $handle

set counts {}
foreach kind {port driver logic gate sink data} {
  lappend counts [llength [lsearch -all -index 1 $tree $kind]]
}
set worst [lindex $rows 0]
puts [format "clock_slew: result %d %.2f %d %d %s %s %s" [llength $rows] [lindex $worst 0] $misses $unclocked \
  $limit $limit_source [lindex $worst 2]]
puts "clock_slew: pins by kind (port driver logic gate sink data) $counts"
