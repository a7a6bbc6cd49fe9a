# One level's standard-cell power at TT, set up as sign-off's power check sets it up

source [file join [file dirname [file normalize [info script]]] .. common parasitics.tcl]
source [file join [file dirname [file normalize [info script]]] register_power.tcl]
source flow/platform.tcl
set design $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set signoff [file dirname $out]/signoff/$design
set tables $::env(SPLIT_OUT)
set_thread_count $::env(FLOW_THREADS)
source $platform_dir/liberty_suppressions.tcl

# Sign-off's macro views: the SRAMs with their clock-to-output arcs made
# combinational, and at the top the partition's TT model
foreach lib [concat $cell_libs(tt) [lsort [glob $signoff/power/macro*.lib]]] {
  read_liberty $lib
}

# Final database, its TT extraction, the port loads and the pin activity
# that sign-off wrote, no constraints
read_db $out/6_final.odb
read_parasitics $signoff/parasitics/TT.spef

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
# Sign-off's activity file fills an array in its own namespace
namespace eval ::so {}
source $signoff/activity/activity.tcl
report_power

# Instance power as sign-off reads it
set scene [sta::cmd_scene]
set power [dict create]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} {
    dict set power [get_full_name $inst] [sta::instance_power $inst $scene]
  }
}

# The constraints only mark the clock network; the port slews they add
# are left out of the power above. Sign-off's macro views (SRAMs, and the
# partition at the top) turn clock-to-output arcs into combinational ones,
# which would carry the clock on into the logic, so those arcs are cut.
read_sdc $::env(FLOW_SDC)
foreach cell [get_lib_cells {*/fakeram* */tile_renderer}] {
  set_disable_timing -from clk $cell
}
set table [open $tables/${design}_instances.tsv w]
puts $table "instance\tcell\tclock\tinternal_w\tswitching_w\tleakage_w"
set register_names [register_names]
set registers {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  if {![dict exists $power $name]} {
    continue
  }
  set clock [drives_clock $inst]
  if {!$clock && [dict exists $register_names $name]} {
    lappend registers $inst
  }
  lassign [dict get $power $name] internal switching leakage
  puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] $clock $internal $switching $leakage] \t]
}
close $table
puts "split: [llength $registers] registers outside the clock network"

# Registers' clock-pin internal power, as in power_split.tcl. The
# constraints' case analysis changes the registers' internal power a
# little, so each register's internal power under the constraints is
# written beside it and the split takes the clock pin's share of that.
set constrained {}
foreach inst $registers {
  lappend constrained [lindex [sta::instance_power $inst $scene] 0]
}
hold_register_pins $registers
set table [open $tables/${design}_clock_pins.tsv w]
puts $table "instance\tclock_pin_internal_w\tconstrained_internal_w"
foreach inst $registers internal $constrained {
  puts $table "[string map {\\ {}} [get_full_name $inst]]\t[lindex [sta::instance_power $inst $scene] 0]\t$internal"
}
close $table
puts "split: done"
