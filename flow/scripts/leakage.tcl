# Leakage of the final netlist at one corner, from the kit's Liberty
proc set_thread_count {count} {
  sta::set_thread_count $count
}
set corner $::env(LEAKAGE_CORNER)

# The typical corner reads the kit's TT libraries, which common.tcl does not tag.
if {$corner eq "typical"} {
  set corners {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
    }
  }
} else {
  set corners [list $corner]
}
source [file join [file dirname [info script]] common.tcl]
read_verilog $::env(LEAKAGE_NETLIST)
link_design ssu

# Leakage needs no activity; the register files' view states none.
with_output_to_variable text {report_power -digits 6}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  puts $text
  error "leakage: no Total line in the power report"
}
puts [format "LEAKAGE %s %.4f mW" $corner [expr {$leakage * 1e3}]]
