# Bump array over the block
# Bumps stand on a 50 um grid, VDD and VSS alternating as a checkerboard, each under a 25 um
# pad (half the pitch). The chip chooses where the array falls on the block, so the drop is
# judged at every alignment, and sign-off feeds the grid at the worst one that the sweep found
# (runs/ir_alignment.tsv, make ir-sweep).
set bump_pitch 50.0
set bump_pad 25.0

# Signed-off alignment
# A site of the array stands at (x, y) um from the die's lower-left corner, and VDD takes the
# sites whose column and row from it add up to an even or an odd number.
set bump_origin {12 13}
set bump_vdd_sites even

# Pads over the die at one alignment
# Returns {net column row x y x0 y0 x1 y1} for each pad, its site and its extent clipped to the
# die. A pad partly over the die feeds only its part over the die, and one wholly off the die
# feeds nothing, since the chip's metal around the block is not part of this model.
proc bump_pads {die_width die_height origin vdd_sites} {
  global bump_pitch bump_pad
  lassign $origin origin_x origin_y
  set half [expr {$bump_pad / 2}]
  set first_column [expr {int(floor((-$half - $origin_x) / $bump_pitch))}]
  set last_column [expr {int(ceil(($die_width + $half - $origin_x) / $bump_pitch))}]
  set first_row [expr {int(floor((-$half - $origin_y) / $bump_pitch))}]
  set last_row [expr {int(ceil(($die_height + $half - $origin_y) / $bump_pitch))}]
  set parity [expr {$vdd_sites eq "even" ? 0 : 1}]
  set pads {}
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set x [expr {$origin_x + $column * $bump_pitch}]
      set y [expr {$origin_y + $row * $bump_pitch}]
      set x0 [expr {max($x - $half, 0.0)}]
      set y0 [expr {max($y - $half, 0.0)}]
      set x1 [expr {min($x + $half, $die_width)}]
      set y1 [expr {min($y + $half, $die_height)}]
      if {$x1 <= $x0 || $y1 <= $y0} {
        continue
      }
      set net [expr {($column + $row - $parity) % 2 == 0 ? "VDD" : "VSS"}]
      lappend pads [list $net $column $row $x $y $x0 $y0 $x1 $y1]
    }
  }
  return $pads
}

# Feed points of one pad
# A pad feeds every M9 strap of its net whose centre line lies under it, at points 5 um apart
# along the strap, five under a whole pad. A pad cut by the die's edge or by the straps' ends
# keeps only the points that stand over a strap, so a sliver feeds nothing rather than a full
# point. Straps are {x y0 y1} in um.
proc bump_feed_points {pad straps} {
  lassign $pad net column row centre_x centre_y x0 y0 x1 y1
  set points {}
  foreach strap $straps {
    lassign $strap x strap_y0 strap_y1
    if {$x < $x0 || $x > $x1} {
      continue
    }
    set low [expr {max($y0, $strap_y0)}]
    set high [expr {min($y1, $strap_y1)}]
    if {$high < $low} {
      continue
    }
    set along {}
    foreach offset {-10 -5 0 5 10} {
      set y [expr {$centre_y + $offset}]
      if {$y >= $low && $y <= $high} {
        lappend along $y
      }
    }
    foreach y $along {
      lappend points [list $x $y]
    }
  }
  return $points
}
