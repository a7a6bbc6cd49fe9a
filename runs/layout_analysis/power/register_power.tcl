# Clock flag and register clock-pin split, shared by the flat and the level sessions

proc register_names {} {
  set names [dict create]
  foreach inst [all_registers -cells] {
    dict set names [get_full_name $inst] 1
  }
  return $names
}

# A cell of the clock network has a clock on an output
proc drives_clock {inst} {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      return 1
    }
  }
  return 0
}

# Every pin of each register but CLK is held at its annotated duty with no
# transitions, so that what stays of the register's internal power is the
# CLK pin's own table. Every duty is read ahead of the first change,
# because a read after a change propagates the activities of the whole
# design again.
proc hold_register_pins {registers} {
  set held {}
  foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] ne "CLK" && [get_property $pin direction] in {input output}} {
        lappend held $pin [lindex [get_property $pin activity] 1]
      }
    }
  }
  foreach {pin duty} $held {
    set_power_activity -pins $pin -density 0 -duty $duty
  }
}
