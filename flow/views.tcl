# Partition views for the top: an abstract, or the timing model of one corner
source flow/load.tcl
read_db $::env(FLOW_VIEW_DB)
file mkdir $out/views

if {$::env(FLOW_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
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
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib
}
