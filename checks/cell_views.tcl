# Cell and SRAM views of one corner for the checks' own timing sessions

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# because the condition on its falling arc then disables the unconditioned
# rising arc, and the registers behind every gate go untimed in the shift
# and mbist modes. We read the flop libraries from a copy in the build
# folder that drops that one condition.
proc read_cell_views {corner folder} {
  global cell_libs macro_libs
  # Timing groups on output ports, which the kit's libraries hold and
  # OpenSTA ignores
  suppress_msg 1212
  foreach lib [concat $cell_libs($corner) $macro_libs] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib [open_gate_view $lib $folder]
    }
    read_liberty $lib
  }
}

proc open_gate_view {lib folder} {
  set copy [file join $folder [file tail $lib]]
  if {[file exists $copy] && [file mtime $copy] >= [file mtime $lib]} {
    return $copy
  }
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {![regsub -all $pattern $text {\1} text]} {
    error "cell_views: no clock gate's falling arc to open in $lib"
  }

  # Sessions may run side by side, so each writes its own file and renames it
  file mkdir $folder
  set partial $copy.[pid]
  set handle [open $partial w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $partial $copy
  return $copy
}
