# ssu constraints for the modes func, shift, capture, bist and serial (ps, fF)
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::ssu_mode]} {
  set mode $::ssu_mode
} else {
  set mode func
}
if {$mode ni {func shift capture bist serial}} {
  error "ssu.sdc: unknown mode $mode"
}

set core_period [expr {$mode eq "shift" ? 10000 : 1250}]
set ring_period 10000
set wrck_period 20000

# Clocks
# In the serial mode wrck clocks the core through the test clock mux, and clk reaches only the
# mux's own clk side, which runs at the functional rate.
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name wrck -period $wrck_period [get_ports wrck]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file macro has only a typical view, so it gets twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_32x46]

# Test clock mux
# Each mode runs exactly one clock through the mux, so the other leg is held low at its gate's
# output. The select is a static wrapper decode, and the mux changes legs only between
# instructions, with the core held in reset.
set mux_clk_leg [get_pins u_clock_mux.u_gate_clk.u_icg/GCLK]
set mux_wrck_leg [get_pins u_clock_mux.u_gate_wrck.u_icg/GCLK]
if {$mode eq "serial"} {
  # The serial boundary instructions select wrck for the core.
  set_case_analysis 0 $mux_clk_leg
} else {
  # Every other instruction selects clk for the core.
  set_case_analysis 0 $mux_wrck_leg
}

# Wrapper instruction and scan enable
# The instruction and its decodes are wrck registers that change only at wr_update, so each
# mode holds them at its instruction's values. Kit flops show the complement on QN.
proc hold_register {name value} {
  # Bit names read "name[3]" or, from a layout, "name\[3\]"; a kit flop shows only QN.
  set pattern [string map {[ {\\?\[} ] {\\?\]}} $name]
  set found 0
  foreach cell [get_cells -quiet u_wrapper.[lindex [split $name {[}] 0]*] {
    if {![regexp "^u_wrapper\\.${pattern}(\\$|\$)" [get_full_name $cell]]} {
      continue
    }
    # Synthesis may name other cells after the register, such as a tie cell on its enable, so
    # only a register's own outputs are held.
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      switch -- [get_name $pin] {
        Q {
          # The register's own output, before synthesis
          set_case_analysis $value $pin
          incr found
        }
        QN {
          # The complement of the register, on the kit flop's QN
          set_case_analysis [expr {!$value}] $pin
          incr found
        }
      }
    }
  }
  if {!$found} {
    error "ssu.sdc: no wrapper register $name"
  }
}

set wrapper_state [dict create \
  func    {instruction {0 0 0} clock_sel_wrck 0 isolate 0 hold_core 0 scan_mode 0 mbist_run 0} \
  shift   {instruction {0 1 1} clock_sel_wrck 0 isolate 1 hold_core 0 scan_mode 1 mbist_run 0} \
  capture {instruction {0 1 1} clock_sel_wrck 0 isolate 1 hold_core 0 scan_mode 1 mbist_run 0} \
  bist    {instruction {1 0 0} clock_sel_wrck 0 isolate 1 hold_core 1 scan_mode 0 mbist_run 1} \
  serial  {instruction {0 - -} clock_sel_wrck 1 isolate - hold_core - scan_mode 0 mbist_run 0}]
# The serial mode covers both serial boundary instructions, so the bits in which they differ
# stay free.
dict for {register value} [dict get $wrapper_state $mode] {
  if {$register eq "instruction"} {
    foreach bit {2 1 0} bit_value $value {
      if {$bit_value ne "-"} {
        hold_register "instruction\[$bit\]" $bit_value
      }
    }
  } elseif {$value ne "-"} {
    hold_register $register $value
  }
}

# scan_en shifts the chains only in the shift mode and is low in every other mode.
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# Ports
# The block's Liberty view leaves the drive to the chip's own constraints, or every arc of the
# view would carry this buffer's delay on top of the chip's driver, so views.tcl sets
# ssu_timing_model before reading this file.
if {![info exists ::ssu_timing_model]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

set core_clock [expr {$mode eq "serial" ? "wrck" : "clk"}]
set core_reference [at_mean_arrival $core_clock]
set ring_reference [at_mean_arrival ring_clk]
set wrck_reference [at_mean_arrival wrck]

# Functional interfaces
# Each budget is the time that the neighbour takes outside the block; the test modes that
# shift at the tester's rate give every functional port 40% of the core clock's period.
if {$mode in {func capture bist}} {
  set budgets {seq_ 500 tlb_ 625 l1_ 560 probe_ 680}
} else {
  set test_budget [expr {0.4 * ($mode eq "serial" ? $wrck_period : $core_period)}]
  set budgets [list seq_ $test_budget tlb_ $test_budget l1_ $test_budget probe_ $test_budget]
}
foreach {prefix budget} $budgets {
  set inputs [get_ports -quiet ${prefix}* -filter "direction == input"]
  set outputs [get_ports -quiet ${prefix}* -filter "direction == output"]
  set_input_delay {*}$core_reference -max $budget $inputs
  set_input_delay {*}$core_reference -min 0 $inputs
  set_output_delay {*}$core_reference -max $budget $outputs
  set_output_delay {*}$core_reference -min 0 $outputs
}

# Configuration ring
set ring_inputs [get_ports {ring_shift ring_capture ring_update ring_si}]
set_input_delay {*}$ring_reference -max [expr {0.4 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max [expr {0.4 * $ring_period}] [get_ports ring_so]
set_output_delay {*}$ring_reference -min 0 [get_ports ring_so]

# Wrapper serial port
set wrapper_inputs [get_ports {wr_select_wir wr_shift wr_capture wr_update wr_si}]
set_input_delay {*}$wrck_reference -max [expr {0.4 * $wrck_period}] $wrapper_inputs
set_input_delay {*}$wrck_reference -min 0 $wrapper_inputs
# wr_so leaves a register on the falling edge of wrck, so the port keeps half a period against
# the next wrapper's rising edge; the budget outside is still 40% of the period.
set_output_delay {*}$wrck_reference -max [expr {0.4 * $wrck_period}] [get_ports wr_so]
set_output_delay {*}$wrck_reference -min 0 [get_ports wr_so]

# Wrapper parallel port
set scan_budget [expr {0.4 * ($mode eq "serial" ? $wrck_period : $core_period)}]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_reference -max $scan_budget $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_output_delay {*}$core_reference -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]

# Resets
# rst_n, ring_rst_n and wrstn are asynchronous at their pins: each asserts at once and is
# released through a synchronizer in every domain that it reaches (rst_n also clears the four
# control outputs). So they get no port delay, and every path from them is bounded to the
# core clock's period instead.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n ring_rst_n wrstn}]
# The synchronizers take the release, so no hold check applies from the pins.
set_false_path -hold -from [get_ports {rst_n ring_rst_n wrstn}]

# Clock domain crossings
# In the shift mode the tester pulses clk and ring_clk together, so that pair is timed as one.
set periods [dict create clk $core_period ring_clk $ring_period wrck $wrck_period]
foreach from [dict keys $periods] {
  foreach to [dict keys $periods] {
    if {$from eq $to} continue
    if {$mode eq "shift" && "$from $to" in {"clk ring_clk" "ring_clk clk"}} continue
    set bound [expr {min([dict get $periods $from], [dict get $periods $to])}]
    # clk, ring_clk and wrck are asynchronous, and every crossing passes a synchronizer or a
    # handshake that holds its data until acknowledged. The bound of the shorter period keeps
    # the data within one cycle of the faster side.
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $from] -to [get_clocks $to]
    # Hold is left to the synchronizers across asynchronous clocks.
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
