# Sign-off extraction read into a level or into the flat design of the top and its partitions

# A SPEF is read with its own hierarchy divider
proc read_parasitics {file args} {
  set divider [lindex [regexp -inline -line {^\*DIVIDER\s+(\S)} [exec head -n 40 $file]] 1]
  if {$divider ne ""} {
    sta::set_path_divider $divider
  }
  read_spef {*}$args $file
  sta::set_path_divider /
}

# Final netlists and sign-off extraction of one corner (SS, TT or FF) of a
# run's build folder, or of its eco folder for release 1.1. The cell views
# must be read first.
proc read_flat_design {build corner} {
  read_verilog $build/checks/netlists/6_final/tile_renderer.v
  read_verilog $build/checks/netlists/6_final/manuka_rast.v
  link_design manuka_rast

  read_parasitics $build/signoff/manuka_rast/parasitics/$corner.spef
  foreach instance {u_tile0 u_tile1 u_tile2 u_tile3} {
    read_parasitics $build/signoff/tile_renderer/parasitics/$corner.spef -path $instance
  }
}

# One SPEF for every corner of a flow session
proc read_corner_parasitics {file} {
  global corners
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner $file
    } else {
      read_spef $file
    }
  }
}
