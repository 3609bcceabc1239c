# Placement with design and setup repair
source [file join [file dirname [info script]] common.tcl]
load_stage 6_spares

set_thread_count $::env(PLACE_THREADS)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set reports $build/reports
file mkdir $reports

# Lockup latches and scan enable buffers stand where the stitch put them; global placement
# takes them in and moves the rest only a little.
global_placement_with_port_band -timing_driven -routability_driven -density $place_density -incremental

# Port buffers
# Every port gets a buffer of its own. The scan enable is held by case analysis in the
# functional mode, which the port buffering leaves out, so it gets its buffer by hand.
buffer_ports
set scan_enable_port [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$scan_enable_port getName] \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/7_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/7_place_hold.rpt
report_tns > $reports/7_place_summary.rpt
report_wns >> $reports/7_place_summary.rpt
report_worst_slack -max >> $reports/7_place_summary.rpt
report_worst_slack -min >> $reports/7_place_summary.rpt
report_design_area >> $reports/7_place_summary.rpt

# Cells by threshold flavour
set flavours [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP" && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
    incr cells
  }
}
set summary [open $reports/7_place_summary.rpt a]
dict for {flavour count} $flavours {
  puts $summary [format "%s cells %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_place_electrical.rpt

save_stage 7_place
write_def $build/7_place.def
