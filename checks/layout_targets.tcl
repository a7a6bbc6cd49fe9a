# Routing layers of a routed database, and a copy of it without fill for
# the flow's floorplan check. Run by targets.py, which passes LAYOUT_*.
source flow/platform.tcl
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set limit_level [[$tech findLayer $::env(LAYOUT_TOP_LAYER)] getRoutingLevel]

# Highest routing level that a net's wire reaches, vias included
proc wire_top {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set top 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      set layer [$decoder getLayer]
    }
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
      set top [$layer getRoutingLevel]
    }
  }
  return $top
}

# Signal and clock nets by the highest layer of their wires
set routed {signal 0 clock 0}
set unrouted {signal 0 clock 0}
set highest {signal 0 clock 0}
set above {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict incr unrouted $kind
    }
    continue
  }
  dict incr routed $kind
  set top [wire_top $wire]
  if {$top > [dict get $highest $kind]} {
    dict set highest $kind $top
  }
  if {$top > $limit_level} {
    lappend above "[$net getName] ($kind)"
  }
}

proc layer_name {level} {
  global tech
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $level} {
      return [$layer getName]
    }
  }
  return none
}

foreach kind {signal clock} {
  puts [format "layout_targets: %s nets %d routed, %d with pins and no wire, highest layer %s" $kind \
    [dict get $routed $kind] [dict get $unrouted $kind] [layer_name [dict get $highest $kind]]]
}
puts "layout_targets: nets above $::env(LAYOUT_TOP_LAYER) [llength $above]"
foreach net [lrange $above 0 19] {
  puts "layout_targets: above $::env(LAYOUT_TOP_LAYER) $net"
}

# Fill and decaps are no cells for the utilization target
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "layout_targets: $removed fill and decap cells left out of the copy"
write_db $::env(LAYOUT_UNFILLED)
puts "layout_targets: done"
