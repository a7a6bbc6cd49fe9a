# Top pins: streams and control north above the projection unit and the
# dispatcher, feed-through west and east, test south, the top's own scan
# chains north

set die [$block getDieArea]
set width [microns [$die dx]]

# North edge, west part, above the SRAM block and the first partition
set west_part [expr {$x0 + $sram_block + $partition_channel + $partition_width}]
set_io_pin_constraint -pin_names [port_names {rst_n ctl_rst_n gs_* px_* axil_*}] \
  -region [format "top:0-%.3f" $west_part]

# Clock pins side by side on the north edge, above the middle of the
# partitions' clock pins, where the trunk to the partitions starts. At the
# strip's west end (run A) the partition branch reached the pins 780 ps
# after the root.
set clock_pin_xs {}
foreach entry $partitions {
  set inst [lindex $entry 1]
  set pin [$inst findITerm clk]
  lappend clock_pin_xs [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2.0}]
}
set clock_x [microns [expr {[tcl::mathop::+ {*}$clock_pin_xs] / [llength $clock_pin_xs]}]]
set height [microns [$die dy]]
foreach port $clock_pins offset $clock_pin_offsets {
  set x [expr {round(($clock_x + $offset) / $clock_pin_pitch) * $clock_pin_pitch + $clock_pin_track}]
  place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x $height] \
    -pin_size $clock_pin_size -force_to_die_boundary
}

# Feed-through, across the strip only
# (the strip starts above the partitions, which stand on the south channel)
set strip_bottom [expr {$y0 + $south_channel + $partition_height + [lindex $macro_halo 1]}]
set height [microns [$die dy]]
set_io_pin_constraint -pin_names [port_names {ftw_*}] -region [format "left:%.3f-%.3f" $strip_bottom $height]
set_io_pin_constraint -pin_names [port_names {fte_*}] -region [format "right:%.3f-%.3f" $strip_bottom $height]

# South edge: each partition's chains under it, which go straight to its
# own scan ports, and the top's chains and test pins under the SRAMs
foreach entry $partitions index {0 1 2 3} {
  set box [[lindex $entry 1] getBBox]
  set names {}
  for {set i 0} {$i < $partition_chain_count} {incr i} {
    set bit [expr {$scan_chain_count + $index * $partition_chain_count + $i}]
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" [microns [$box xMin]] [microns [$box xMax]]]
}
# The top's own chains on the north edge, for now anywhere along it: the
# stitching puts each pin above its chain's end. The test controls under
# the SRAMs.
set top_scan_names {}
for {set i 0} {$i < $scan_chain_count} {incr i} {
  lappend top_scan_names "scan_in\[$i\]" "scan_out\[$i\]"
}
set_io_pin_constraint -pin_names [port_names {test_mode scan_en mbist_*}] \
  -region [format "bottom:0-%.3f" [expr {$x0 + $sram_block}]]
set_io_pin_constraint -pin_names $top_scan_names -region [format "top:%.3f-%.3f" $west_part $width]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
