# Registers, spare cells, hardened blocks and areas of one database, for spare_reach.py
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set out [open $::env(SPARE_OUT) w]

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc center {box} {
  return "[um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
}

set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $out "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"

# Cell area by kind: fillers and decaps, taps, macros and blocks, the rest
set areas [dict create filler 0 tap 0 macro 0 cell 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    dict set areas filler [expr {[dict get $areas filler] + $area}]
  } elseif {[regexp {^TAPCELL} $name]} {
    dict set areas tap [expr {[dict get $areas tap] + $area}]
  } elseif {[$master isBlock]} {
    dict set areas macro [expr {[dict get $areas macro] + $area}]
    puts $out "block [$inst getName] $name [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]] [um [[$inst getBBox] xMax]] [um [[$inst getBBox] yMax]] [$inst getOrient]"
  } else {
    dict set areas cell [expr {[dict get $areas cell] + $area}]
    if {[string match spare_* [$inst getName]]} {
      puts $out "spare [$inst getName] $name [center [$inst getBBox]] [format %.4f $area]"
    } elseif {[regexp {^(SDFH|DFFH|DFFASR)} $name]} {
      puts $out "register [$inst getName] $name [center [$inst getBBox]]"
    }
  }
}
dict for {kind area} $areas {
  puts $out [format "area %s %.3f" $kind $area]
}

# Area of the masters that a spare group holds, from the library
foreach name {INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L} {
  set master [[ord::get_db] findMaster $name]
  puts $out [format "master %s %.4f" $name [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]]
}
close $out
puts "spare_dump: $::env(SPARE_DB) written to $::env(SPARE_OUT)"
