# Liberty timing model of the routed block, one corner a session
set corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] common.tcl]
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

write_timing_model -library_name ssu_$::env(VIEW_CORNER) $build/final/ssu_$::env(VIEW_CORNER).lib
