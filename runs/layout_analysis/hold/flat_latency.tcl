# Register clock arrival of the flat design by level and top unit, at one corner in one mode

set hold_dir [file dirname [file normalize [info script]]]
source [file join $hold_dir .. common parasitics.tcl]
source flow/platform.tcl
source checks/cell_views.tcl
set corner $::env(FLAT_CORNER)
sta::set_thread_count $::env(HOLD_THREADS)
read_cell_views $corner $::env(HOLD_LIBERTY)
read_flat_design $::env(FLAT_BUILD) [string toupper $corner]
set ::SIGNOFF_MODE $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc constraints/manuka_rast.sdc

# Registers by level: the top's own, also by unit, and each partition's.
# A register's arrival is the middle of its early and late rising
# arrivals, as the constraints' mean-arrival reference takes it.
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    continue
  }
  set name [get_full_name $pin]
  set arrival [expr {($early + $late) / 2.0}]
  if {[regexp {^(u_tile\d)/} $name -> tile]} {
    dict lappend arrivals $tile $arrival
    continue
  }
  dict lappend arrivals top $arrival
  set unit [expr {[regexp {^(u_[a-z_]+)\.} $name -> module] ? $module : "other"}]
  dict lappend arrivals top:$unit $arrival
}
dict for {level values} $arrivals {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "flat_latency: %s %s %s %d registers, mean %.1f ps, from %.1f to %.1f ps" $::SIGNOFF_MODE $corner \
    $level [llength $values] $mean [lindex $sorted 0] [lindex $sorted end]]
}
