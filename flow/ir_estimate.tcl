# Static IR estimate of the top's grid, from its bumps to the macros' pins
source flow/load.tcl
if {[info exists ::env(FLOW_IR_DB)]} {
  set database $::env(FLOW_IR_DB)
} else {
  set database $out/2_pdn.odb
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sheet and cut resistance for the solver, from the platform's per-length
# figures (kohm/um at the layer's minimum width) and per-cut figures (kohm).
# The platform gives M8 and M9 none; they take the extraction rules'
# values, as in the grid script.
set tech [ord::get_db_tech]
set resistance {M8 8.4e-3 M9 8.9e-3}
set file [open $platform_dir/setRC.tcl]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $line -> kind layer value]} {
    dict set resistance $layer $value
  }
}
close $file
dict for {name value} $resistance {
  set layer [$tech findLayer $name]
  if {[$layer getType] eq "CUT"} {
    $layer setResistance [expr {$value * 1e3}]
  } else {
    $layer setResistance [expr {$value * 1e3 * [$layer getWidth] / double($dbu)}]
  }
  puts [format "ir_estimate: %s %.3f ohm" $name [$layer getResistance]]
}

# Load: sign-off's workload power at the typical corner on the partitions
# and SRAMs. Every other instance is held at zero, since the solver would
# otherwise take the timing views' power for it, unplaced cells included.
# The top's own logic is left out.
set_pdnsim_net_voltage -net VDD -voltage $ir_supply
set_pdnsim_net_voltage -net VSS -voltage 0
set scene [sta::cmd_scene]
set loaded 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set power 0.0
  if {[lsearch -exact $hardened_blocks $master] >= 0} {
    set power $ir_partition_power
  } elseif {[lsearch -exact $macro_masters $master] >= 0} {
    set power $ir_sram_power
  }
  psm::set_inst_power $inst $scene $power
  if {$power > 0} {
    dict set macros [$inst getName] 1
  }
  set loaded [expr {$loaded + $power}]
}
puts [format "ir_estimate: %.2f mW on the partitions and SRAMs" [expr {$loaded * 1e3}]]

# Feed points on the M9 straps, as written for sign-off
source flow/bump_points.tcl
write_bump_points $block $out/ir_estimate.bumps.txt
set points {}
set file [open $out/ir_estimate.bumps.txt]
while {[gets $file line] >= 0} {
  lassign $line net layer x y
  dict lappend points $net [list $x $y]
}
close $file

# The solver feeds a net over every pin it has, and the grid makes all of
# M9 a pin. So the pins become plain wires, and each feed point a 4 um
# square pin on the strap.
set m9 [$tech findLayer M9]
set half [expr {int(2.0 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set port ""
  foreach bterm [$net getBTerms] {
    set port $bterm
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_bump]
  }
  set pin [odb::dbBPin_create $port]
  foreach point [dict get $points $net_name] {
    set x [expr {int(round([lindex $point 0] * $dbu))}]
    set y [expr {int(round([lindex $point 1] * $dbu))}]
    odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
}

# Worst drop of each net at the partitions' and SRAMs' supply pins
set worst 0.0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $out/ir_estimate.$net_name.csv
  set file [open $out/ir_estimate.$net_name.csv]
  gets $file
  set drop 0.0
  set where ""
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    if {![dict exists $macros [string map {\\ {}} $name]]} {
      continue
    }
    set here [expr {$net_name eq "VDD" ? $ir_supply - $volts : $volts}]
    if {$here > $drop} {
      set drop $here
      set where "$name ($x, $y)"
    }
  }
  close $file
  if {$where eq ""} {
    error "ir_estimate: no supply pin of $net_name in the voltage map"
  }
  set percent [expr {100.0 * $drop / $ir_supply}]
  puts [format "ir_estimate: %s %.3f %% (%.1f mV) at %s" $net_name $percent [expr {$drop * 1e3}] $where]
  set worst [expr {max($worst, $percent)}]
}

if {$worst > $ir_estimate_limit} {
  puts [format "ir_estimate: FAIL, %.3f %% is above the bound of %.2f %%" $worst $ir_estimate_limit]
  exit 1
}
puts [format "ir_estimate: pass, %.3f %% within %.2f %%" $worst $ir_estimate_limit]
