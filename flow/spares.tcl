# Spare cells in the base layers
# One module holds what a small metal-only fix of this design needs: a gated register bit (a
# flop and an AND-OR or a clock gate), a changed compare term (an XOR and a NAND or NOR), or a
# port value held one more cycle (a flop and an AND-OR). All are RVT. A swap to LVT or SLVT
# changes the implant layers, so it is no metal-only step, and a fix that needs speed takes a
# nearer module or a spare buffer. Inputs are tied low through the module's own tie cell, outputs
# are left open.
set spare_cells {
  flop       SDFHx1_ASAP7_75t_R  2
  clock_gate ICGx1_ASAP7_75t_R   1
  inverter   INVx2_ASAP7_75t_R   2
  buffer     BUFx2_ASAP7_75t_R   2
  nand       NAND2x1_ASAP7_75t_R 2
  nor        NOR2x1_ASAP7_75t_R  2
  and_or     AO21x1_ASAP7_75t_R  1
  or_and     OA21x2_ASAP7_75t_R  1
  xor        XOR2x2_ASAP7_75t_R  1
}
set spare_tie TIELOx1_ASAP7_75t_R

# Lattice
# Tiles of about 20 um over the core, one module at the centre of each that holds rows. A tile
# where the conflict matrix, the merge or the write buffer tags keep 100 registers or more is
# split in two across x, since a fix there is likely and its wires should stay short.
set spare_pitch 20.0
set spare_dense_units {u_conflict.* u_merge.* u_wbuf.tag*}
set spare_dense_registers 100

# Strip kept clear in front of a macro's pin edge
set spare_pin_clearance 10.0
set spare_macro_halo 1.08

# Strips in front of every macro's pin edge, as {x0 y0 x1 y1} in um. The pin edge is the side
# that the macro's signal pins lie on; the strip stops at the next macro on that side.
proc spare_pin_zones {block} {
  global spare_pin_clearance spare_macro_halo
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list $inst [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set zones {}
  foreach macro $macros {
    lassign $macro inst x0 y0 x1 y1
    set pins_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set pins_x [expr {$pins_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      incr pins
    }
    if {$pins == 0} {
      continue
    }
    set west [expr {$pins_x / $pins < ($x0 + $x1) / 2}]
    set reach $spare_pin_clearance
    foreach other $macros {
      lassign $other other_inst ox0 oy0 ox1 oy1
      if {$other_inst eq $inst || $oy1 <= $y0 || $oy0 >= $y1} {
        continue
      }
      if {$west && $ox1 <= $x0} {
        set reach [expr {min($reach, $x0 - $ox1)}]
      } elseif {!$west && $ox0 >= $x1} {
        set reach [expr {min($reach, $ox0 - $x1)}]
      }
    }
    set bottom [expr {$y0 - $spare_macro_halo}]
    set top [expr {$y1 + $spare_macro_halo}]
    if {$west} {
      lappend zones [list [expr {$x0 - $reach}] $bottom $x0 $top]
    } else {
      lappend zones [list $x1 $bottom [expr {$x1 + $reach}] $top]
    }
  }
  return $zones
}

# Every standard cell stands within this distance of a module's centre, measured along x plus y:
# half a tile each way (20.2 um) and up to 2 um where a tap or a pin strip moved the module.
# Cells between the macros, which are the macros' hold buffers and clock gates, have their
# modules in the row below the macros: 18.4 um below the top row, up to half a tile across and
# 2 um for the move.
set spare_reach 22.0
set spare_channel_reach 31.0

# Cells of the port band have their modules just north of it: 17.4 um up, half a tile across
# and 1.5 um for the move.
set spare_band_reach 29.0

# Spare flops take their clock from a leaf of the core tree (see doc/spec.rst, Spare cells).
set spare_clocked_pin CLK
