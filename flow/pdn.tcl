# Power grid
source flow/load.tcl
read_db $out/2_floorplan.odb
set block [ord::get_db_block]

# Supplies of every cell and macro
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# An M5 strap that only grazes an SRAM's edge has no room for a via there
# (PDN-0110). The straps that cross the SRAM feed it, and check_power_grid
# below proves every shape connected.
suppress_message PDN 110

# Straps and vias by level
source flow/pdn_$design.tcl
pdngen

# Every supply reaches its grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# A level with bumps writes their feed points on its grid
if {[info exists bump_points_after_grid] && $bump_points_after_grid} {
  source flow/bump_points.tcl
  write_bump_points [ord::get_db_block] $out/bumps.txt
}

write_db $out/2_pdn.odb
