# Repair and detailed placement
source flow/load.tcl
read_db $out/3_gpl.odb
read_constraints
free_test_controls
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# A buffer at every port that switches
buffer_ports -inputs -outputs

# Slew, capacitance and fanout, then setup
if {[info exists max_fanout]} {
  set_max_fanout $max_fanout [current_design]
}
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
detailed_placement

# Legalization can move a repair buffer that stood over a macro far from
# its net, so a second round repairs what that broke
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Reports at the slow corner, functional mode
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout} > $out/3_place_paths.txt
report_worst_slack -max
report_tns
report_design_area

# Threshold mix of the standard cells, taps aside, of which SLVT may be
# 32% at most
set flavours {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master && [regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
puts [format "place: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $flavours L] / $cells}] [expr {100.0 * [dict get $flavours R] / $cells}] \
  [expr {100.0 * [dict get $flavours SL] / $cells}]]
write_db $out/3_place.odb
write_def $out/3_place.def
