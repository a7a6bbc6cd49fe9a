# Floorplan: scan flops, outline, macros, taps and pins
source flow/load.tcl
source flow/scan.tcl

# Physical views, with the partition's abstract at the top; later stages
# find them in the database
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach partition $hardened_blocks {
  read_lef [file dirname $out]/$partition/views/$partition.lef
}

read_verilog $out/1_synth.v
link_design $design
read_constraints

# Scan flops go in before sizing, so that the outline holds them
swap_scan_flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# A coordinate rounded down to a grid
proc snap {value grid} {
  return [expr {round(floor($value / $grid + 1e-6)) * $grid}]
}

# Port names that match a list of patterns
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Outline, macros, rows and taps by level
source flow/floorplan_$design.tcl

# Pins by level, placed on the final rows and tracks
source flow/pins_$design.tcl

# Cells that a level places by hand, next to their pins
if {[file exists flow/preplace_$design.tcl]} {
  source flow/preplace_$design.tcl
}

# Report
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
report_design_area

write_db $out/2_floorplan.odb
