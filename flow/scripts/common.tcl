# Views, constraints and wire values that every stage loads
set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set sdc_file $::env(FLOW_SDC)
set_thread_count $::env(FLOW_THREADS)

# Slow corner, all three threshold flavours
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

proc read_views {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_32x46.lef
}

proc load_stage {name} {
  global build sdc_file platform
  read_db $build/$name.odb
  read_sdc $sdc_file
  source $platform/setRC.tcl
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# Cells kept out of every repair, as in synthesis
set dont_use_cells {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# Signals use M2 to M7; M1 holds the cells' pins and M8 and M9 carry power alone.
set signal_layers M2-M7
set place_density 0.62
