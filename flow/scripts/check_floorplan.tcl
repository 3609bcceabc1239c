# Holds a placed ssu and the flow's settings to the floorplan and scan targets
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_common.tcl]
source $::env(FLOW_DIR)/pin_order.tcl
source $::env(FLOW_DIR)/spares.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "7_place"}]
# A metal-only revision keeps the base layers of an earlier build, whose records it reads.
set base [expr {[info exists ::env(CHECK_BASE)] ? $::env(CHECK_BASE) : $build}]
set routed [expr {$stage eq "final/ssu"}]
read_db $build/$stage.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set report [open $build/[expr {$routed ? "check_floorplan_routed" : "check_floorplan"}].rpt w]

proc result {pass text} {
  global report failures
  set line "[expr {$pass ? "PASS" : "FAIL"}] $text"
  puts $report $line
  puts $line
  if {!$pass} {
    incr failures
  }
}

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# Outline
# The die is a 2:1 rectangle on the row grid, and the core inside it holds the synthesized area
# at 52% within a point.
result [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die dx] == 2 * [$die dy]}] \
  [format "die %.3f x %.3f um is 2:1" $die_width $die_height]
result [expr {abs($die_height / 0.27 - round($die_height / 0.27)) < 1e-6}] \
  [format "die height %.3f um is a whole number of rows" $die_height]
result [expr {$core_llx > 0 && $core_lly > 0 && $core_urx < $die_width && $core_ury < $die_height}] \
  [format "core %.3f x %.3f um inside the die" $core_width $core_height]
set outline [open $base/2_floorplan_outline.tsv]
gets $outline
lassign [split [gets $outline] \t] synthesized_area
close $outline
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set start [expr {($synthesized_area + $spare_area) / ($core_width * $core_height)}]
result [expr {abs($start - 0.52) <= 0.01}] [format "starting utilization %.1f%% with the spares (52%%)" [expr {100 * $start}]]
set spare_share [expr {$spare_area / ($core_width * $core_height)}]
result [expr {$spare_area > 0 && $spare_share <= 0.01}] [format "spares %.1f um2, %.2f%% of the core (1%% at most)" $spare_area [expr {100 * $spare_share}]]

# Bumps
# The drop analysis must feed the grid exactly where the bump array does at its signed-off
# alignment: the configured feed points are compared with those that the pads over the die give
# on this database's M9 straps.
source $::env(FLOW_DIR)/bumps.tcl
set config [expr {[info exists ::env(CHECK_POWER_CONFIG)] ? $::env(CHECK_POWER_CONFIG) : "signoff/ssu.toml"}]
set toml [open $config]
set configured [dict create VDD {} VSS {}]
while {[gets $toml line] >= 0} {
  if {[regexp {^sources\.(VDD|VSS) = (.*)$} $line -> net list]} {
    foreach {all x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
      dict lappend configured $net [format "%.3f %.3f" $x $y]
    }
  }
}
close $toml
set pads [bump_pads $die_width $die_height $bump_origin $bump_vdd_sites]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [microns [$box yMin]] [microns [$box yMax]]]
      }
    }
  }
  set straps [lsort -unique -real -index 0 $straps]
  set expected {}
  set fed 0
  foreach pad $pads {
    if {[lindex $pad 0] ne $net} {
      continue
    }
    set points [bump_feed_points $pad $straps]
    if {[llength $points] > 0} {
      incr fed
    }
    foreach point $points {
      lappend expected [format "%.3f %.3f" {*}$point]
    }
  }
  set given [dict get $configured $net]
  set missing 0
  foreach point $expected {
    if {$point ni $given} {
      incr missing
    }
  }
  set extra 0
  foreach point $given {
    if {$point ni $expected} {
      incr extra
    }
  }
  result [expr {[llength $given] > 0 && $missing == 0 && $extra == 0}] \
    [format "%d %s feed points for %d pads of the %.0f um array at (%.2f, %.2f) um, VDD on %s sites: %d missing, %d off it" \
      [llength $given] $net $fed $bump_pitch {*}$bump_origin $bump_vdd_sites $missing $extra]
}

