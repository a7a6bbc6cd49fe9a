# Global placement of the top as flow/global_place.tcl runs it, optionally with the fanout limit, then the enable trees

# A scratch session: nothing is written, and the scan chains are not
# stitched.
source flow/load.tcl
read_db $out/2_pdn.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]

if {$::env(FEED_GPL_LIMIT)} {
  set_max_fanout $max_fanout [current_design]
}
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
puts "feed: global placement, fanout limit $::env(FEED_GPL_LIMIT)"
report_worst_slack -max
report_tns
source [file join [file dirname [info script]] feed_report.tcl]
