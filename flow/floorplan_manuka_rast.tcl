# Top outline: partitions along the south edge, splat table at the west end

# Hardened partitions west to east by instance name, SRAMs by name
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $hardened_blocks [$master getName]] >= 0} {
    lappend partitions [list [$inst getName] $inst]
  } elseif {[$master isBlock]} {
    lappend srams [list [$inst getName] $inst]
  }
}
set partitions [lsort -dictionary -index 0 $partitions]
set srams [lsort -dictionary -index 0 $srams]
if {[llength $srams] != 4} {
  error "floorplan: [llength $srams] splat-table SRAMs, the columns take four"
}
set partition_master [[lindex $partitions 0 1] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set sram_master [[lindex $srams 0 1] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Width from the row of the SRAM block and the partitions, height from the
# partitions, the strip and the routing channel under the partitions; the
# larger sets the 2:1 outline
set m $core_margin
set sram_block [expr {2 * $sram_width + $sram_channel}]
set count [llength $partitions]
set row_width [expr {$sram_block + $count * ($partition_width + $partition_channel)}]
set width [expr {max($row_width + 2 * $m, ($partition_height + $strip_height + $south_channel + 2 * $m) / $aspect_ratio)}]
set width [expr {ceil($width / 0.54) * 0.54}]
set height [expr {$width * $aspect_ratio}]
initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
  -core_area [list $m $m [expr {$width - $m}] [expr {$height - $m}]]
source $platform_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]

# SRAMs in two columns of two from the south edge, pins facing the
# channel between the columns (the west column mirrored)
foreach entry $srams index {0 1 2 3} {
  set inst [lindex $entry 1]
  set column [expr {$index / 2}]
  set level [expr {$index % 2}]
  if {$column == 0} {
    set x $x0
    set orient MY
  } else {
    set x [expr {$x0 + $sram_width + $sram_channel}]
    set orient R0
  }
  set y [expr {ceil(($y0 + $level * ($sram_height + $macro_gap)) / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Partitions above the south routing channel, one channel apart. An
# origin on 0.432 um lies on the sites and on the M5 tracks of the
# partition's pins.
set x [expr {$x0 + $sram_block + $partition_channel}]
foreach entry $partitions {
  set inst [lindex $entry 1]
  set px [expr {ceil($x / 0.432) * 0.432}]
  set py [expr {ceil(($y0 + $south_channel) / 0.27) * 0.27}]
  place_macro -macro_name [$inst getName] -location [list $px $py] -orientation R0
  set x [expr {$px + $partition_width + $partition_channel}]
}

# Rows cut around the macros by their halo, which leaves the channels
# between partitions without rows, then taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]
