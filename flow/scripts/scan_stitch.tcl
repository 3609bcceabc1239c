# Scan chains stitched by placement, and the scan enable tree
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_common.tcl]
load_stage 5_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set trunk_master [$db findMaster BUFx8_ASAP7_75t_R]

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Bands of this height, walked alternately east and west
proc serpentine {items band} {
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set row [expr {int(floor($y / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$row * 1.0e6 + $along}] $item]
  }
  lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}
}

proc split_even {items parts} {
  set count [llength $items]
  set pieces {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$count * $part / $parts}]
    set last [expr {$count * ($part + 1) / $parts - 1}]
    lappend pieces [lrange $items $first $last]
  }
  return $pieces
}

proc place_at {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Scan flops and their branches
set flops {}
set boundary_found 0
foreach inst [$block getInsts] {
  if {![regexp $scan_flop [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set boundary [boundary_cell $inst]
  incr boundary_found $boundary
  set branch [list [clock_root $clock] [expr {$boundary ? "boundary" : "core"}]]
  lappend flops [list $inst {*}[centre $inst] $branch $clock]
}
puts "Scan stitch: [llength $flops] scan flops, $boundary_found of them boundary cells"
if {$boundary_found != $boundary_cells} {
  puts "Warning: scan stitch expected $boundary_cells boundary cells"
}

# Chains by place
# Eight columns of four groups, each of the same size within a flop, make the 32 chains.
set columns [split_even [lsort -real -index 1 $flops] 8]
set groups {}
foreach column $columns {
  lappend groups {*}[split_even [lsort -real -index 2 $column] [expr {$scan_chains / 8}]]
}

# Stitching
# SDFH drives QN with the complement of what it took at SI, so each flop inverts the shifted
# value once; the chain file counts the inversions for the test program.
set chain_file [open $build/6_scan_chains.tsv w]
puts $chain_file "chain\tposition\tcell\tbranch\tinversions"
set lockups 0
set chain 0
foreach group $groups {
  set branches {}
  foreach flop $group {
    dict lappend branches [lindex $flop 3] $flop
  }
  set previous [port_net "scan_in\[$chain\]"]
  set previous_clock ""
  set position 0
  set inversions 0
  # The flops of one clock branch stand together, in a serpentine over their rows.
  foreach branch [lsort [dict keys $branches]] {
    set ordered [serpentine [dict get $branches $branch] 2.7]
    if {$previous_clock ne ""} {
      # Lockup latch, open while the earlier branch's clock is low
      lassign [lindex $ordered 0] first x y
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
      set latched [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm Q] connect $latched
      place_at $latch $x $y
      set previous $latched
      incr lockups
    }
    foreach flop $ordered {
      lassign $flop inst x y branch clock
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
      set previous_clock $clock
      incr inversions
      puts $chain_file "$chain\t$position\t[$inst getName]\t[join $branch :]\t$inversions"
      incr position
    }
  }

  # The chain's end replaces the tie that held the scan output in the netlist.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set tie [[lindex [$old getITerms] 0] getInst]
      if {[regexp {^TIE} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $previous
  lappend lengths $position
  incr chain
}
close $chain_file
puts "Scan stitch: $chain chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"

# Scan enable
# Clock gates that synthesis added have their test enable tied low; they join the scan flops
# as loads of the scan enable. The test clock mux's gates keep theirs tied.
set loads {}
foreach flop $flops {
  lassign $flop inst x y
  lappend loads [list [$inst findITerm SE] $x $y]
}
set gates 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]] || [string match *u_clock_mux* [$inst getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  set driver [expr {$net eq "NULL" ? "" : [signal_driver $net]}]
  if {$net ne "NULL" && ($driver eq "" || ![regexp {^TIELO} [[[$driver getInst] getMaster] getName]])} {
    continue
  }
  if {$net ne "NULL"} {
    $enable disconnect
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
  lappend loads [list $enable {*}[centre $inst]]
  incr gates
}
puts "Scan stitch: scan enable reaches [llength $loads] pins, $gates of them clock gates"

# Scan enable tree
# Leaf buffers drive 24 pins each and trunk buffers 16 leaves, in a serpentine over the core,
# so that every buffer drives a compact cluster.
set source [scan_enable_net]
set leaves {}
set index 0
foreach cluster [split_even [serpentine $loads 5.4] [expr {([llength $loads] + 23) / 24}]] {
  set net [odb::dbNet_create $block "scan_enable_leaf_net_$index"]
  set sum_x 0.0
  set sum_y 0.0
  foreach load $cluster {
    lassign $load iterm x y
    $iterm connect $net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set buffer [odb::dbInst_create $block $leaf_master "scan_enable_leaf_$index"]
  [$buffer findITerm Y] connect $net
  set x [expr {$sum_x / [llength $cluster]}]
  set y [expr {$sum_y / [llength $cluster]}]
  place_at $buffer $x $y
  lappend leaves [list [$buffer findITerm A] $x $y]
  incr index
}
set index 0
foreach cluster [split_even $leaves [expr {([llength $leaves] + 15) / 16}]] {
  set net [odb::dbNet_create $block "scan_enable_trunk_net_$index"]
  set sum_x 0.0
  set sum_y 0.0
  foreach leaf $cluster {
    lassign $leaf iterm x y
    $iterm connect $net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set buffer [odb::dbInst_create $block $trunk_master "scan_enable_trunk_$index"]
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $source
  place_at $buffer [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
  incr index
}
puts "Scan stitch: scan enable tree of [llength $leaves] leaf and $index trunk buffers"
global_connect

save_stage 6_scan_stitch
write_def $build/6_scan_stitch.def
