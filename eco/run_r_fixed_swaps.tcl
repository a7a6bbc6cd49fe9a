# Release 1.2, run R: two fixed threshold swaps that the top's ECO stage
# made after its rounds, sourced inside flow/eco.tcl at 15d0302, where
# make signoff runs them. No make target or CI group reads this file.

# Fixed swaps, read off sign-off's timing of run R's top after the rounds.
# fte_ready's paths into the east skid registers were 2.4 ps short of hold
# at FF in shift mode, which this session's single-mode timing does not
# see. Sign-off's netlist and parasitics with this pair gave +4.0 ps there,
# +5.9 ps in func and 27 ps of setup through the cells at SS. Each goes to
# another flavour of the cell that it names, and a missing cell stops the
# stage.
set eco_fixed_swaps {
  hold21205 BUFx2_ASAP7_75t_R
  _54564_ OR3x4_ASAP7_75t_L
}
foreach {name target} $eco_fixed_swaps {
  set cell [$block findInst $name]
  set master [$db findMaster $target]
  if {$cell eq "NULL" || $master eq "NULL" ||
      [regsub {_ASAP7_75t_\w+$} [[$cell getMaster] getName] ""] ne [regsub {_ASAP7_75t_\w+$} $target ""]} {
    error "eco: no cell $name of the kind of $target"
  }
  if {[$cell getMaster] ne $master} {
    puts "eco: $name [[$cell getMaster] getName] to $target, fixed"
    puts $swap_file [list [$cell getName] $target]
    $cell swapMaster $master
    incr swapped
  }
}

