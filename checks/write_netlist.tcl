# Netlist of a database, with estimated parasitics while it has no routing
source flow/platform.tcl
set_thread_count 4

read_db $::env(CHECKS_DB)
write_verilog $::env(CHECKS_NETLIST)

if {![info exists ::env(CHECKS_SPEF)]} {
  exit
}

# Placement parasitics at the slow corner, for checks run ahead of extraction
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $cell_libs(ss) $macro_libs] {
  read_liberty $lib
}
foreach lib [split [expr {[info exists ::env(CHECKS_BLOCK_LIBS)] ? $::env(CHECKS_BLOCK_LIBS) : ""}] :] {
  if {$lib ne ""} {
    read_liberty $lib
  }
}

# The constraints tell clock nets from signal nets, whose wires differ.
# Clock wires are estimated on M5, where the trees are routed, as the flow
# does.
set ::SIGNOFF_MODE func
read_sdc constraints/[[ord::get_db_block] getName].sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(CHECKS_SPEF)
