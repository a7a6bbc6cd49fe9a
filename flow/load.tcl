# Session start for the OpenROAD stages: level settings and timing views by corner

set design $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source flow/platform.tcl
source flow/$design.tcl
set_thread_count $::env(FLOW_THREADS)

# Timing views. The cell libraries give output ports timing groups that
# OpenSTA warns about (STA-1212) and ignores.
source $platform_dir/liberty_suppressions.tcl

# The slow corner alone serves placement. A stage that
# repairs hold names both corners in FLOW_CORNERS.
set corners $::env(FLOW_CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_args {}
  if {[llength $corners] > 1} {
    set corner_args [list -corner $corner]
  }
  foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty {*}$corner_args $lib
  }
  foreach partition $hardened_blocks {
    read_liberty {*}$corner_args [file dirname $out]/$partition/views/${partition}_$corner.lib
  }
}

# Constraints of the mode under SIGNOFF_MODE (func unless set), wire
# parasitics and the cells that repair may use; every stage after
# synthesis calls it on its checkpoint
proc read_constraints {} {
  global design platform_dir dont_use_repair
  if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) func
  }
  read_sdc $::env(FLOW_SDC)
  source $platform_dir/setRC.tcl
  foreach pattern $dont_use_repair {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# The repair stages time every mode at once: the test controls that the
# mode's case analysis holds are left free, so that shift paths (scan
# inputs) and BIST paths get setup and hold repair beside the functional
# ones. Sign-off times each mode on its own.
proc free_test_controls {} {
  foreach port {test_mode scan_en mbist_en} {
    if {[llength [get_ports -quiet $port]]} {
      unset_case_analysis [get_ports $port]
    }
  }
}

# Clock wires are estimated on M5, where the tree is routed, in place of
# the platform's average clock resistance
proc set_clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}

# The kit's hold buffers (HB*xp67) fall under the drive patterns kept
# from repair; hold repair may use them
proc free_hold_buffers {} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
}
