# Worst setup path of one routed database, in the final stage's order or sign-off's

source [file join [file dirname [file normalize [info script]]] .. common parasitics.tcl]
source flow/load.tcl
read_db $::env(FEED_DB)
set ::clock_tree_built 1

# The final stage reads the constraints first and frees the test
# controls. Sign-off reads the parasitics ahead of the constraints and
# keeps the mode's case analysis.
if {$::env(FEED_ORDER) eq "signoff"} {
  read_corner_parasitics $::env(FEED_PARASITICS)
  read_constraints
} else {
  read_constraints
  free_test_controls
  read_corner_parasitics $::env(FEED_PARASITICS)
}
report_worst_slack -max
report_checks -path_delay max -format full_clock_expanded -digits 2
