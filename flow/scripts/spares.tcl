# Spare modules on a lattice over the standard-cell area
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_common.tcl]
source $::env(FLOW_DIR)/spares.tcl
load_stage 6_scan_stitch

set_thread_count $::env(PLACE_THREADS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_width [expr {[microns [$core xMax]] - $core_llx}]
set core_height [expr {[microns [$core yMax]] - $core_lly}]
set columns [expr {max(1, round($core_width / $spare_pitch))}]
set tile_rows [expr {max(1, round($core_height / $spare_pitch))}]
set tile_width [expr {$core_width / $columns}]
set tile_height [expr {$core_height / $tile_rows}]

# Row segments and blockages
# Rows already stop short of every macro's halo. Placement blockages, should the floorplan
# gain any, are kept out as well.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$row getOrient]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Taps stand fixed in every row.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    lappend blockages [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

# Port band
# The band along the south edge holds the port registers and their buffers at up to 65%, so the
# modules of its tiles stand just north of it.
lappend blockages [list $core_llx $core_lly [expr {$core_llx + $core_width}] [expr {$core_lly + $port_band_depth}]]

# Macro pin channels
# The wires into a macro's pin edge and the hold buffers on its inputs crowd the strip in front
# of that edge, so no module stands there: the strip runs the macro's height, halo included, and
# reaches the facing macro or the clearance, whichever is nearer.
foreach zone [spare_pin_zones $block] {
  lappend blockages $zone
}

# Registers of the dense units in each tile
foreach inst [$block getInsts] {
  if {![regexp $scan_flop [[$inst getMaster] getName]]} {
    continue
  }
  foreach pattern $spare_dense_units {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      set column [expr {min($columns - 1, int(([microns $x] - $core_llx) / $tile_width))}]
      set tile_row [expr {min($tile_rows - 1, int(([microns $y] - $core_lly) / $tile_height))}]
      incr dense_registers($column,$tile_row)
      break
    }
  }
}

# Module footprint
# The cells go in two rows, flops and inverters in the lower, the rest with the tie cell in the
# upper, each row centred on the module's point.
set lower {}
set upper {}
foreach {role master_name count} $spare_cells {
  for {set index 0} {$index < $count} {incr index} {
    set name [expr {$count > 1 ? "${role}_$index" : $role}]
    if {$role in {flop inverter}} {
      lappend lower [list $name $master_name]
    } else {
      lappend upper [list $name $master_name]
    }
  }
}
lappend upper [list tie $spare_tie]
proc row_width {cells} {
  global db
  set width 0
  foreach cell $cells {
    incr width [[$db findMaster [lindex $cell 1]] getWidth]
  }
  microns $width
}
set footprint [expr {max([row_width $lower], [row_width $upper])}]
set row_height 0.27

# Free intervals of each row
# A row's sites minus taps, blockages and pin strips, keyed by the row's bottom in sites of
# 0.054 um; each interval is {first last orient} in sites.
set site 0.054
set free_rows [dict create]
foreach segment $segments {
  lassign $segment x1 y1 x2 y2 orient
  set key [expr {round($y1 / $row_height)}]
  set intervals [list [list [expr {round($x1 / $site)}] [expr {round($x2 / $site)}] $orient]]
  foreach box $blockages {
    lassign $box bx1 by1 bx2 by2
    if {$by1 >= $y2 - 0.001 || $by2 <= $y1 + 0.001} {
      continue
    }
    set cut_first [expr {int(floor($bx1 / $site + 1e-6))}]
    set cut_last [expr {int(ceil($bx2 / $site - 1e-6))}]
    set kept {}
    foreach interval $intervals {
      lassign $interval first last row_orient
      if {$cut_last <= $first || $cut_first >= $last} {
        lappend kept $interval
        continue
      }
      if {$cut_first > $first} {
        lappend kept [list $first $cut_first $row_orient]
      }
      if {$cut_last < $last} {
        lappend kept [list $cut_last $last $row_orient]
      }
    }
    set intervals $kept
  }
  dict lappend free_rows $key {*}$intervals
}

