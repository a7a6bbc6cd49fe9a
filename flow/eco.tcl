# Timing ECO on the routed database: repair on extracted parasitics, then
# incremental global and detailed routing of the nets that changed
source flow/load.tcl
read_db $out/5_route.odb
set ::clock_tree_built 1
read_constraints
free_test_controls
free_hold_buffers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Extracted parasitics at both corners; nets that repair adds or changes
# are estimated from placement
estimate_parasitics -placement
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $out/5_eco_before.spef
}
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Each net's pins with their cells' places and masters, to find the nets
# that repair touched
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] \
      [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set before [$net getName] [net_pins $net]
}

# Repair, setup first and then hold, so that setup repair removes no hold
# buffer; cells that repair did not touch stay where they are
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
# Setup repair on the extracted top crashed in incremental global routing
# (signal 11), so the routes are made again after the edits instead.
# Without global routes, rebuffering stops (RSZ-0074) and cloning crashed
# (signal 11): setup is repaired by sizing, threshold and pin swaps only.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $eco_setup_iterations \
  -skip_buffering -skip_gate_cloning -verbose
set eco_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 0}]
repair_timing -hold -hold_margin $eco_margin -verbose
if {[info exists port_escape]} {
  source flow/port_buffers.tcl
  spread_port_buffers $block $port_escape
}
detailed_placement

# Nets whose pins changed lose their wires and are routed again
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: $changed nets changed"
pin_access
global_route -congestion_report_file $out/5_eco_congestion.rpt

if {$changed} {
  detailed_route -output_drc $out/5_eco_drc.rpt -verbose 1
  check_antennas -report_file $out/5_eco_antennas.rpt
}
check_placement -verbose
global_connect
write_db $out/5_eco.odb

# Slack on the new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_eco.spef
foreach corner $corners {
  read_spef -corner $corner $out/5_eco.spef
}
puts [format "eco: setup %.1f to %.1f ps, hold %.1f to %.1f ps" $setup_before [sta::worst_slack -max] \
  $hold_before [sta::worst_slack -min]]
source flow/report.tcl
report_stage 5_eco ""