# Utilization of the placed design
set cell_area 0.0
set macro_area 0.0
set band_area 0.0
set band_depth $port_band_depth
set cells {}
set macros {}
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fill $inst
    continue
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + $area}]
  if {[microns [$box yMax]] <= $core_lly + $band_depth} {
    set band_area [expr {$band_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
result [expr {$utilization <= 0.70}] [format "utilization %.1f%% (70%% at most after placement)" [expr {100 * $utilization}]]
set band [expr {$band_area / ($core_width * $band_depth)}]
result [expr {$band <= 0.65}] [format "port band, %.0f um deep, at %.1f%% (65%% at most)" $band_depth [expr {100 * $band}]]

# Macros
# 13 fixed macros flush with the north edge; from the west one facing west, then pairs whose
# pin edges face each other (MY then R0), backs abutting.
result [expr {[llength $macros] == 13}] "[llength $macros] register file macros (13)"
set macros [lsort -real -index 0 [lmap inst $macros {list [microns [[$inst getBBox] xMin]] $inst}]]
set expected R0
set previous_east ""
set flush 1
set fixed 1
set facing 1
foreach entry $macros {
  lassign $entry west inst
  set box [$inst getBBox]
  if {$core_ury - [microns [$box yMax]] > 0.05 || [microns [$box yMax]] > $core_ury} {
    set flush 0
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set fixed 0
  }
  set orient [$inst getOrient]
  if {$orient ne $expected} {
    set facing 0
  }
  if {$previous_east ne ""} {
    set gap [expr {$west - $previous_east}]
    if {($orient eq "R0" && $gap < 8.0) || ($orient eq "MY" && abs($gap) > 0.06)} {
      set facing 0
    }
  }
  set expected [expr {$orient eq "R0" ? "MY" : "R0"}]
  set previous_east [microns [$box xMax]]
}
result $flush "macros flush with the north edge of the core"
result $fixed "macros fixed"
result $facing "macros in mirrored pairs, pin edges facing across channels of 8 um or more"

# Keep-outs
set halo 1.0
set intruders 0
foreach entry $macros {
  set box [[lindex $entry 1] getBBox]
  set x1 [expr {[microns [$box xMin]] - $halo}]
  set y1 [expr {[microns [$box yMin]] - $halo}]
  set x2 [expr {[microns [$box xMax]] + $halo}]
  set y2 [expr {[microns [$box yMax]] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[microns [$cell xMax]] > $x1 && [microns [$cell xMin]] < $x2 &&
        [microns [$cell yMax]] > $y1 && [microns [$cell yMin]] < $y2} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"

# Spare modules
# Each module holds the mix of flow/spares.tcl and its own tie cell, one module for each lattice
# point that the spare stage placed. A free spare has every input but a flop's clock on the
# module's tie net and its output open. A spare that a metal-only change has taken drives a net,
# and then no input may be open or every input tied. The flops' clocks hang on the core tree, and
# no spare joins a scan chain, stands in a halo or blockage, or lies farther than the reach from a
# cell.
set lattice [open $base/reports/6_spares_lattice.tsv]
gets $lattice
set lattice_points 0
while {[gets $lattice line] >= 0} {
  incr lattice_points
}
close $lattice
set per_module [dict create $spare_tie 1]
foreach {role master_name count} $spare_cells {
  dict incr per_module $master_name $count
}
set spare_masters [dict create]
set module_cells [dict create]
set untied 0
set used 0
set used_open 0
set used_tied 0
set chained_spares 0
set halo_spares 0
set unclocked 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> module]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  dict incr spare_masters $master_name
  dict lappend module_cells $module $inst
  set tie_net [$block findNet ${module}_tie_low]
  set in_use 0
  if {$master_name ne $spare_tie} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set in_use 1
      }
    }
  }
  incr used $in_use
  set inputs 0
  set tied_inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$pin eq $spare_clocked_pin && [regexp $scan_flop $master_name]} {
        if {$net eq "NULL" || [clock_root $net] ne "cell:u_clock_mux.u_merge"} {
          incr unclocked
        }
      } elseif {$in_use} {
        incr inputs
        if {$net eq "NULL"} {
          incr used_open
        } elseif {$tie_net ne "NULL" && $net eq $tie_net} {
          incr tied_inputs
        }
      } elseif {$net eq "NULL" || $tie_net eq "NULL" || $net ne $tie_net} {
        incr untied
      }
    } elseif {$master_name eq $spare_tie} {
      if {$net eq "NULL" || $tie_net eq "NULL" || $net ne $tie_net} {
        incr untied
      }
    }
    if {[regexp $scan_flop $master_name] && $pin in {SI QN} && $net ne "NULL" && ($tie_net eq "NULL" || $net ne $tie_net)} {
      incr chained_spares
    }
  }
  if {$in_use && $inputs > 0 && $tied_inputs == $inputs} {
    incr used_tied
  }
  set box [$inst getBBox]
  foreach entry $macros {
    set macro [[lindex $entry 1] getBBox]
    if {[microns [$box xMax]] > [microns [$macro xMin]] - $halo && [microns [$box xMin]] < [microns [$macro xMax]] + $halo &&
        [microns [$box yMax]] > [microns [$macro yMin]] - $halo && [microns [$box yMin]] < [microns [$macro yMax]] + $halo} {
      incr halo_spares
    }
  }
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {[$box xMax] > [$blocked xMin] && [$box xMin] < [$blocked xMax] && [$box yMax] > [$blocked yMin] && [$box yMin] < [$blocked yMax]} {
      incr halo_spares
    }
  }
}
set modules [dict size $module_cells]
set mix_wrong 0
dict for {master_name count} $per_module {
  set found [expr {[dict exists $spare_masters $master_name] ? [dict get $spare_masters $master_name] : 0}]
  if {$found != $count * $lattice_points} {
    incr mix_wrong
  }
}
set extra_masters 0
set spare_count 0
dict for {master_name count} $spare_masters {
  incr spare_count $count
  if {![dict exists $per_module $master_name]} {
    incr extra_masters
  }
}
result [expr {$modules == $lattice_points && $mix_wrong == 0 && $extra_masters == 0}] \
  "$spare_count spare cells in $modules modules for $lattice_points lattice points, $mix_wrong cells off the module's count, $extra_masters foreign"
