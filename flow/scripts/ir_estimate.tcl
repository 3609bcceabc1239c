# Static drop of the grid alone, at the floorplan, from the planned power
source [file join [file dirname [info script]] common.tcl]
load_stage 3_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply 0.7

# The platform gives M8 and M9 no resistance, which stops the analysis; these are the values
# of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Planned power of the densest workload at the typical corner
# A macro draws 1.2 mW and its clock pins 2.15 mW each while they run, about 9.4 mW over all
# macros; logic and clock tree draw about 15 mW. Each share is spread over its own cells.
set macro_mw [expr {1.2 + 9.4 / 13}]
set logic_mw 15.0

# Cells in even steps over the rows
# Before placement the logic current is taken as even over the rows, so every standard cell
# is set down at an even spacing for this analysis alone; nothing here is saved.
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    lappend cells $inst
  }
}
set row_length 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_length [expr {[$box xMax] - [$box xMin]}]
}
set step [expr {double($row_length) / ([llength $cells] + 1)}]
set along [expr {$step / 2}]
set index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  while {$along < $width && $index < [llength $cells]} {
    set inst [lindex $cells $index]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + int($along)}] [$box yMin]
    $inst setPlacementStatus PLACED
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$logic_mw * 1e-3 / [llength $cells]}]
    set along [expr {$along + $step}]
    incr index
  }
  set along [expr {$along - $width}]
}
foreach inst $macros {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_mw * 1e-3}]
}
puts [format "IR estimate: %d cells at %.1f mW, %d macros at %.2f mW each" \
  $index $logic_mw [llength $macros] $macro_mw]

# Bumps
# Sites and pads from the array's signed-off alignment. IR_ALIGNMENT ("x y even|odd") gives
# another, whose feed points alone are then written to IR_SOURCES_OUT, for a sign-off run at
# that alignment (make ir-sources).
source $::env(FLOW_DIR)/bumps.tcl
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set origin $bump_origin
set vdd_sites $bump_vdd_sites
if {[info exists ::env(IR_ALIGNMENT)]} {
  lassign $::env(IR_ALIGNMENT) origin_x origin_y vdd_sites
  set origin [list $origin_x $origin_y]
}
set pads [bump_pads $die_width $die_height $origin $vdd_sites]
puts [format "IR estimate: bump sites from (%.2f, %.2f) um at a %.0f um pitch, VDD on %s sites, %d pads over the die" \
  {*}$origin $bump_pitch $vdd_sites [llength $pads]]

# Feed points on each M9 strap of the net under each pad, for this estimate and for sign-off
set points [open [expr {[info exists ::env(IR_ALIGNMENT)] ? $::env(IR_SOURCES_OUT) : "$build/3_ir_sources.toml"}] w]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  set straps [lsort -unique -real -index 0 $straps]
  set feeds($net) {}
  foreach pad $pads {
    if {[lindex $pad 0] eq $net} {
      lappend feeds($net) {*}[bump_feed_points $pad $straps]
    }
  }
  set entries {}
  foreach point $feeds($net) {
    lappend entries [format {["M9", %.3f, %.3f]} {*}$point]
  }
  puts $points "sources.$net = \[[join $entries {, }]\]"
}
close $points
if {[info exists ::env(IR_ALIGNMENT)]} {
  exit
}

set report [open $build/3_ir_estimate.rpt w]
puts $report "net\tfeed_points\tworst_mv\tworst_pct"
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set file [open $build/3_ir_bumps_$net.csv w]
  foreach point $feeds($net) {
    puts $file [format "%.3f,%.3f,6.0,%.3f" {*}$point $volts]
  }
  close $file
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $build/3_ir_bumps_$net.csv -voltage_file $build/3_ir_voltage_$net.csv

  # Worst drop from the voltage at every pin of the net
  set worst 0.0
  set voltages [open $build/3_ir_voltage_$net.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $volts)}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $voltages
  puts $report [format "%s\t%d\t%.2f\t%.2f" $net [llength $feeds($net)] \
    [expr {1000 * $worst}] [expr {100 * $worst / $supply}]]
}
close $report
puts [read [open $build/3_ir_estimate.rpt]]
