# Nets over the fanout limit and the feed-through's enable trees in one stage database of the top

source [file join [file dirname [file normalize [info script]]] .. common parasitics.tcl]
source flow/load.tcl
read_db $::env(FEED_DB)
set ::clock_tree_built $::env(FEED_CLOCKS)
read_constraints

# The stages from placement on time every mode at once
if {$::env(FEED_FREE)} {
  free_test_controls
}
set_routing_layers -signal $signal_layers -clock $clock_layers

set parasitics $::env(FEED_PARASITICS)
if {$parasitics eq "placement"} {
  if {$::clock_tree_built} {
    set_clock_wire_rc
  }
  estimate_parasitics -placement
} else {
  read_corner_parasitics $parasitics
}
puts "feed: database $::env(FEED_DB), parasitics $parasitics, clocks built $::clock_tree_built"
report_worst_slack -max
report_worst_slack -min
report_tns

source [file join [file dirname [info script]] feed_report.tcl]
