# One level's final database at FF in one mode, timed as sign-off times it

source [file join [file dirname [file normalize [info script]]] .. common parasitics.tcl]
set design $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source flow/platform.tcl
source flow/$design.tcl
source checks/cell_views.tcl
set_thread_count $::env(FLOW_THREADS)

# FF views. Sign-off reads the flop libraries without the clock gates'
# falling-arc condition, as the own checks do, so the gated registers are
# timed in shift and mbist.
read_cell_views ff $::env(HOLD_LIBERTY)
foreach partition $hardened_blocks {
  read_liberty [file dirname $out]/$partition/views/${partition}_ff.lib
}

set db_file [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$out/6_final.odb"}]
set spef_file [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : "$out/6_final.spef"}]
read_db $db_file

# Parasitics ahead of the constraints, so that the port budgets taken at
# the mean clock arrival see the wired tree, and again after them
read_parasitics $spef_file
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef_file
puts "load: $design $::SIGNOFF_MODE FF, $db_file, $spef_file"
