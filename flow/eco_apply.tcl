# Threshold swaps that flow/eco.tcl found, made on the routed database;
# flow/eco_slew.tcl reads the result
source flow/load.tcl
read_db $out/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

set file [open $out/5_eco_swaps.txt]
set count 0
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: no instance $name or master $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $file
puts "eco_apply: $count swaps"
write_db $out/5_eco_apply.odb
