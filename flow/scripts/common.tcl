# Views, constraints and wire values that every stage loads
set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set sdc_file $::env(FLOW_SDC)
set_thread_count $::env(FLOW_THREADS)

# Libraries of all three threshold flavours
# Stages up to placement time the slow corner alone. From the clock tree on, a stage sets
# corners to {slow fast} before it sources this file, and times every mode at both.
if {![info exists corners]} {
  set corners slow
}
set library_versions {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set corner_tags {slow SS fast FF}
foreach corner $corners {
  set libraries($corner) {}
  foreach vt {LVT RVT SLVT} {
    dict for {group version} $library_versions {
      set file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_[dict get $corner_tags $corner]_nldm_${version}.lib*]
      read_liberty $file
      lappend libraries($corner) $file
    }
  }
}
# The register file has a typical view alone, which serves both corners.
set macro_library $platform/lib/NLDM/fakeregfile_32x46.lib
read_liberty $macro_library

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

# Port band
# The port registers, their hold gates and port buffers fill a band 17 um deep along the south
# edge, which must stay at 65% or less once hold and slew repair have added their buffers, about
# five points. Global placement takes the band at 90% of its target density, so that other logic
# settles north of it; the blockage goes once the cells stand.
set port_band_depth 17.0

# Westmost macro corner
# The merge logic that feeds the westmost register file packs against its open pin edge and its
# lower corner, where the macro takes the horizontal tracks, and global routing overflows there.
# Global placement takes that corner at 75% of its target density.
set macro_corner_reach 15.0

proc global_placement_with_port_band {args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set depth [expr {round($::port_band_depth * $dbu)}]
  set band [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $depth}]]
  $band setMaxDensity 90
  set west ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ($west eq "" || [[$inst getBBox] xMin] < [[$west getBBox] xMin])} {
      set west $inst
    }
  }
  set macro [$west getBBox]
  set reach [expr {round($::macro_corner_reach * $dbu)}]
  set corner [odb::dbBlockage_create $block [expr {[$macro xMin] - $reach}] [expr {[$macro yMin] - $reach}] [$macro xMax] [$core yMax]]
  $corner setMaxDensity 75
  global_placement {*}$args
  odb::dbBlockage_destroy $band
  odb::dbBlockage_destroy $corner
}

# Modes and scenes after placement
set modes {func shift capture bist serial}

# Constraints of every mode, from the constraint file or as a stage wrote them
proc read_modes {{stage ""}} {
  global modes sdc_file build
  foreach mode $modes {
    if {$stage eq ""} {
      set ::env(SIGNOFF_MODE) $mode
      read_sdc -mode $mode $sdc_file
    } else {
      read_sdc -mode $mode $build/${stage}_$mode.sdc
    }
  }
  unset -nocomplain ::env(SIGNOFF_MODE)

  # With scan_en held at 1 the timer passes no clock through a clock gate, so the registers
  # behind the gates would get no hold repair in the shift mode. The flow leaves scan_en free
  # there and times both the shift and the functional paths; sign-off holds it at 1.
  if {$stage eq ""} {
    set_mode shift
    unset_case_analysis [get_ports scan_en]
  }
  set_mode func
}

proc write_modes {stage} {
  global modes build
  foreach mode $modes {
    set_mode $mode
    write_sdc $build/${stage}_$mode.sdc
  }
  set_mode func
}

proc load_scenes {name {constraints ""}} {
  global build modes corners libraries macro_library platform
  read_db $build/$name.odb
  read_modes $constraints
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [concat $libraries($corner) $macro_library]
    }
  }
  set_mode func
  source $platform/setRC.tcl
}

# Cells kept out of every repair, as in synthesis
set dont_use_cells {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# Signals use M2 to M7; M1 holds the cells' pins and M8 and M9 carry power alone.
set signal_layers M2-M7
set place_density 0.62