result [expr {$modules > 0 && $untied == 0}] "$untied inputs of free spares off the module's tie cell"
result [expr {$used_open == 0 && $used_tied == 0}] "$used spares in use, $used_open of their inputs open, $used_tied with every input tied"
result [expr {$modules > 0 && $unclocked == 0}] "$unclocked spare flops without the core clock"
result [expr {$modules > 0 && $chained_spares == 0}] "$chained_spares spare flops on a scan chain"
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach zone [spare_pin_zones $block] {
    lassign $zone x0 y0 x1 y1
    if {[microns [$box xMax]] > $x0 && [microns [$box xMin]] < $x1 && [microns [$box yMax]] > $y0 && [microns [$box yMin]] < $y1} {
      incr halo_spares
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [microns [[$inst getBBox] yMin]] < $core_lly + $port_band_depth} {
    incr halo_spares
  }
}
result [expr {$modules > 0 && $halo_spares == 0}] "$halo_spares spares within $halo um of a macro, in a macro's pin strip, the port band or a blockage"

# Reach: every standard cell within the stated distance of a module's centre
set centres {}
dict for {module insts} $module_cells {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend centres [list [microns [expr {$sum_x / [llength $insts]}]] [microns [expr {$sum_y / [llength $insts]}]]]
}
# Cells between the macros lie above the macro row's lower halo and east of the first pin strip.
set row_bottom ""
set row_west ""
foreach entry $macros {
  set box [[lindex $entry 1] getBBox]
  if {$row_bottom eq "" || [microns [$box yMin]] < $row_bottom} {
    set row_bottom [microns [$box yMin]]
  }
}
foreach zone [spare_pin_zones $block] {
  if {$row_west eq "" || [lindex $zone 0] < $row_west} {
    set row_west [lindex $zone 0]
  }
}
set row_bottom [expr {$row_bottom - $spare_macro_halo}]
set farthest [dict create cells 0.0 channels 0.0 band 0.0]
set beyond [dict create cells 0 channels 0 band 0]
foreach inst $cells {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest ""
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$y > $row_bottom && $x > $row_west} {
    set class channels
  } elseif {$y < $core_lly + $port_band_depth} {
    set class band
  } else {
    set class cells
  }
  set reach [dict get [dict create cells $spare_reach channels $spare_channel_reach band $spare_band_reach] $class]
  if {$nearest eq "" || $nearest > $reach} {
    dict incr beyond $class
  }
  if {$nearest ne "" && $nearest > [dict get $farthest $class]} {
    dict set farthest $class $nearest
  }
}
result [expr {$modules > 0 && [dict get $beyond cells] == 0}] [format "%d cells farther than %.0f um from a spare module (farthest %.1f um)" \
  [dict get $beyond cells] $spare_reach [dict get $farthest cells]]
result [expr {$modules > 0 && [dict get $beyond channels] == 0}] [format "%d cells between the macros farther than %.0f um from a spare module (farthest %.1f um)" \
  [dict get $beyond channels] $spare_channel_reach [dict get $farthest channels]]
result [expr {$modules > 0 && [dict get $beyond band] == 0}] [format "%d cells of the port band farther than %.0f um from a spare module (farthest %.1f um)" \
  [dict get $beyond band] $spare_band_reach [dict get $farthest band]]

