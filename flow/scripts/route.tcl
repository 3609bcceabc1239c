# Detailed routing on M2 to M7, and fillers
set corners {slow fast}
source [file join [file dirname [info script]] common.tcl]
load_scenes 9_global_route 9_global_route

set_thread_count $::env(PLACE_THREADS)
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_routing_layers -signal $signal_layers -clock M4-M7

# Antennas
# The ASAP7 technology LEF has no antenna rules and the library no diode, so there is nothing
# to repair; the check stays, and stops the flow should rules ever appear.
set antennas [check_antennas -report_file $reports/10_antenna.rpt]
if {$antennas > 0} {
  error "route: $antennas antenna violations on the global routes"
}

# Detailed routing
detailed_route -output_drc $reports/10_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Fillers
# Every row is filled, after routing, with fill cells that hold no metal but the rails. Each
# threshold flavour needs its own, so that a gap takes the implant of its neighbours.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

save_stage 10_route
write_modes 10_route
