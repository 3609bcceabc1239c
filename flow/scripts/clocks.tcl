# Clock arrivals at the registers and the register file pins, after the tree

# Mean of the early and late arrival of a rising clock edge at a pin, in ps
proc clock_arrival {pin scene {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc register_mean {scene} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    if {![get_property [$pin instance] is_macro]} {
      set arrival [clock_arrival $pin $scene]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {wclk rclk}} {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  return $pins
}

# Spread of the port registers (the boundary cells) and of the others about their mean, and
# how far the register file pins lead the mean register
proc report_clock_spread {file scenes} {
  global boundary_patterns
  set out [open $file a]
  foreach scene $scenes {
    set boundary {}
    set core {}
    foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
      if {[get_property [$pin instance] is_macro]} {
        continue
      }
      set arrival [clock_arrival $pin $scene]
      if {$arrival eq ""} {
        continue
      }
      set group core
      foreach pattern $boundary_patterns {
        if {[string match $pattern [get_full_name [$pin instance]]]} {
          set group boundary
          break
        }
      }
      lappend $group $arrival
    }
    foreach group {boundary core} {
      set values [set $group]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $out [format "%s %s registers: %d, mean %.1f ps, %.1f to %.1f ps, %.1f ps from the mean at most" \
        $scene $group [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {max($mean - [tcl::mathfunc::min {*}$values], [tcl::mathfunc::max {*}$values] - $mean)}]]
    }
    set mean [register_mean $scene]
    set leads [lmap pin [macro_clock_pins] {expr {$mean - [clock_arrival $pin $scene]}}]
    puts $out [format "%s register file clock pins: %d, %.1f to %.1f ps ahead of the mean register" $scene \
      [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  }
  close $out
}
