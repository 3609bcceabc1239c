# Liberty view against flat extracted timing; both sides count the clock from its port, insertion delay included
set corner $::env(CHECK_CORNER)
set model_file $::env(CHECK_MODEL)
set tolerance_ps 2.0
set tolerance_share 0.01
# The constraints' load on every output
set output_load 4.0

# Interfaces by port prefix, each with its clock
set interfaces {seq_ clk tlb_ clk l1_ clk probe_ clk ring_ ring_clk wr_ wrck scan_ clk}
set resets {rst_n ring_rst_n wrstn}
set checks {setup hold clk_to_out_max clk_to_out_min}

set passed 0
set failed 0

proc judge {ok text} {
  global corner passed failed
  if {$ok} {
    puts "PASS $corner $text"
    incr passed
  } else {
    puts "FAIL $corner $text"
    incr failed
  }
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# The clock edge that launches a path, from its tag, as rise or fall and its time
proc launching_edge {path_end} {
  set tag [[$path_end path] tag]
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> clock mark]} {
    error "no launching clock edge in the path tag '$tag'"
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  list $edge [[sta::find_clock $clock] time $edge]
}

# Setup and hold take the port's own arrival off the data and count the capture clock from the
# clock port. Clock-to-output counts from the launching edge.
proc figure {check path_end} {
  set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
  set clock [$path_end target_clk_delay]
  set margin [$path_end margin]
  switch $check {
    setup {
      return [ps [expr {$data - $clock + $margin}]]
    }
    hold {
      return [ps [expr {$clock + $margin - $data}]]
    }
    default {
      return [ps [expr {[$path_end data_arrival_time] - [lindex [launching_edge $path_end] 1]}]]
    }
  }
}

proc is_worse {check value than} {
  expr {$check eq "clk_to_out_min" ? $value < $than : $value > $than}
}

# Checks at registers of the clock from the interface's inputs, or paths from registers of the
# clock to its outputs. Paths from an input straight to an output are neither.
proc interface_paths {check prefix clock count} {
  set side [expr {$check in {setup clk_to_out_max} ? "max" : "min"}]
  set options [list -path_delay $side -group_path_count $count -endpoint_path_count $count]
  if {$check in {setup hold}} {
    set inputs [interface_ports $prefix input]
    if {![llength $inputs]} {
      return {}
    }
    set ends [find_timing_paths -from $inputs -to [get_clocks $clock] {*}$options]
  } else {
    set outputs [interface_ports $prefix output]
    if {![llength $outputs]} {
      return {}
    }
    set ends [find_timing_paths -from [get_clocks $clock] -to $outputs {*}$options]
  }
  lmap path_end $ends {
    if {$check in {setup hold}} {
      if {![$path_end is_check]} continue
    } elseif {![$path_end is_output_delay] || [[[[$path_end path] start_path] pin] is_top_level_port]} {
      continue
    }
    set path_end
  }
}

# The port and the clock edge that a figure belongs to: the capturing edge for setup and hold, the
# launching edge for clock-to-output
proc key_of {check path_end} {
  if {$check in {setup hold}} {
    set port [get_full_name [[[$path_end path] start_path] pin]]
    set edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
  } else {
    set port [get_name [$path_end pin]]
    set edge [lindex [launching_edge $path_end] 0]
  }
  list $port $edge
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

proc interface_ports {prefix direction} {
  global resets
  set clocks [clock_ports]
  lmap port [get_ports -quiet ${prefix}* -filter "direction == $direction"] {
    set name [get_full_name $port]
    if {$name in $resets || $name in $clocks} continue
    set port
  }
}

# Ports with a timed path on the late or early side, clocks and constant ports aside
proc timed_ports {} {
  set timed {}
  set clocks [clock_ports]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks || [sta::pin_sim_logic_value [sta::get_port_pin $port]] ne "X"} continue
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        dict set timed $side $name 1
      }
    }
  }
  return $timed
}

# common.tcl sets the thread count, a command that sta keeps in its own namespace
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {
    sta::set_thread_count $count
  }
}

