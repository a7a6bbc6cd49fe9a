# Routed length and layers of every net on the worst setup path to each chosen endpoint

source flow/load.tcl
read_db $::env(SETUP_DB)
set ::clock_tree_built 1
read_constraints
free_test_controls
read_spef $::env(SETUP_SPEF)

set file [open $::env(SETUP_TO)]
set endpoints [split [string trim [read $file]] "\n"]
close $file

foreach endpoint $endpoints {
  set path_end [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max] 0]
  puts [format "path_nets: endpoint %s slack %.1f ps" $endpoint [get_property $path_end slack]]
  set nets {}
  set start [get_full_name [get_property $path_end startpoint]]
  set data_path 0
  foreach pin [lreverse [[$path_end path] pins]] {
    # Data path only, from the startpoint on (the timer lists the pins
    # from the endpoint back)
    if {!$data_path && [get_full_name $pin] ne $start} {
      continue
    }
    set data_path 1
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[llength $net] && [lsearch -exact $nets [get_full_name $net]] < 0} {
      lappend nets [get_full_name $net]
      set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
      puts [format "path_nets: net %s driver %s at (%.1f, %.1f) fanout %d" [get_full_name $net] [get_full_name $pin] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [llength [get_pins -of_objects $net -filter "direction == input"]]]
    }
  }
  report_wire_length -net $nets -detailed_route -verbose
}
set block [ord::get_db_block]
puts [format "path_nets: die %.1f x %.1f um" [ord::dbu_to_microns [[$block getDieArea] dx]] \
  [ord::dbu_to_microns [[$block getDieArea] dy]]]
