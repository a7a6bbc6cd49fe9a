# Flat timing of manuka_rast with its four tile_renderer partitions
#
# Run from the project's root as "sta -no_init -exit checks/flat_timing.tcl"
# with FLAT_TOP_NETLIST, FLAT_PARTITION_NETLIST, FLAT_TOP_SPEF and
# FLAT_PARTITION_SPEF set; in a SPEF path, {CORNER} stands for SS or FF.
# Without FLAT_MODE the script starts one sta session for each mode and
# corner, because several corners in one session mix generated clocks'
# latencies, and it exits with 1 on a negative slack, a register that no
# clock reaches, or a session that fails.

set modes {func shift mbist}
set corners {slow ss fast ff}
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/checks/flat_timing"}]

proc spef_path {template corner} {
  return [string map [list "{CORNER}" [string toupper $corner]] $template]
}

if {![info exists ::env(FLAT_MODE)]} {
  file mkdir $out
  set missing {}
  foreach {role corner} $corners {
    foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST) \
        [spef_path $::env(FLAT_TOP_SPEF) $corner] [spef_path $::env(FLAT_PARTITION_SPEF) $corner]] {
      if {$file ne "" && ![file exists $file] && $file ni $missing} {
        lappend missing $file
        puts "flat_timing: FAIL no file $file"
      }
    }
  }
  if {[llength $missing]} {
    exit 1
  }

  set failures 0
  set rows {}
  foreach mode $modes {
    foreach {role corner} $corners {
      set log $out/${mode}_$role.log
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set failed [catch {exec sta -no_init -exit [info script] > $log 2>@1}]
      set result [regexp -inline -line {^flat_timing: result .*$} [exec cat $log]]
      if {$failed || $result eq ""} {
        puts "flat_timing: FAIL $mode $role, the session stopped, see $log"
        incr failures
        continue
      }
      lassign [lrange [lindex $result 0] 2 end] setup_wns setup_tns hold_wns hold_tns unclocked
      lappend rows [list $mode $role $setup_wns $setup_tns $hold_wns $hold_tns $unclocked]
      if {$setup_wns < 0 || $hold_wns < 0 || $unclocked > 0} {
        incr failures
      }
    }
  }
  puts [format "%-6s %-5s %12s %14s %12s %14s %10s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" unclocked]
  foreach row $rows {
    puts [format "%-6s %-5s %12.1f %14.1f %12.1f %14.1f %10d" {*}$row]
  }
  puts "flat_timing: slacks in ps; unclocked counts register clock pins that no clock reaches"
  if {$failures} {
    puts "flat_timing: FAIL, $failures of [expr {2 * [llength $modes]}] sessions with a negative slack, an unclocked register or no result"
    exit 1
  }
  puts "flat_timing: PASS"
  exit 0
}

# One session: one mode at one corner
source flow/platform.tcl
source checks/cell_views.tcl
sta::set_thread_count 4
set corner $::env(FLAT_CORNER)
read_cell_views $corner $out/liberty
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design manuka_rast

# Parasitics before the constraints, so that port budgets taken at the
# mean clock arrival see the wired tree. A SPEF is read with the hierarchy
# divider that its header names.
proc read_parasitics {file args} {
  set divider [lindex [regexp -inline -line {^\*DIVIDER\s+(\S)} [exec head -n 40 $file]] 1]
  if {$divider ne ""} {
    sta::set_path_divider $divider
  }
  read_spef {*}$args $file
  sta::set_path_divider /
}

if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_parasitics [spef_path $::env(FLAT_TOP_SPEF) $corner]
}
if {$::env(FLAT_PARTITION_SPEF) ne ""} {
  foreach instance {u_tile0 u_tile1 u_tile2 u_tile3} {
    read_parasitics [spef_path $::env(FLAT_PARTITION_SPEF) $corner] -path $instance
  }
}

# Ideal clocks only for a database that has no tree yet
set ::SIGNOFF_MODE $::env(FLAT_MODE)
set ::clock_tree_built [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] ? !$::env(FLAT_IDEAL_CLOCKS) : 1}]
read_sdc constraints/manuka_rast.sdc

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min
# Spare flops (spare_*) have their clock tied low until a fix uses them,
# so they are counted apart
set unclocked 0
set spares 0
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {([string match *DFF* $master] || [string match SDF* $master] || [string match fakeram* $master])
      && [llength [get_property $pin clocks]] == 0} {
    if {[string match spare_* [get_full_name $cell]]} {
      incr spares
    } else {
      incr unclocked
    }
  }
}
puts "flat_timing: $spares spare flops without a clock, not counted as unclocked"
puts [format "flat_timing: result %.2f %.2f %.2f %.2f %d" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] $unclocked]
