# Liberty timing model of the routed block, one corner a session
set view_corner $::env(VIEW_CORNER)

# common.tcl tags only the slow and fast corners with their library files. The typical model reads
# the kit's TT libraries here, ahead of common.tcl, because the first library read sets the units.
if {$view_corner eq "typical"} {
  set corners {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
    }
  }
} else {
  set corners [list $view_corner]
}
source [file join [file dirname [info script]] common.tcl]
source $::env(TIMING_MODEL_SETTINGS)
read_db $build/10_route.odb

# The model holds the functional mode, the port timing that the chip sees in operation. Each
# corner gets a session of its own, since with both loaded the fast model takes the slow
# clock-to-output; the constraints are read afresh, without the driving cell of the inputs.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::ssu_timing_model 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build/final/ssu.spef

write_timing_model -library_name ssu_$view_corner $build/final/ssu_$view_corner.lib
