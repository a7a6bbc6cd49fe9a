# Worst setup endpoints of one routed database at SS, timed as the ECO stage or as sign-off times it

source [file join [file dirname [file normalize [info script]]] .. common parasitics.tcl]
source flow/load.tcl
set timing $::env(SETUP_TIMING)
set report_dir $::env(SETUP_REPORT)
set path_count [expr {[info exists ::env(SETUP_COUNT)] ? $::env(SETUP_COUNT) : 20}]
file mkdir $report_dir

read_db $::env(SETUP_DB)
set ::clock_tree_built 1

# The flow's ECO stage reads the constraints ahead of the extraction and
# frees the test controls, so that shift and BIST paths are timed beside
# the functional ones. Sign-off reads the parasitics first, so that port
# budgets taken at the mean clock arrival see the wired tree, and holds
# the test controls by the mode.
if {$timing eq "flow"} {
  read_constraints
  free_test_controls
  read_corner_parasitics $::env(SETUP_SPEF)
} elseif {$timing eq "signoff"} {
  read_corner_parasitics $::env(SETUP_SPEF)
  read_constraints
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
} else {
  error "worst_setup: SETUP_TIMING must be flow or signoff, not '$timing'"
}

# Time unit of this session: the clock period is 938 ps
set unit [expr {[get_property [get_clocks clk] period] / 938.0}]

proc write_reports {tag} {
  global report_dir path_count unit
  set worst [expr {[sta::worst_slack -max] / $unit}]
  puts [format "worst_setup: %s worst setup slack %.2f ps" $tag $worst]
  report_tns -digits 2

  report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pin fanout} -digits 4 > $report_dir/${tag}_paths.txt

  # Every endpoint within 60 ps of a miss, one path each
  set file [open $report_dir/${tag}_endpoints.tsv w]
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {60 * $unit}]]
  foreach path_end $ends {
    puts $file [join [list [get_full_name [$path_end pin]] \
      [get_full_name [get_property $path_end startpoint]] \
      [format %.3f [expr {[get_property $path_end slack] / $unit}]]] \t]
  }
  close $file
  puts [format "worst_setup: %s %d endpoints within 60 ps" $tag [llength $ends]]

  # Worst paths from chosen registers, and to the endpoints of another report
  if {[info exists ::env(SETUP_FROM)]} {
    file delete $report_dir/${tag}_from.txt
    foreach name $::env(SETUP_FROM) {
      report_checks -from [get_cells $name] -path_delay max -group_path_count 5 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {input_pin fanout} -digits 4 >> $report_dir/${tag}_from.txt
    }
  }
  if {[info exists ::env(SETUP_TO)]} {
    file delete $report_dir/${tag}_to.txt
    foreach name [split [string trim [read_file $::env(SETUP_TO)]] "\n"] {
      report_checks -to [get_pins $name] -path_delay max \
        -format full_clock_expanded -fields {input_pin fanout} -digits 4 >> $report_dir/${tag}_to.txt
    }
  }
}

proc read_file {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

write_reports $timing

# The ECO stage's timing again with the test controls held as in func
if {$timing eq "flow"} {
  foreach port {test_mode scan_en mbist_en} {
    set_case_analysis 0 [get_ports $port]
  }
  write_reports flow_func
}

# The same endpoints without the OCV derates, to split the skew into the
# tree's own and the derates' share on the uncommon branches
if {[info exists ::env(SETUP_NOMINAL)] && $::env(SETUP_NOMINAL) && [info exists ::env(SETUP_TO)]} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late 1.0 $kind
  }
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram*]
  set_timing_derate -late 1.0 -cell_delay [get_lib_cells */fakeram*]
  file delete $report_dir/nominal_to.txt
  foreach name [split [string trim [read_file $::env(SETUP_TO)]] "\n"] {
    report_checks -to [get_pins $name] -path_delay max \
      -format full_clock_expanded -fields {input_pin fanout} -digits 4 >> $report_dir/nominal_to.txt
  }
}

