# Static drop of the routed grid at each alignment of the bump array
source [file join [file dirname [info script]] common.tcl]
source $::env(FLOW_DIR)/bumps.tcl
read_db $build/final/ssu.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply 0.7
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# The platform gives M8 and M9 no resistance, which stops the analysis; these are the values
# of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cell power from sign-off's power run
# Each instance takes its total power from the run's instance table, and each register file
# adds the 1.2 mW that the specification assumes for a macro active every cycle, as sign-off's
# drop analysis does.
set map_file $::env(IR_POWER_MAP)
set map [open $map_file]
gets $map
set total 0.0
set count 0
while {[gets $map line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage power
  if {[$block findInst $name] eq "NULL"} {
    error "ir_sweep: $name of the power map is not in the database"
  }
  if {$cell eq "fakeregfile_32x46"} {
    set power [expr {$power + 1.2e-3}]
  }
  set_pdnsim_inst_power -inst $name -power $power
  set total [expr {$total + $power}]
  incr count
}
close $map
if {$count != [llength [$block getInsts]]} {
  error "ir_sweep: the power map has $count instances, the database [llength [$block getInsts]]"
}
puts [format "ir_sweep: %d instances at %.2f mW from %s" $count [expr {1e3 * $total}] $map_file]

# M9 straps of each net, {x y0 y1} in um
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  set straps($net) [lsort -unique -real -index 0 $straps($net)]
}

# One alignment
# Each feed point is a source 6 um square on its strap, which takes the one node of the strap
# that an M8 strap of the net crosses within 3 um of the point.
proc analyze_alignment {origin vdd_sites work} {
  global die_width die_height straps supply
  set pads [bump_pads $die_width $die_height $origin $vdd_sites]
  set row [list {*}$origin $vdd_sites]
  foreach net {VDD VSS} {
    set whole 0
    set partial 0
    set points {}
    foreach pad $pads {
      if {[lindex $pad 0] ne $net} {
        continue
      }
      lassign $pad net column row_index x y x0 y0 x1 y1
      if {$x1 - $x0 < $::bump_pad - 1e-6 || $y1 - $y0 < $::bump_pad - 1e-6} {
        incr partial
      } else {
        incr whole
      }
      lappend points {*}[bump_feed_points $pad $straps($net)]
    }
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set sources [open $work/sources_$net.csv w]
    foreach point $points {
      puts $sources [format "%.3f,%.3f,6.0,%.3f" {*}$point $volts]
    }
    close $sources
    if {[llength $points] == 0} {
      error "ir_sweep: no $net feed point at $origin $vdd_sites"
    }
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $work/sources_$net.csv -voltage_file $work/voltage_$net.csv

    # Worst drop and its place, from the voltage at every pin of the net
    set worst -1.0
    set voltages [open $work/voltage_$net.csv]
    gets $voltages
    while {[gets $voltages line] >= 0} {
      set fields [split $line ,]
      set drop [expr {abs([lindex $fields end] - $volts)}]
      if {$drop > $worst} {
        set worst $drop
        set place [lrange $fields end-2 end-1]
        set instance [lindex $fields 0]
      }
    }
    close $voltages
    if {$worst < 0} {
      error "ir_sweep: no voltage read for $net at $origin $vdd_sites"
    }
    lappend row $whole $partial [llength $points] [format %.2f [expr {1e3 * $worst}]] \
      [format %.3f [expr {100 * $worst / $supply}]] [format %.1f [lindex $place 0]] [format %.1f [lindex $place 1]] $instance
  }
  return $row
}

# Alignments to analyze, one "x y even|odd" a line
set work $::env(IR_SWEEP_WORK)
file mkdir $work
set list [open $::env(IR_SWEEP_LIST)]
set table [open $::env(IR_SWEEP_OUT) w]
while {[gets $list line] >= 0} {
  if {[llength $line] != 3} {
    continue
  }
  lassign $line x y vdd_sites
  set row [analyze_alignment [list $x $y] $vdd_sites $work]
  puts $table [join $row \t]
  flush $table
  puts "ir_sweep: [join $row { }]"
}
close $table
close $list
