# Per-instance standard-cell power of the flat design at TT in one activity window

source [file join [file dirname [file normalize [info script]]] .. common parasitics.tcl]
source [file join [file dirname [file normalize [info script]]] register_power.tcl]
source flow/platform.tcl
sta::set_thread_count 2

set build $::env(SPLIT_BUILD)
set window $::env(SPLIT_WINDOW)
set out $::env(SPLIT_OUT)

foreach lib [concat $cell_libs(tt) $macro_libs] {
  read_liberty $lib
}

# Parasitics as checks/checks.mk picks them: sign-off's TT extraction,
# which is newer than each level's final database
read_flat_design $build TT

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/manuka_rast.sdc

read_saif -scope activity_tb/tb/dut $build/checks/power/$window.saif
report_activity_annotation
report_power

# Instance table: clock-network cells are those with a clock on an output
set scene [sta::cmd_scene]
set table [open $out/${window}_instances.tsv w]
puts $table "instance\tcell\tclock\tinternal_w\tswitching_w\tleakage_w"
set register_names [register_names]
set registers {}
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    continue
  }
  set clock [drives_clock $inst]
  if {!$clock && [dict exists $register_names [get_full_name $inst]]} {
    lappend registers $inst
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    $clock $internal $switching $leakage] \t]
}
close $table
puts "split: [llength $registers] registers outside the clock network"

# Registers' clock-pin internal power
hold_register_pins $registers
set table [open $out/${window}_clock_pins.tsv w]
puts $table "instance\tclock_pin_internal_w"
foreach inst $registers {
  puts $table "[string map {\\ {}} [get_full_name $inst]]\t[lindex [sta::instance_power $inst $scene] 0]"
}
close $table
puts "split: done"
