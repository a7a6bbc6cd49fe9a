# Hold paths of the flat design at FF in one mode, built as flat timing builds one session

set hold_dir [file dirname [file normalize [info script]]]
source [file join $hold_dir .. common parasitics.tcl]
set prefix $::env(HOLD_REPORT)
set limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : 10}]

source flow/platform.tcl
source checks/cell_views.tcl
sta::set_thread_count $::env(HOLD_THREADS)
read_cell_views ff $::env(HOLD_LIBERTY)

# Parasitics ahead of the constraints, as flat timing reads them
set build $::env(FLAT_BUILD)
read_flat_design $build FF
set ::SIGNOFF_MODE $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc constraints/manuka_rast.sdc
puts "flat_hold: $::SIGNOFF_MODE FF, $build/checks/netlists/6_final/manuka_rast.v, $build/checks/netlists/6_final/tile_renderer.v"

report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit \
  -format full_clock_expanded -digits 3 > $prefix.paths.rpt
puts "flat_hold: endpoints under $limit ps written to $prefix.paths.rpt"

# Hold buffers of both levels, by the repair's names and the kit's HB cells
set buffers {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if {[regexp {(^|/)hold[0-9]+$} $name] || [string match HB* [get_property $cell ref_name]]} {
    lappend buffers [list $name [get_property $cell ref_name]]
  }
}
puts "flat_hold: [llength $buffers] hold buffers"
if {[info exists ::env(HOLD_BUFFER_PATHS)] && $::env(HOLD_BUFFER_PATHS)} {
  set file $prefix.buffers.rpt
  close [open $file w]
  foreach entry $buffers {
    lassign $entry name master
    set handle [open $file a]
    puts $handle "hold_buffer: $name $master"
    close $handle
    report_checks -path_delay min -through [get_pins $name/Y] -format full_clock_expanded -digits 3 >> $file
  }
  puts "flat_hold: buffer paths written to $file"
}
