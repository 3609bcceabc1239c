# Scan flops in place of the plain flops
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_common.tcl]
load_stage 3_pdn

set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
array set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp $plain_flop $master -> size flavour]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {[scan_excluded $inst $root]} {
    incr kept($root)
    continue
  }

  # SDFH stores the complement of D as DFFHQN does, so D, CLK and QN keep their nets and the
  # new cell keeps the old name. SE and SI stay open until the chains are stitched.
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}
global_connect

puts "Scan swap: $swapped flops swapped"
foreach root [lsort [array names kept]] {
  puts "Scan swap: $kept($root) plain flops kept on $root"
}

save_stage 4_scan_swap
