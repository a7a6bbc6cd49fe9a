# Power of the flat design, both levels' netlists, with the activity of one
# simulated window. Run by power.py, which passes its files in POWER_*.
source flow/platform.tcl
sta::set_thread_count 4

set corner $::env(POWER_CORNER)
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}

# The partition's netlist defines the module that the top instantiates
# four times
read_verilog $::env(POWER_PARTITION_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design manuka_rast

# Each SPEF with the hierarchy divider that its header names, ahead of
# the constraints as in sign-off
proc read_parasitics {file args} {
  set divider [lindex [regexp -inline -line {^\*DIVIDER\s+(\S)} [exec head -n 40 $file]] 1]
  if {$divider ne ""} {
    sta::set_path_divider $divider
  }
  read_spef {*}$args $file
  sta::set_path_divider /
}

if {$::env(POWER_TOP_SPEF) ne ""} {
  read_parasitics $::env(POWER_TOP_SPEF)
}
if {$::env(POWER_PARTITION_SPEF) ne ""} {
  foreach instance {u_tile0 u_tile1 u_tile2 u_tile3} {
    read_parasitics $::env(POWER_PARTITION_SPEF) -path $instance
  }
}

set ::SIGNOFF_MODE func
set ::clock_tree_built $::env(POWER_CLOCK_TREE_BUILT)
read_sdc constraints/manuka_rast.sdc

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power
report_power -instances [get_cells -hierarchical *] -format json > $::env(POWER_REPORT)
