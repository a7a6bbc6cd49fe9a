# Hold paths under a slack limit and the worst hold path through every hold buffer of one level

source [file join [file dirname [file normalize [info script]]] load_signoff.tcl]
set prefix $::env(HOLD_REPORT)
set limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : 10}]

# Worst slacks, as sign-off reports them
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3

# Every endpoint under the limit, its worst path with both clock paths
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit \
  -format full_clock_expanded -digits 3 > $prefix.paths.rpt
puts "hold_paths: endpoints under $limit ps written to $prefix.paths.rpt"

# Hold buffers: the kit's HB cells and the repair's hold<n> instances.
# Registers of the design may carry "hold" in their names, so the name
# must be the repair's pattern exactly.
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^hold[0-9]+$} $name] || [string match HB* $master]} {
    lappend buffers [list $name $master]
  }
}
puts "hold_paths: [llength $buffers] hold buffers"

# The worst hold path through each, one report per buffer, each headed by
# the buffer's name. Shift mode times the scan and the functional paths on
# the same trees, so by default only its session reads them (a few
# buffers a second).
set buffer_paths [expr {[info exists ::env(HOLD_BUFFER_PATHS)] ? $::env(HOLD_BUFFER_PATHS) : $::SIGNOFF_MODE eq "shift"}]
if {!$buffer_paths} {
  exit
}
set file $prefix.buffers.rpt
close [open $file w]
foreach entry $buffers {
  lassign $entry name master
  set output [get_pins -quiet $name/Y]
  set handle [open $file a]
  puts $handle "hold_buffer: $name $master"
  close $handle
  if {[llength $output]} {
    report_checks -path_delay min -through $output -format full_clock_expanded -digits 3 >> $file
  }
}
puts "hold_paths: buffer paths written to $prefix.buffers.rpt"
