# Global-route overflow of a routed database, before or after a metal-only change
# The incremental route of a change reports overflow only where its own nets add some, and the
# global router passes over nets that already have wires. So each database gets its signal wires
# taken off and a fresh global route with the settings of the global-route stage, in a session
# that saves nothing.
source [file join [file dirname [info script]] common.tcl]
read_db $::env(CONGESTION_DB)
read_sdc $sdc_file
source $platform/setRC.tcl

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set_routing_layers -signal $signal_layers -clock M4-M7
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $::env(CONGESTION_REPORT) -verbose
