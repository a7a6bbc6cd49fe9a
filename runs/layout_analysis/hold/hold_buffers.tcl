# Hold buffers and standard-cell area of each stage's database

# Databases as label=file pairs. Cell area leaves out fillers, decaps,
# taps, SRAMs and partitions.
set table [open $::env(HOLD_TABLE) w]
puts $table "label\tkind\tname\tmaster\tarea"
foreach pair $::env(HOLD_DATABASES) {
  lassign [split $pair =] label file
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set cell_area 0.0
  set cells 0
  set count 0
  set buffer_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / ($units * $units)}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    set name [$inst getName]
    if {[regexp {(^|/)hold[0-9]+$} $name] || [string match HB* $master_name]} {
      puts $table [format "%s\tbuffer\t%s\t%s\t%.5f" $label $name $master_name $area]
      set buffer_area [expr {$buffer_area + $area}]
      incr count
    }
  }
  puts $table [format "%s\tcells\t%d\t-\t%.3f" $label $cells $cell_area]
  puts [format "hold_buffers: %s %s, %d hold buffers, %.2f um2 of %.1f um2 cell area (%d cells)" \
    $label $file $count $buffer_area $cell_area $cells]
  odb::dbDatabase_destroy $db
}
close $table
