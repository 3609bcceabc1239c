# A copy of the placed design or its constraints with one fault, for the gates to find
source [file join [file dirname [info script]] common.tcl]

set fault $::env(GATE_FAULT)
set out $::env(FAULT_BUILD)
file mkdir $out

proc write_constraints {text} {
  global out
  set file [open $out/ssu.sdc w]
  puts -nonewline $file $text
  close $file
}

proc move_macro {inst dx dy} {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
}

set source [open $sdc_file]
set constraints [read $source]
close $source

# Faults in the constraints run on the unchanged database.
if {[string match sdc_* $fault]} {
  file delete $out/7_place.odb
  file link -symbolic $out/7_place.odb [file normalize $build/7_place.odb]
  switch $fault {
    sdc_unmatched {
      # A pin that the netlist does not have, in one mode only
      append constraints "\nif {\$mode eq \"bist\"} {\n  set_load 2 \[get_pins u_wbuf/no_such_pin\]\n}\n"
    }
    sdc_unconstrained {
      # The L1 interface loses its budget in the functional modes.
      set changed [string map {{l1_ 560 } {}} $constraints]
      if {$changed eq $constraints} {
        error "gate_faults: no L1 budget found in $sdc_file"
      }
      set constraints $changed
    }
    default {
      error "gate_faults: unknown fault $fault"
    }
  }
  write_constraints $constraints
  exit
}

write_constraints $constraints
read_db $build/7_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [lindex [$inst getLocation] 0] $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]
set first [lindex $macros 0]
set second [lindex $macros 1]

switch $fault {
  macro_off_grid {
    move_macro $first 10 -10
  }
  macro_outside {
    # Two microns north, a whole number of M4 tracks
    move_macro $first 0 [expr {42 * 48}]
  }
  macro_overlap {
    lassign [$first getLocation] x y
    lassign [$second getLocation] x2 y2
    move_macro $second [expr {$x - $x2 + 54 * 40}] 0
  }
  macro_unfixed {
    $first setPlacementStatus PLACED
  }
  supply_pin {
    # One cell's VDD pin taken off the net
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "INVx2_ASAP7_75t_R"} {
        [$inst findITerm VDD] disconnect
        puts "gate_faults: VDD of [$inst getName] disconnected"
        break
      }
    }
  }
  supply_grid {
    # The VSS rail nearest mid-height taken out on M1 and M2 with its vias, which leaves the
    # cells of two rows without ground
    set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
    set rail ""
    foreach wire [[$block findNet VSS] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M1"} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$rail eq "" || abs($centre - $middle) < abs($rail - $middle)} {
            set rail $centre
          }
        }
      }
    }
    set removed 0
    foreach wire [[$block findNet VSS] getSWires] {
      foreach box [$wire getWires] {
        if {abs(([$box yMin] + [$box yMax]) / 2 - $rail) <= 20 && [$box yMax] - [$box yMin] < 200} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
    if {!$removed} {
      error "gate_faults: no VSS rail found"
    }
    puts "gate_faults: $removed shapes of the VSS rail at y [expr {$rail / double($dbu)}] removed"
  }
  default {
    error "gate_faults: unknown fault $fault"
  }
}
write_db $out/7_place.odb
