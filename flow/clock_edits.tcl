# Registers clocked late on purpose: one delay buffer ahead of their leaf

# Registers whose names match a level's patterns get a buffer of the given
# cell between their leaf net and their clock pins, one buffer for each
# leaf's share of them
proc delay_register_clocks {block patterns buffer_cell prefix} {
  set late_pins [dict create]
  foreach pattern $patterns {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        set clock_pin [$inst findITerm CLK]
        set name "[$inst getName]/CLK"
        dict lappend late_pins [[$clock_pin getNet] getName] [sta::find_pin $name]
      }
    }
  }
  set index 0
  dict for {net_name pins} $late_pins {
    set driver ""
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set box [$driver getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name ${prefix}_$index \
      -net_name ${prefix}_net_$index -location $location
    puts "clock_edits: [llength $pins] registers on $net_name one $buffer_cell later"
    incr index
  }
  if {!$index} {
    error "clock_edits: no register matches [join $patterns {, }]"
  }
}
