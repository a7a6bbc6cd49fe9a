# Final database, netlist and DEF, with timing read on extracted
# parasitics at the slow and fast corners, one SPEF a corner
source flow/load.tcl
if {[info exists eco_stage] && $eco_stage} {
  read_db $out/5_eco.odb
} else {
  read_db $out/5_route.odb
}
set ::clock_tree_built 1
read_constraints
free_test_controls

# Names that the clock-tree step built from escaped instance names keep a
# backslash before an underscore, which the SPEF reader rejects: the
# backslash goes
set block [ord::get_db_block]
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[regsub -all {\\([^][])} $name {\1} plain]} {
    $object rename $plain
    puts "final: $name renamed $plain"
  }
}

# Nets and instances share one namespace in Verilog: a net named as an
# instance (the scan lockup latches' outputs) gets a suffix, since
# sign-off's netlist reader stops at the clash
set inst_names [dict create]
foreach inst [$block getInsts] {
  dict set inst_names [$inst getName] 1
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $inst_names $name]} {
    $net rename ${name}_net
    puts "final: net $name renamed ${name}_net"
  }
}

# Fillers, decaps first, in each threshold flavour's rows
filler_placement $filler_cells
check_placement -verbose
global_connect

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [concat $filler_cells $tap_master] $out/6_final.v

# The kit has one set of extraction rules; each corner reads the same SPEF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}
source flow/report.tcl
puts "final: extracted, test controls free"
report_stage 6_final ""
