# The top's unit clock gates and root buffers in one stage's database
read_db $::env(FLOW_OUT)/$::env(GATE_STAGE).odb
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match *clock_gate.u_icg $name] || [string match clkbuf_gate_* $name] || [string match clkbuf_root_* $name]} {
    lassign [$inst getLocation] x y
    puts [format "gate_location: %-8s %-45s (%.2f, %.2f) %s" $::env(GATE_STAGE) $name \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getPlacementStatus]]
  }
}
