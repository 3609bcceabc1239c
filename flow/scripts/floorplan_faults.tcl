# A copy of the placed or routed design with one spare or decap fault, for the floorplan check
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_common.tcl]
source $::env(FLOW_DIR)/spares.tcl

set fault $::env(FLOORPLAN_FAULT)
set stage $::env(CHECK_STAGE)
set out $::env(FAULT_BUILD)
file mkdir $out/reports [file dirname $out/$stage]
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The spares are dont_touch, which the database's own edits respect.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

proc inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan_faults: no instance $name"
  }
  return $inst
}

proc module_insts {module} {
  lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match ${module}_* [$inst getName]] ? $inst : [continue]}
  }
}

proc move_by {insts dx dy} {
  foreach inst $insts {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  }
}

switch $fault {
  spare_missing {
    odb::dbInst_destroy [inst spare_00_xor]
  }
  spare_untied {
    # A NAND input taken off the tie cell onto a live net
    set live [[[inst spare_01_flop_0] findITerm CLK] getNet]
    set iterm [[inst spare_00_nand_0] findITerm A]
    $iterm disconnect
    $iterm connect $live
  }
  spare_on_chain {
    # A spare flop's scan input joined to the first chain's scan input
    set iterm [[inst spare_00_flop_0] findITerm SI]
    $iterm disconnect
    $iterm connect [[$block findBTerm "scan_in\[0\]"] getNet]
  }
  spare_unclocked {
    set iterm [[inst spare_00_flop_1] findITerm CLK]
    $iterm disconnect
    $iterm connect [$block findNet spare_00_tie_low]
  }
  spare_far {
    # Two neighbouring modules of one tile row moved to the core's corner, which leaves the
    # middle between their tiles 30 um from the nearest module
    set lattice [open $build/reports/6_spares_lattice.tsv]
    gets $lattice
    set base {}
    while {[gets $lattice line] >= 0} {
      lassign [split $line \t] module column row kind
      if {$kind eq "base"} {
        dict set base $row,$column $module
      }
    }
    close $lattice
    set pair {}
    dict for {key module} $base {
      lassign [split $key ,] row column
      if {[dict exists $base $row,[expr {$column + 1}]]} {
        set pair [list $module [dict get $base $row,[expr {$column + 1}]]]
        break
      }
    }
    set core [$block getCoreArea]
    foreach module $pair {
      set insts [module_insts $module]
      lassign [[lindex $insts 0] getLocation] x y
      move_by $insts [expr {[$core xMin] - $x}] [expr {[$core yMin] - $y}]
    }
  }
  spare_in_strip {
    # One cell moved into the strip in front of the first pin edge
    set zone [lindex [lsort -real -index 0 [spare_pin_zones $block]] 0]
    set cell [inst spare_00_inverter_0]
    $cell setPlacementStatus PLACED
    $cell setLocation [expr {round(([lindex $zone 0] + 1.0) * $dbu)}] [expr {round(([lindex $zone 1] + 2.0) * $dbu)}]
  }
  spare_in_band {
    # One cell moved into the port band
    set core [$block getCoreArea]
    set cell [inst spare_00_inverter_0]
    $cell setPlacementStatus PLACED
    $cell setLocation [expr {[$core xMin] + round(20.0 * $dbu)}] [expr {[$core yMin] + round(2.7 * $dbu)}]
  }
  decap_missing {
    foreach inst [$block getInsts] {
      if {[string match DECAP* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
  }
  decap_in_halo {
    # One decap cell moved against a macro's edge
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set macro [$inst getBBox]
        break
      }
    }
    foreach inst [$block getInsts] {
      if {[string match DECAP* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$macro xMin] - [[$inst getMaster] getWidth]}] [$macro yMin]
        break
      }
    }
  }
  default {
    error "floorplan_faults: unknown fault $fault"
  }
}

write_db $out/$stage.odb
if {$stage eq "final/ssu"} {
  file copy -force $build/final/ssu.def $out/final/ssu.def
}
file copy -force $build/2_floorplan_outline.tsv $out/2_floorplan_outline.tsv
file copy -force $build/reports/6_spares_lattice.tsv $out/reports/6_spares_lattice.tsv
