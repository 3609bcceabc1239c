# Extracted timing and the final views
set corners {slow fast}
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_common.tcl]
source [file join [file dirname [info script]] clocks.tcl]
load_scenes 10_route 10_route

set block [ord::get_db_block]
set reports $build/reports
set final $build/final
file mkdir $reports $final
file delete $reports/11_final_setup.rpt $reports/11_final_hold.rpt $reports/11_final_summary.rpt

# Parasitics
# The platform's extraction rules hold one model, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/ssu.spef
read_spef $final/ssu.spef

# Timing of every mode and corner
# The worst setup and hold slack of each scene, over all its path groups
proc worst_slack {scene side} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -group_path_count 1 -format end]
  set worst ""
  foreach {match slack} [regexp -all -inline {(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set summary [open $reports/11_final_summary.rpt w]
puts $summary "scene setup_wns_ps hold_wns_ps"
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  puts $summary "$scene [worst_slack $scene max] [worst_slack $scene min]"
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded >> $reports/11_final_setup.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded >> $reports/11_final_hold.rpt
}
close $summary
report_tns >> $reports/11_final_summary.rpt
report_wns >> $reports/11_final_summary.rpt
report_worst_slack -max >> $reports/11_final_summary.rpt
report_worst_slack -min >> $reports/11_final_summary.rpt
report_design_area >> $reports/11_final_summary.rpt
report_clock_skew > $reports/11_final_skew.rpt
report_clock_spread $reports/11_final_skew.rpt {func_slow func_fast}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_final_electrical.rpt

# Views
write_db $final/ssu.odb
write_def $final/ssu.def
set physical_cells [list TAPCELL_ASAP7_75t_R]
foreach flavour {L R SL} {
  lappend physical_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  foreach size {10 6 4 2 1} {
    lappend physical_cells DECAPx${size}_ASAP7_75t_$flavour
  }
}
write_verilog -remove_cells $physical_cells $final/ssu.v
write_abstract_lef $final/ssu.lef

# Spare list
# Every spare with its module and lower-left corner, for a later metal-only fix
set dbu [$block getDbUnitsPerMicron]
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> module]} {
    lassign [$inst getLocation] x y
    lappend spares [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $module [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
  }
}
set spare_list [open $final/ssu_spares.tsv w]
puts $spare_list "module\tinstance\tcell\tx_um\ty_um\torientation"
puts $spare_list [join [lsort $spares] \n]
close $spare_list
foreach mode $modes {
  set_mode $mode
  write_sdc $final/ssu_$mode.sdc
}
