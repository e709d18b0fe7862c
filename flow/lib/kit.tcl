set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_lef_dir $kit_dir/lef

# threshold flavours, in order of preference
set kit_vt_order {LVT RVT SLVT}
set kit_vt_suffix [dict create LVT L RVT R SLVT SL]

# corners: SS 0.63 V 100 C for setup, FF 0.77 V 0 C for hold
set kit_corners {ss ff}
set kit_corner_tag [dict create ss SS ff FF tt TT]

proc kit_libraries {corner vts} {
  global kit_lib_dir kit_corner_tag
  set tag [dict get $kit_corner_tag $corner]
  set files {}
  foreach vt $vts {
    lappend files $kit_lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $kit_lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

proc kit_cell_lefs {vts} {
  global kit_lef_dir kit_vt_suffix
  set files {}
  foreach vt $vts {
    lappend files $kit_lef_dir/asap7sc7p5t_28_[dict get $kit_vt_suffix $vt]_1x_220121a.lef
  }
  return $files
}

set kit_tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef
set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_L
set kit_tie_high {TIEHIx1_ASAP7_75t_L H}
set kit_tie_low {TIELOx1_ASAP7_75t_L L}
set kit_buffer {BUFx2_ASAP7_75t_L A Y}

# cells kept out of synthesis and repair: the smallest drives, which crowd the pins,
# the scan flops and clock gates, which only the flow places, DFFHQx4, which has no
# scan twin, and the flops with an asynchronous set or reset, which no scan flop has
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# scan twins of the plain flops; SDFH has only QN, like DFFHQN
set kit_scan_twin [dict create \
  DFFHQNx1 SDFHx1 \
  DFFHQNx2 SDFHx2 \
  DFFHQNx3 SDFHx3]

# cells kept out of placement repair: as above, with the scan flops free to be resized; SLVT
# stays out until timing needs it, since at most a quarter of the instances may use it
set kit_dont_use_repair {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL* DHL* DLL* *_ASAP7_75t_SL}
