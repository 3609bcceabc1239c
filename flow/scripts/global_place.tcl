# First global placement, which the scan chains are ordered by
source [file join [file dirname [info script]] common.tcl]
load_stage 4_scan_swap

set_thread_count $::env(PLACE_THREADS)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

global_placement_with_port_band -timing_driven -routability_driven -density $place_density

save_stage 5_global_place
