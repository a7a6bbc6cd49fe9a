# Release 1.1: final database, netlist, DEF and extracted timing of the ECO'd top
source flow/load.tcl
read_db $out/5_eco.odb
set ::clock_tree_built 1
read_constraints
free_test_controls

check_placement -verbose
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [concat $filler_cells $tap_master] $out/6_final.v

# Written before extraction, which drops the router's patches from the
# database in memory
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}
source flow/report.tcl
report_stage 6_final ""