if {[catch {
  # View
  # The view's cell stands alone in a small top whose ports carry its pin names. The view is read
  # before the netlist, where a module of the same name would take the cell's place.
  read_liberty $model_file
  if {[get_lib_cells -quiet ssu_$corner/ssu] eq ""} {
    error "$model_file holds no cell ssu in a library ssu_$corner"
  }
  set bits {}
  set buses {}
  foreach pin [get_lib_pins -of_objects [get_lib_cells ssu_$corner/ssu]] {
    set name [get_name $pin]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
    } else {
      dict set bits $name [get_property $pin direction]
    }
  }
  set declarations {}
  set connections {}
  dict for {name direction} $bits {
    set range ""
    if {[dict exists $buses $name]} {
      set indices [dict get $buses $name]
      set range "\[[lindex $indices 0]:[lindex $indices end]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  set top_file [file join $::env(CHECK_OUT) check_liberty_$corner.v]
  set top [open $top_file w]
  puts $top "module ssu_view ([join [dict keys $bits] {, }]);"
  puts $top [join $declarations \n]
  puts $top "  ssu u_view ([join $connections {, }]);"
  puts $top "endmodule"
  close $top
  read_verilog $top_file
  link_design ssu_view
  foreach pin [get_pins u_view/*] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_full_name $net] ne [get_name $pin]} {
      error "view pin [get_full_name $pin] is not joined to its own port"
    }
  }

  # View clocks and ports
  # The view's clock pins get clocks of their own period. Every figure counts from a clock edge at
  # the port, so the period does not enter.
  foreach port [get_ports *] {
    if {[get_property [get_lib_pins ssu_$corner/ssu/[get_full_name $port]] is_clock]} {
      create_clock -name [get_full_name $port] -period 10000 $port
    }
  }
  set_propagated_clock [all_clocks]
  foreach {prefix clock} $interfaces {
    set inputs [interface_ports $prefix input]
    set outputs [interface_ports $prefix output]
    if {[llength $inputs]} {
      set_input_delay 0 -clock $clock $inputs
    }
    if {[llength $outputs]} {
      set_output_delay 0 -clock $clock $outputs
    }
  }
  set_input_delay 0 -clock clk [get_ports $resets]
  set_load $output_load [all_outputs]

  # The worst figure of each port of each interface
  set view {}
  foreach {prefix clock} $interfaces {
    foreach check $checks {
      foreach path_end [interface_paths $check $prefix $clock 100000] {
        set key [key_of $check $path_end]
        set value [figure $check $path_end]
        if {![dict exists $view $prefix $check $key] || [is_worse $check $value [dict get $view $prefix $check $key]]} {
          dict set view $prefix $check $key $value
        }
      }
    }
  }
  set view_timed [timed_ports]

  # Flat block
  # The final netlist and its parasitics with the functional mode's constraints, read as views.tcl
  # reads them: propagated clocks and no driving cell on the inputs.
  # common.tcl tags only the slow and fast corners with their library files, so the typical
  # corner reads the kit's TT libraries here.
  if {$corner eq "typical"} {
    set corners {}
    foreach vt {LVT RVT SLVT} {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
      }
    }
  } else {
    set corners [list $corner]
  }
  source [file join [file dirname [info script]] common.tcl]
  read_verilog $build/final/ssu.v
  link_design ssu
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  set ::ssu_timing_model 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $build/final/ssu.spef

  foreach check $checks {
    # The view's delay arcs carry no derate, because the chip's timer derates them as it does every
    # cell, while its setup and hold arcs carry the block's, because no timer derates a check. So
    # the block's derates are lifted before the clock-to-output paths.
    if {$check eq "clk_to_out_max"} {
      unset_timing_derate
    }
    foreach {prefix clock} $interfaces {
      set worst ""
      foreach path_end [interface_paths $check $prefix $clock 50] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
          set worst $path_end
        }
      }
      set label [format "%-6s %-14s" $prefix $check]
      set arcs [expr {[dict exists $view $prefix $check] ? [dict get $view $prefix $check] : {}}]
      if {$worst eq ""} {
        judge [expr {![dict size $arcs]}] "$label no path in the block, [dict size $arcs] arcs in the view"
        continue
      }
      set key [key_of $check $worst]
      set at "[lindex $key 0], $clock [lindex $key 1]"
      set flat [figure $check $worst]
      if {![dict exists $arcs $key]} {
        judge 0 "$label block [format %8.2f $flat] ps, no arc in the view at $at"
        continue
      }
      set value [dict get $arcs $key]
      set limit [expr {max($tolerance_ps, $tolerance_share * abs($flat))}]
      judge [expr {abs($value - $flat) <= $limit}] \
        "$label block [format %8.2f $flat] ps, view [format %8.2f $value] ps, within [format %.2f $limit] ps at $at"
    }
  }

  # Every port that the block times has arcs in the view. Arcs that only the view has come from
  # exceptions that the view leaves out, and are listed.
  set flat_timed [timed_ports]
  foreach side {max min} {
    set ports [expr {[dict exists $flat_timed $side] ? [dict keys [dict get $flat_timed $side]] : {}}]
    set missing {}
    foreach port $ports {
      if {![dict exists $view_timed $side $port]} {
        lappend missing $port
      }
    }
    set extra {}
    if {[dict exists $view_timed $side]} {
      foreach port [dict keys [dict get $view_timed $side]] {
        if {![dict exists $flat_timed $side $port]} {
          lappend extra $port
        }
      }
    }
    set extra [lsort -dictionary $extra]
    set label [format "%-6s %-14s" ports "arcs_$side"]
    set text "$label [llength $ports] timed in the block, [llength $missing] of them without arcs in the view"
    if {[llength $missing]} {
      append text " ([join [lrange [lsort -dictionary $missing] 0 7] { }])"
    }
    if {[llength $extra]} {
      append text ", arcs only in the view at [join $extra { }]"
    }
    judge [expr {![llength $missing]}] $text
  }
} message]} {
  puts "FAIL $corner $message"
  exit 1
}

puts "$corner: $passed passed, $failed failed"
exit [expr {$failed > 0}]
