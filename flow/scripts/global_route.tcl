# Global routing on M2 to M7, with repair on the global routes
set corners {slow fast}
source [file join [file dirname [info script]] common.tcl]
load_scenes 8_cts 8_cts

set_thread_count $::env(PLACE_THREADS)
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Layers
# Signals and clocks use M2 to M7; M1 holds the cells' pins, and M8 and M9 carry power alone.
set_routing_layers -signal $signal_layers -clock M4-M7
set_global_routing_layer_adjustment $signal_layers 0.25
set_wire_rc -clock -layer M5

# Global routing
global_route -congestion_report_file $reports/9_congestion.rpt -verbose

# Repair on the global routes
# Setup and hold in every mode at both corners; hold keeps a margin for the extracted wires.
# Slews are held to 40% of the Liberty limit (128 ps at SS). A gate's output takes the worst
# slew of all its inputs in sign-off's timer, but only its own input's in a path through it,
# which is how the Liberty view is timed: a 194 ps input slew on one gate put the view's
# l1_ready setup 2.3 ps short of the block's.
set hold_margin 5
set slew_margin 60
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max > $reports/9_global_route.rpt
report_worst_slack -min >> $reports/9_global_route.rpt
report_tns >> $reports/9_global_route.rpt
save_stage 9_global_route
write_modes 9_global_route

