# Decap, fillers and detailed routing on M2 to M7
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

# Decap and fillers
# Row gaps take decap, the largest that fits first, and fillers for what is left. They go in
# before detailed routing, once the tree, repair and spares stand, so that the router works round
# them; decap added after routing can break spacing to the wires. Each threshold flavour has its
# own cells, so that a gap takes the implant of its neighbours.
set fill_cells {}
foreach flavour {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect
check_placement

# Detailed routing
detailed_route -output_drc $reports/10_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

save_stage 10_route
write_modes 10_route
