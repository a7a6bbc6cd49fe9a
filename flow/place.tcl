# Repair and detailed placement
source flow/load.tcl
read_db $out/3_gpl.odb
read_constraints
free_test_controls
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# A buffer at every port that switches
buffer_ports -inputs -outputs

# A buffer at each hardened block's output whose net reaches farther than
# the level's block_output_reach (um), placed at the block's pin. Run J's
# sign-off read 327 ps of slew at a load 105 um from a partition output,
# whose driver sits inside the block, and no later repair buffered it.
if {[info exists block_output_reach]} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $block_output_reach]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
      set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
      set loads {}
      set far 0
      foreach load [$net getITerms] {
        if {$load ne $iterm && [$load isInputSignal]} {
          lappend loads [sta::find_pin [$load getName /]]
          set box [$load getBBox]
          set far [expr {max($far, abs(([$box xMin] + [$box xMax]) / 2 - $x0) + abs(([$box yMin] + [$box yMax]) / 2 - $y0))}]
        }
      }
      if {$far > $reach && [llength $loads] && ![llength [$net getBTerms]]} {
        insert_buffer -buffer_cell $block_output_buffer -load_pins $loads \
          -location [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]] \
          -buffer_name block_output_$count -net_name block_output_net_$count
        incr count
      }
    }
  }
  puts "place: $count block outputs buffered at their pins"
}

# Slew, capacitance and fanout, then setup. Where a level limits fanout,
# setup repair keeps the buffers: in run L, buffer removal after the tree
# and at global route took out two fanout buffers of 64 loads each and
# hung 133 loads on one BUFx24, 331 ps of slew at SS after routing.
set setup_repair_options {}
if {[info exists max_fanout]} {
  set_max_fanout $max_fanout [current_design]
  lappend setup_repair_options -skip_buffer_removal
}
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose {*}$setup_repair_options
detailed_placement

# Legalization can move a repair buffer that stood over a macro far from
# its net, so a second round repairs what that broke
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose {*}$setup_repair_options
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Reports at the slow corner, functional mode
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout} > $out/3_place_paths.txt
report_worst_slack -max
report_tns
report_design_area

# Threshold mix of the standard cells, taps aside, of which SLVT may be
# 32% at most
set flavours {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master && [regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
puts [format "place: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $flavours L] / $cells}] [expr {100.0 * [dict get $flavours R] / $cells}] \
  [expr {100.0 * [dict get $flavours SL] / $cells}]]
write_db $out/3_place.odb
write_def $out/3_place.def
