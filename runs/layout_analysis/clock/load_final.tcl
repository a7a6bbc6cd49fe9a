# Final database of one level, timed as sign-off times it

source flow/load.tcl

# Without FLOW_CORNERS, the cell views of CLOCK_CORNER with the clock
# gates opened, as views.tcl reads them for the shift mode: the stock
# views pass no clock through an ICG whose test enable is held at 1
if {![llength $corners]} {
  source checks/cell_views.tcl
  read_cell_views $::env(CLOCK_CORNER) $::env(CLOCK_DATA)/liberty
  foreach partition $hardened_blocks {
    read_liberty [file dirname $out]/$partition/views/${partition}_$::env(CLOCK_CORNER).lib
  }
}

# Parasitics ahead of the constraints, so that the port budgets taken at
# the mean clock arrival see the wired tree, and again after them
read_db $out/6_final.odb
read_spef $out/6_final.spef
set ::clock_tree_built 1
read_constraints
read_spef $out/6_final.spef
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

puts [format "load: %s %s worst setup %.3f ps, worst hold %.3f ps" $design $::env(SIGNOFF_MODE) \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
