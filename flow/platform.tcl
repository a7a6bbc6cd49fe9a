# ASAP7 views used by every stage, read in place from the installed platform

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavours: LVT first, so flops and tie cells come from it
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}

# Liberty by corner, standard cells ahead of the macros so that the
# session keeps the cells' units (ps, fF)
set corner_code {ss SS tt TT ff FF}
foreach corner {ss tt ff} {
  set code [dict get $corner_code $corner]
  set files {}
  foreach vt $vt_flavours {
    set name [dict get $vt_names $vt]
    lappend files $lib_dir/asap7sc7p5t_AO_${name}_${code}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${name}_${code}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${name}_${code}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${name}_${code}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${name}_${code}_nldm_220123.lib
  }
  set cell_libs($corner) $files
}

# The fakeram macros ship one typical view, used at every corner
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $lef_dir/$master.lef
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cells kept out of mapping and repair. The fractional drives congest M1
# and M2; DFFHQx4 and DFFLQx4 have no scan twin, so flops map to DFFHQN
# and become SDFH by swap. The lockup latch (DLLx1) is placed by the scan
# script alone. The hold buffers (HB*xp67) fall under *xp* and have to be
# freed for hold repair after the clock tree.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDFL* DHL* DLL* ICG* *DFFASRHQN* CKINV*}
set dont_use_repair {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDFL* DHL* DLL* *DFFASRHQN*}

# Placement and physical cells
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L
set scan_master_prefix SDFH
set flop_master_pattern {DFFHQNx*}
set lockup_master DLLx1_ASAP7_75t_L

# Filler cells, decaps first, in each threshold flavour, since a gap
# takes the implant of the cells beside it
set filler_cells {}
foreach vt $vt_flavours {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${master}_ASAP7_75t_$vt
  }
}
