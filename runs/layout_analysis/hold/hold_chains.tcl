# Hold buffers of a database and how many take their input from another cell
read_db $::env(HOLD_DB)
set total 0
set heads 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr total
  set head 1
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^hold[0-9]+$} [[$iterm getInst] getName]]} {
      set head 0
    }
  }
  incr heads $head
}
puts "hold_chains: $total hold buffers, $heads driven by a cell other than a hold buffer"