# Nearest free spot to a point
# The lower-left corner of the module where a row and the row above it are both free over the
# footprint, nearest the point along x plus y.
proc nearest_spot {x y} {
  global free_rows footprint site row_height
  set width [expr {int(ceil($footprint / $site))}]
  set target [expr {$x / $site - $width / 2.0}]
  set best ""
  dict for {key lower} $free_rows {
    if {![dict exists $free_rows [expr {$key + 1}]]} {
      continue
    }
    set row_y [expr {$key * $row_height}]
    foreach low $lower {
      lassign $low low_first low_last lower_orient
      foreach high [dict get $free_rows [expr {$key + 1}]] {
        lassign $high high_first high_last upper_orient
        set first [expr {max($low_first, $high_first)}]
        set last [expr {min($low_last, $high_last)}]
        if {$last - $first < $width} {
          continue
        }
        set left [expr {min(max(round($target), $first), $last - $width)}]
        set distance [expr {abs(($left + $width / 2.0) * $site - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance [expr {$left * $site}] $row_y $lower_orient $upper_orient]
        }
      }
    }
  }
  return [lrange $best 1 end]
}

# Take a placed module's sites out of both rows, so that no later module lands on them.
proc reserve {left bottom} {
  global free_rows footprint site row_height
  set cut_first [expr {round($left / $site)}]
  set cut_last [expr {$cut_first + int(ceil($footprint / $site))}]
  set key [expr {round($bottom / $row_height)}]
  foreach row [list $key [expr {$key + 1}]] {
    set kept {}
    foreach interval [dict get $free_rows $row] {
      lassign $interval first last orient
      if {$cut_last <= $first || $cut_first >= $last} {
        lappend kept $interval
        continue
      }
      if {$cut_first > $first} {
        lappend kept [list $first $cut_first $orient]
      }
      if {$cut_last < $last} {
        lappend kept [list $cut_last $last $orient]
      }
    }
    dict set free_rows $row $kept
  }
}

# Lattice points
set points {}
set dense_tiles 0
for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {$core_llx + $column * $tile_width}]
    set y0 [expr {$core_lly + $tile_row * $tile_height}]
    set y [expr {$y0 + $tile_height / 2}]
    set registers [expr {[info exists dense_registers($column,$tile_row)] ? $dense_registers($column,$tile_row) : 0}]
    if {$registers >= $spare_dense_registers} {
      incr dense_tiles
      lappend points [list [expr {$x0 + $tile_width / 4}] $y $column $tile_row dense]
      lappend points [list [expr {$x0 + 3 * $tile_width / 4}] $y $column $tile_row dense]
    } else {
      lappend points [list [expr {$x0 + $tile_width / 2}] $y $column $tile_row base]
    }
  }
}

# Modules
set tie_master [$db findMaster $spare_tie]
set core_clock [[[$block findInst u_clock_mux.u_merge] findITerm Y] getNet]
set module 0
set lattice [open $reports/6_spares_lattice.tsv w]
puts $lattice "module\tcolumn\trow\tkind\ttarget_x\ttarget_y\tx\ty"
foreach point $points {
  lassign $point x y column tile_row kind
  set spot [nearest_spot $x $y]
  if {$spot eq ""} {
    puts "spares: no free spot near ($x, $y)"
    continue
  }
  lassign $spot left bottom lower_orient upper_orient
  reserve $left $bottom
  set prefix [format "spare_%02d" $module]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  $tie_net setSigType SIGNAL
  foreach cells [list $lower $upper] row_y [list $bottom [expr {$bottom + $row_height}]] orient [list $lower_orient $upper_orient] {
    set width [row_width $cells]
    set cursor [expr {$left + 0.054 * round(($footprint - $width) / 2 / 0.054)}]
    foreach cell $cells {
      lassign $cell name master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient $orient
      $inst setLocation [expr {round($cursor * $dbu)}] [expr {round($row_y * $dbu)}]
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + [microns [$master getWidth]]}]
      if {$master eq $tie_master} {
        [$inst findITerm L] connect $tie_net
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq $spare_clocked_pin && [regexp $scan_flop $master_name]} {
          $iterm connect $core_clock
        } else {
          $iterm connect $tie_net
        }
      }
    }
  }
  puts $lattice [format "%s\t%d\t%d\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $prefix $column $tile_row $kind $x $y $left $bottom]
  incr module
}
close $lattice
global_connect
puts [format "spares: %d modules, %d dense tiles split, %d x %d tiles of %.2f x %.2f um, footprint %.2f um" \
  $module $dense_tiles $columns $tile_rows $tile_width $tile_height $footprint]

# Held in place
# The spares stand on free sites and are fixed, so that legalisation, later placement and
# repair work round them. Only the flops stay free of dont_touch, since the tree builder must
# hang them on a leaf.
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  $inst setPlacementStatus FIRM
  if {![regexp $scan_flop [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
detailed_placement
foreach net [$block getNets] {
  if {[string match spare_*_tie_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
check_placement

save_stage 6_spares
