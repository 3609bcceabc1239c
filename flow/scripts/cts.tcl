# Clock trees and hold repair
set corners {slow fast}
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_common.tcl]
source [file join [file dirname [info script]] clocks.tcl]
load_scenes 7_place

set_thread_count $::env(PLACE_THREADS)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports
file delete $reports/8_cts_summary.rpt

# Register file clocks off the tree
# The macros' clock pins are left out of tree building, so that the tree builder does not put
# them on a tree of their own; they are hung on the register tree once it stands. Each macro
# clock gate is sized up for the 25 fF pin and set beside it, clear of the halo.
set macro_halo 1.08
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set gate [[signal_driver $net] getInst]
    replace_cell [get_cells [$gate getName]] ICGx4_ASAP7_75t_R
    set pin_box [$iterm getBBox]
    set gate_width [[$gate getMaster] getWidth]
    if {[$pin_box xMin] + [$pin_box xMax] < [$macro_box xMin] + [$macro_box xMax]} {
      set x [expr {[$macro_box xMin] - round($macro_halo * $dbu) - $gate_width}]
    } else {
      set x [expr {[$macro_box xMax] + round($macro_halo * $dbu)}]
    }
    $gate setLocation $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lappend macro_clocks [list $iterm $net $gate]
    $iterm disconnect
  }
}
detailed_placement
set core_root [[[lindex $macro_clocks 0 2] findITerm CLK] getNet]
puts "CTS: [llength $macro_clocks] register file clock pins taken off the tree"

# Trees
# Clock wires are priced as M5, where the router will lay the trunks; the platform's
# default is a much more resistive average.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L {*}$cts_args

foreach entry $macro_clocks {
  lassign $entry iterm net
  $iterm connect $net
}

# Port delays after the tree
# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_modes
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement

# Register file clocks hung early
# The 26 macro clock gates get a branch of their own: a buffer beside each half of the macro
# row, both fed from the point of the tree behind the test clock mux whose arrival at the
# slow corner brings the macro pins 60 ps ahead of the mean register. The macros' 50 ps of
# hold on their 1,352 inputs is then met without a buffer on each.
set macro_lead 60.0
proc net_source {net} {
  set driver [signal_driver $net]
  get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]
}

set gates [lsort -integer -index 0 [lmap entry $macro_clocks {
  list [lindex [[lindex $entry 2] getLocation] 0] [lindex $entry 2]
}]]
set half [expr {[llength $gates] / 2}]
set branch_buffers {}
foreach side {west east} group [list [lrange $gates 0 $half-1] [lrange $gates $half end]] {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] macro_clock_buffer_$side]
  set net [odb::dbNet_create $block macro_clock_$side]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach entry $group {
    set gate [lindex $entry 1]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $core_root
  lappend branch_buffers $buffer
}
global_connect
detailed_placement
estimate_parasitics -placement

# Delay from the branch inputs to the macro pins, and the arrival that the inputs need
set register_mean [register_mean func_slow]
set branch_delay 0.0
foreach pin [macro_clock_pins] {
  foreach buffer $branch_buffers {
    set start [clock_arrival [get_pins [$buffer getName]/A] func_slow]
    set branch_delay [expr {max($branch_delay, [clock_arrival $pin func_slow] - $start)}]
  }
}
set target [expr {$register_mean - $macro_lead - $branch_delay}]

# Taps behind the test clock mux carry wrck in the serial mode. The five whose arrival is
# nearest are tried, since the wire to the branch adds its own delay.
set candidates {}
foreach net [$block getNets] {
  set driver [signal_driver $net]
  if {$net ne $core_root && ($driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]])} {
    continue
  }
  set source [net_source $net]
  set arrival [clock_arrival $source func_slow]
  if {$arrival ne "" && [clock_arrival $source serial_slow wrck] ne ""} {
    lappend candidates [list [expr {abs($arrival - $target)}] $net]
  }
}
set best ""
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 4] {
  set tap_net [lindex $candidate 1]
  foreach buffer $branch_buffers {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap_net
  }
  estimate_parasitics -placement
  set arrival [clock_arrival [get_pins [[lindex $branch_buffers 0] getName]/A] func_slow]
  if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
    set best [list $tap_net $arrival]
  }
}
lassign $best tap_net tap_arrival
foreach buffer $branch_buffers {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $tap_net
}
puts [format "CTS: macro clock branches on %s, %.1f ps at their inputs, aim %.1f ps (registers %.1f ps, branch %.1f ps)" \
  [$tap_net getName] $tap_arrival $target $register_mean $branch_delay]
estimate_parasitics -placement

# Clock reports
report_clock_skew > $reports/8_cts_skew.rpt
report_clock_spread $reports/8_cts_skew.rpt {func_slow func_fast}

# Hold and setup repair
# Hold is repaired in every mode at both corners, with a margin for the routed wires.
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

foreach scene [lmap scene [sta::scenes] {$scene name}] {
  report_checks -path_delay max -scenes $scene -format end -group_path_count 3 >> $reports/8_cts_summary.rpt
  report_checks -path_delay min -scenes $scene -format end -group_path_count 3 >> $reports/8_cts_summary.rpt
}
report_worst_slack -max >> $reports/8_cts_summary.rpt
report_worst_slack -min >> $reports/8_cts_summary.rpt
report_design_area >> $reports/8_cts_summary.rpt

save_stage 8_cts
write_modes 8_cts
