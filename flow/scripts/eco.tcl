# Release 1.3: the idle drain from 16 cycles, in metal on the routed 1.2 database
set corners {slow fast}
source [file join [file dirname [info script]] common.tcl]

set eco_build $build
set build $::env(ECO_START)
load_scenes 10_route 10_route
set build $eco_build

set_thread_count $::env(PLACE_THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports
set_routing_layers -signal $signal_layers -clock M4-M7
set_global_routing_layer_adjustment $signal_layers 0.25

proc say {text} {
  puts "eco: $text"
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Counter bits
# The drain's idle counter keeps its flops. Each has QN alone, so its net carries the bit inverted.
# Register names keep the escaped brackets of the netlist.
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

foreach bit {4 5 6} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "u_drain.idle_cycles\[$bit\]" [plain_name $inst]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers for idle_cycles\[$bit\]"
  }
  set counter($bit) [lindex $found 0]
  set counter_net($bit) [[$counter($bit) findITerm QN] getNet]
  say "idle_cycles\[$bit\] is [$counter($bit) getName], QN on [$counter_net($bit) getName]"
}

# Sinks of the old term
# Bit 6 feeds the counter's own next state, the next register on its scan chain, and the term
# that starts the drain. A sink is the counter's when every register that its fan-out reaches is
# a counter bit; a scan input is the chain's. The rest read the term and move to the new one.
# Repair buffers on the net are passed through, so that each real input is judged alone.
proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DLL|DHL)} [$master getName]]}
}

proc reaches_other_registers {inst} {
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set next [$sink getInst]
        if {[sequential $next]} {
          if {[string first "u_drain.idle_cycles\[" [plain_name $next]] != 0} {
            return 1
          }
        } elseif {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return 0
}

set term_sinks {}
set counter_sinks {}
set nets_to_check [list $counter_net(6)]
while {[llength $nets_to_check] > 0} {
  set nets_to_check [lassign $nets_to_check net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[sequential $inst]} {
      lappend counter_sinks "[$inst getName]/$pin"
    } elseif {[regexp {^BUFx} [[$inst getMaster] getName]]} {
      lappend nets_to_check [[$inst findITerm Y] getNet]
    } elseif {[reaches_other_registers $inst]} {
      lappend term_sinks $iterm
    } else {
      lappend counter_sinks "[$inst getName]/$pin"
    }
  }
}
if {[llength $term_sinks] == 0} {
  error "eco: no input reads the old term"
}
foreach iterm $term_sinks {
  say "term sink [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName]) on [[$iterm getNet] getName]"
}
say "kept on bit 6: [join $counter_sinks {, }]"

# Nearest free module
# The spare list of the base layers gives the modules. A cell is free while every input is on its
# module's tie net and its output is open. The module nearest the registers and the term's sinks
# that still has a free NAND2, INV and NOR2 takes the change.
set points {}
foreach bit {4 5 6} {
  lappend points [centre $counter($bit)]
}
foreach iterm $term_sinks {
  lappend points [centre [$iterm getInst]]
}
set target_x 0.0
set target_y 0.0
foreach point $points {
  set target_x [expr {$target_x + [lindex $point 0] / [llength $points]}]
  set target_y [expr {$target_y + [lindex $point 1] / [llength $points]}]
}
say [format "centre of the change at (%.2f, %.2f) um" $target_x $target_y]

proc free {inst module} {
  global block
  set tie [$block findNet ${module}_tie_low]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set spare_list [open $::env(ECO_SPARES)]
set modules [dict create]
while {[gets $spare_list line] >= 0} {
  if {[string index $line 0] eq "#" || [string match "module\t*" $line]} {
    continue
  }
  lassign [split $line \t] module instance cell
  dict lappend modules $module [list $instance $cell]
}
close $spare_list

set needed {nand NAND2x1_ASAP7_75t_R inverter INVx2_ASAP7_75t_R nor NOR2x1_ASAP7_75t_R}
set ranked {}
dict for {module cells} $modules {
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    lassign [centre [$block findInst [lindex $cell 0]]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set distance [expr {abs($sum_x / [llength $cells] - $target_x) + abs($sum_y / [llength $cells] - $target_y)}]
  lappend ranked [list $distance $module]
}
set chosen ""
foreach entry [lsort -real -index 0 $ranked] {
  lassign $entry distance module
  set picked [dict create]
  foreach cell [dict get $modules $module] {
    lassign $cell instance master_name
    dict for {role wanted} $needed {
      if {$master_name eq $wanted && ![dict exists $picked $role] && [free [$block findInst $instance] $module]} {
        dict set picked $role [$block findInst $instance]
      }
    }
  }
  if {[dict size $picked] == [dict size $needed]} {
    set chosen $module
    break
  }
}
if {$chosen eq ""} {
  error "eco: no module has a free NAND2, INV and NOR2"
}
set nand [dict get $picked nand]
set inverter [dict get $picked inverter]
set nor [dict get $picked nor]
say [format "module %s, %.1f um from the centre: %s, %s, %s" $chosen $distance [$nand getName] [$inverter getName] [$nor getName]]

# Mapping
# The term becomes idle_cycles >= 16, the OR of bits 4 to 6, and its readers take it low-true as
# they took bit 6's QN:
#   cycles_4_or_5 = NAND2(QN4, QN5)
#   cycles_6      = INV(QN6)
#   idle_long_n   = NOR2(cycles_4_or_5, cycles_6)
global_route -start_incremental

set tie_net [$block findNet ${chosen}_tie_low]
set touched [list $counter_net(4) $counter_net(5) $counter_net(6) $tie_net]
foreach iterm $term_sinks {
  if {[lsearch -exact $touched [$iterm getNet]] < 0} {
    lappend touched [$iterm getNet]
  }
}

# The spares and their tie nets are dont_touch, so that no repair takes them. The flags are
# lifted while a pin is moved and set again after.
proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old_net ne "NULL"} {
    set held [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    $iterm disconnect
    $old_net setDoNotTouch $held
  }
  $iterm connect $net
  $inst setDoNotTouch 1
}

set cycles_4_or_5 [odb::dbNet_create $block eco_idle_cycles_4_or_5]
set cycles_6 [odb::dbNet_create $block eco_idle_cycles_6]
set idle_long_n [odb::dbNet_create $block eco_idle_long_n]
wire $nand A $counter_net(4)
wire $nand B $counter_net(5)
wire $nand Y $cycles_4_or_5
wire $inverter A $counter_net(6)
wire $inverter Y $cycles_6
wire $nor A $cycles_4_or_5
wire $nor B $cycles_6
wire $nor Y $idle_long_n
foreach iterm $term_sinks {
  $iterm disconnect
  $iterm connect $idle_long_n
}

# Routing of the changed nets alone
foreach net $touched {
  set old_wire [$net getWire]
  if {$old_wire ne "NULL"} {
    odb::dbWire_destroy $old_wire
  }
}
say "wires taken off: [join [lmap net $touched {$net getName}] {, }]"
say "new nets: eco_idle_cycles_4_or_5, eco_idle_cycles_6, eco_idle_long_n"
global_route -end_incremental
detailed_route -output_drc $reports/10_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set unrouted {}
foreach net [concat $touched [list $cycles_4_or_5 $cycles_6 $idle_long_n]] {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "eco: no wire on [join $unrouted {, }]"
}
say "every changed net is routed"

save_stage 10_route
write_modes 10_route
