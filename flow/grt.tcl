# Global routing, then repair with the global routes' parasitics
source flow/load.tcl
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_constraints
free_test_controls
free_hold_buffers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_report_file $out/5_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "grt: before repair"
report_worst_slack -max
report_worst_slack -min

# Repair with the routes' parasitics; each round's moved and new cells
# are routed again
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_grt_congestion_design.rpt

estimate_parasitics -global_routing
# A level may skip setup repair here where it does not converge. Where
# placement limited fanout, setup repair keeps the fanout buffers.
set setup_repair_options {}
if {[info exists max_fanout]} {
  lappend setup_repair_options -skip_buffer_removal
}
if {![info exists grt_repair_setup] || $grt_repair_setup} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose {*}$setup_repair_options
}
# Slew and capacitance again after setup repair, which checks neither, with
# a margin for the extracted wires where a level sets one
if {[info exists grt_slew_margin]} {
  repair_design -slew_margin $grt_slew_margin -cap_margin $grt_slew_margin
}
# A level may leave hold to the routed database where repair here does not
# finish in the run's time
if {![info exists grt_repair_hold] || $grt_repair_hold} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}
global_route -start_incremental
# Where a level sets block_output_slew, the nets of hardened blocks'
# outputs get a buffer at the pin where a load's slew exceeds it
if {[info exists block_output_slew]} {
  source flow/block_buffers.tcl
  buffer_block_outputs [ord::get_db_block] $block_output_slew $block_output_buffer
}
if {[info exists port_escape]} {
  source flow/port_buffers.tcl
  spread_port_buffers [ord::get_db_block] $port_escape
}
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_grt_congestion_timing.rpt
check_placement -verbose
global_connect
write_db $out/5_grt.odb

# Reports
source flow/report.tcl
puts "grt: after repair"
report_stage 5_grt -global_routing
