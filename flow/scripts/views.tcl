# Liberty timing model of the routed block, one corner a session
set corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] common.tcl]
load_scenes 10_route 10_route
read_spef $build/final/ssu.spef

# The model is written from the functional mode alone, so that it holds the port timing that
# the chip sees in operation; each corner gets its own session, since with both loaded the
# fast model takes the slow clock-to-output.
write_timing_model -scene func_$::env(VIEW_CORNER) -library_name ssu_$::env(VIEW_CORNER) \
  $build/final/ssu_$::env(VIEW_CORNER).lib
