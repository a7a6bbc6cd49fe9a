# Views for the level above: an abstract, the timing model of one corner
# and mode, or the constraints of one mode
source flow/load.tcl

# A model of the shift mode comes with no corner from load.tcl and reads
# the cell views with the clock gates opened, because OpenSTA passes no
# clock through an ICG whose test enable is held at 1, and the chains
# behind the unit gates would have no arcs
if {![llength $corners]} {
  source checks/cell_views.tcl
  set corner $::env(FLOW_VIEW_CORNER)
  read_cell_views $corner $out/views_liberty
  foreach partition $hardened_blocks {
    read_liberty [file dirname $out]/$partition/views/${partition}_$corner.lib
  }
}
read_db $::env(FLOW_VIEW_DB)
file mkdir $out/views

if {$::env(FLOW_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
} elseif {$::env(FLOW_VIEW) eq "sdc"} {
  # Parasitics first, so that the port budgets taken at the mean clock
  # arrival see the routed tree, then the block's constraints of the mode
  # as plain SDC
  set ::clock_tree_built 1
  read_spef [file rootname $::env(FLOW_VIEW_DB)].spef
  read_constraints
  write_sdc -digits 3 $out/views/${design}_$::env(SIGNOFF_MODE).sdc
} else {
  # Constraints without port drivers, whose delay the model would
  # otherwise count into every arc
  set ::env(FLOW_SDC) constraints/${design}_view.sdc
  set ::clock_tree_built [expr {[string match *6_final* $::env(FLOW_VIEW_DB)]}]
  read_constraints
  if {$::clock_tree_built} {
    read_spef [file rootname $::env(FLOW_VIEW_DB)].spef
  } else {
    estimate_parasitics -placement
  }
  set corner $::env(FLOW_VIEW_CORNER)
  set model ${design}_$corner
  if {[info exists ::env(FLOW_VIEW_MODEL)]} {
    set model $::env(FLOW_VIEW_MODEL)
  }
  write_timing_model -library_name $model -cell_name $design $out/views/$model.lib
}
