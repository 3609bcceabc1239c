# Netlists of a placed or routed stage for equivalence
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# Tap, decap and fill cells have no function and no Liberty view.
set physical_cells {TAPCELL_ASAP7_75t_R}
foreach flavour {L R SL} {
  lappend physical_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  foreach size {10 6 4 2 1} {
    lappend physical_cells DECAPx${size}_ASAP7_75t_$flavour
  }
}

write_verilog -remove_cells $physical_cells $::env(NETLIST_OUT)

# Functional copy
# The RTL ties the scan outputs low and the stitched chains drive them, so equivalence compares
# a copy without these ports. The chain ends keep their nets as plain wires.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "write_netlist: no scan outputs found"
}
write_verilog -remove_cells $physical_cells $::env(NETLIST_FUNCTIONAL_OUT)
