# Synthesis of ssu on the ASAP7 slow corner
set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first library sets the units (ps, fF), so the macro's view, in ns, comes last.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
flow_source $platform/setRC.tcl

# Cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin; scan flops come in after the floorplan.
# The xp and x1p sizes are barred as in the platform, to ease routing.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Design
set rtl_options [list -top ssu]
if {[info exists ::env(MATRIX_SLOTS)] && $::env(MATRIX_SLOTS) ne ""} {
  lappend rtl_options -parameter MATRIX_SLOTS=$::env(MATRIX_SLOTS)
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# Registers
# Every register keeps its name and stores the value of the RTL, never its complement, so
# equivalence pairs them and the scan swap finds them. Constant and equal ones stay too.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gates
# Gates for fewer than 8 bits cost more clock tree than they save.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# Constraints of the functional mode, and the core clock behind the test clock mux
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
read_sdc $::env(SYNTH_CORE_SDC)

synthesize

# The wrapper's case analysis names register pins that mapping renames (Q becomes QN), so the
# constraints are read again for the reports.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

write_netlist $out/1_synth.v
write_register_record -flat $out/1_synth_registers.tsv

report_results > $out/1_synth_results.txt
report_estimate > $out/1_synth_estimate.txt
report_cell_usage -flat > $out/1_synth_cells.txt
report_checks -path_count 20 > $out/1_synth_paths.txt