# Decap and fill, on the routed database
# Row gaps hold decap, the largest that fits first, and fillers for the rest, all placed before
# detailed routing and clear of the macros' halos and any blockage.
if {$routed} {
  set decaps 0
  set decap_area 0.0
  set fill_area 0.0
  set misplaced_fill 0
  foreach inst $fill {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match DECAP* [$master getName]]} {
      incr decaps
      set decap_area [expr {$decap_area + $area}]
    } else {
      set fill_area [expr {$fill_area + $area}]
    }
    set box [$inst getBBox]
    foreach entry $macros {
      set macro [[lindex $entry 1] getBBox]
      if {[microns [$box xMax]] > [microns [$macro xMin]] - $halo && [microns [$box xMin]] < [microns [$macro xMax]] + $halo &&
          [microns [$box yMax]] > [microns [$macro yMin]] - $halo && [microns [$box yMin]] < [microns [$macro yMax]] + $halo} {
        incr misplaced_fill
      }
    }
    foreach blockage [$block getBlockages] {
      set blocked [$blockage getBBox]
      if {[$box xMax] > [$blocked xMin] && [$box xMin] < [$blocked xMax] && [$box yMax] > [$blocked yMin] && [$box yMin] < [$blocked yMax]} {
        incr misplaced_fill
      }
    }
  }
  result [expr {$decaps > 0}] [format "%d decap cells, %.1f um2 (%.1f%% of the core), and %.1f um2 of fillers" \
    $decaps $decap_area [expr {100 * $decap_area / ($core_width * $core_height)}] $fill_area]
  result [expr {[llength $fill] > 0 && $misplaced_fill == 0}] "$misplaced_fill decap or filler cells within $halo um of a macro or in a blockage"
}

# Pins
set macro_west [lindex $macros 0 0]
foreach edge {south north} {
  set wrong 0
  set order 1
  set layers 1
  set last -1.0
  foreach name $pin_order($edge) {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      incr wrong
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {$layer ni {M3 M5 M7}} {
      set layers 0
    }
    if {($edge eq "south" && $y > 0.5) || ($edge eq "north" && ($y < $die_height - 0.5 || $x > $macro_west))} {
      incr wrong
    }
    if {$x <= $last} {
      set order 0
    }
    set last $x
  }
  result [expr {$wrong == 0}] "[llength $pin_order($edge)] pins on the $edge edge, $wrong misplaced"
  result $order "$edge pins in the order of the pin order file, west to east"
  result $layers "$edge pins on M3, M5 and M7"
}

# Routing layers
# Signals stay on M7 and below: the flow's setting, every pin and every signal wire.
set top_signal [lindex [split $signal_layers -] 1]
result [expr {$top_signal in {M2 M3 M4 M5 M6 M7}}] "signal layers of the flow $signal_layers"
# Signal wires exist only once routed, and are read from the DEF's regular nets.
if {$routed} {
  set high 0
  set wired 0
  set def [open $build/final/ssu.def]
  set in_nets 0
  while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      break
    } elseif {$in_nets} {
      if {[regexp {(ROUTED|NEW) M[1-9] } $line]} {
        incr wired
      }
      if {[regexp {(ROUTED|NEW) M[89] } $line]} {
        incr high
      }
    }
  }
  close $def
  result [expr {$wired > 0}] "$wired routed signal wire segments read from the DEF"
  result [expr {$high == 0}] "$high signal wire segments on M8 or M9"
}

# Scan chains
# Each chain runs from scan_in to scan_out of its number; lengths lie within 2% of each other,
# every scan flop is on a chain, and a lockup latch stands wherever the branch changes.
# The next chain element that a net reaches: a scan flop's SI, a lockup latch's D or the chain's
# scan output, through any buffers and inverters that repair put on the way.
proc chain_load {net output} {
  global block scan_flop
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {[$block findBTerm $output] in [$net getBTerms]} {
        return end
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [regexp $scan_flop $master]) || ($pin eq "D" && [regexp {^DLL} $master])} {
          return $iterm
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          lappend further [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return ""
}

set chained 0
set lengths {}
set open_chains 0
set bare_crossings 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set branch ""
  set latched 0
  set ended 0
  for {set step 0} {$step < 20000 && $net ne "NULL"} {incr step} {
    set found [chain_load $net "scan_out\[$chain\]"]
    if {$found eq "end"} {
      set ended 1
      break
    }
    if {$found eq ""} {
      break
    }
    set inst [$found getInst]
    if {[$found getMTerm] ne "NULL" && [[$found getMTerm] getName] eq "SI"} {
      set next [[$inst findITerm QN] getNet]
      set here [list [clock_root [[$inst findITerm CLK] getNet]] [boundary_cell $inst]]
      if {$branch ne "" && $here ne $branch && !$latched} {
        incr bare_crossings
      }
      set branch $here
      set latched 0
      incr length
    } else {
      set next [[$inst findITerm Q] getNet]
      set latched 1
    }
    set net $next
  }
  if {!$ended} {
    incr open_chains
  }
  lappend lengths $length
  incr chained $length
}
set scan_flops 0
foreach inst $cells {
  if {[regexp $scan_flop [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
result [expr {$open_chains == 0}] "$scan_chains chains from scan_in to scan_out, $open_chains open"
result [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result [expr {$shortest > 0 && $longest <= 1.02 * $shortest}] "chains of $shortest to $longest flops (within 2%)"
result [expr {$bare_crossings == 0}] "$bare_crossings branch crossings without a lockup latch"

close $report
if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
