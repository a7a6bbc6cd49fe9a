# Buffers at hardened blocks' output pins, by the slew that the global
# routes give. The repair commands leave a net alone where a block's pin
# drives it, and the partition drives each output through a BUFx2, so a
# load far along such a net can exceed the slew limit after routing
# without any repair seeing it.

# A buffer at the block's pin for each net whose worst load slew on the
# current parasitics exceeds limit (ps, the slowest corner loaded). Called
# inside an incremental global route, which routes the new nets.
proc buffer_block_outputs {block limit buffer_cell} {
  set count 0
  set worst_left 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        continue
      }
      set loads {}
      set worst 0.0
      foreach load [$net getITerms] {
        if {$load ne $iterm && [$load isInputSignal]} {
          set pin [sta::find_pin [$load getName /]]
          lappend loads $pin
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
      if {$worst <= $limit || ![llength $loads]} {
        set worst_left [expr {max($worst_left, $worst)}]
        continue
      }
      set box [$iterm getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      puts [format "block_buffers: %s %.1f ps at a load, %d loads, buffered" [$iterm getName /] $worst [llength $loads]]
      insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [list $x $y] \
        -buffer_name block_slew_$count -net_name block_slew_net_$count
      incr count
    }
  }
  puts [format "block_buffers: %d block outputs buffered over %.0f ps; worst slew left %.1f ps" $count $limit $worst_left]
}
