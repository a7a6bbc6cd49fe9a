# Global placement, then scan chains by location
source flow/load.tcl
source flow/scan.tcl
read_db $out/2_pdn.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# One tie cell beside each load
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Cells that the floorplan fixed by hand are placed like the others from
# here, so that legalization can move their neighbours or them when repair
# resizes them (the top's feed-through registers, sized up from x1 to x4,
# overlapped 315 times while fixed)
set unfixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isCore] && [[$inst getMaster] getName] ne $tap_master} {
    $inst setPlacementStatus PLACED
    incr unfixed
  }
}
puts "global_place: $unfixed cells fixed by hand now placed"

stitch_scan_chains $scan_chain_count $scan_chain_limit $out/3_scan_chains.txt

# Supplies of the tie cells and of the buffers that placement added
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out/3_gpl.odb
