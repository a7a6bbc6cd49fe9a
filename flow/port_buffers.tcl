# Input paths' buffers between the pins' escapes and the first register
source flow/scan.tcl

# Repair puts an input's hold and port buffers next to its pin. At the
# feed-through's 512 pins a side (run C) they filled the rows that the
# pins' wires escape through, and global routing overflowed there. Each
# chain of single-load buffers behind an input now stands evenly on the
# line from a point port_escape um inside the edge to its loads.
proc spread_port_buffers {block escape} {
  set die [$block getDieArea]
  set inset [ord::microns_to_dbu $escape]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set chain {}
    set net [$bterm getNet]
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || ([llength $chain] && [llength [$net getBTerms]])} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {![is_buffer_master [$inst getMaster]] || [$inst getPlacementStatus] eq "FIRM"} {
        break
      }
      lappend chain $inst
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net eq "NULL"} {
        break
      }
    }
    if {![llength $chain] || $net eq "NULL"} {
      continue
    }

    # From the escape point to the centre of the last net's loads
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    set x0 [expr {max([$die xMin] + $inset, min([$die xMax] - $inset, $x0))}]
    set y0 [expr {max([$die yMin] + $inset, min([$die yMax] - $inset, $y0))}]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set load [[$iterm getInst] getBBox]
        lappend xs [expr {([$load xMin] + [$load xMax]) / 2}]
        lappend ys [expr {([$load yMin] + [$load yMax]) / 2}]
      }
    }
    if {![llength $xs]} {
      continue
    }
    set x1 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y1 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set count [llength $chain]
    set index 0
    foreach inst $chain {
      set share [expr {double($index) / $count}]
      $inst setLocation [expr {int($x0 + $share * ($x1 - $x0))}] [expr {int($y0 + $share * ($y1 - $y0))}]
      $inst setPlacementStatus PLACED
      incr index
      incr moved
    }
  }
  puts "port_buffers: $moved buffers on input paths spread from $escape um inside the edge"
}
