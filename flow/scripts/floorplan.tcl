# Floorplan: outline, rows, macros, taps and pins
source [file join [file dirname [info script]] common.tcl]
source $::env(FLOW_DIR)/pin_order.tcl

read_views
read_verilog $build/1_synth.v
link_design ssu
read_sdc $sdc_file
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The die is a 2:1 rectangle on the row grid, and the core inside it holds the synthesized cells
# and macros at 52%. Rows are 0.27 um and sites 0.054 um, so a die of n rows by 2n row heights
# is exactly 2:1 on both grids.
set utilization 0.52
set site_width 0.054
set row_height 0.27

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {$cell_area / $utilization}]
set core_width [expr {$site_width * round(sqrt(2.0 * $core_area) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
set margin_rows 6

# The RTL is frozen, so the outline no longer follows the netlist. These are the core and the
# die that the rule above gave for the frozen netlist (10,577 um2 of cells and macros at 51.9%):
# 386 rows of die, and a core one site narrower than the 2:1 core first frozen, so that its
# side margins are whole sites.
set frozen_outline {201.636 100.980 208.440 104.220}
if {[llength $frozen_outline]} {
  lassign $frozen_outline core_width core_height die_width die_height
} else {
  set die_height [expr {$core_height + 2 * $margin_rows * $row_height}]
  set die_width [expr {2 * $die_height}]
}
set core_llx [expr {$site_width * round(($die_width - $core_width) / 2 / $site_width)}]
set core_lly [expr {$row_height * round(($die_height - $core_height) / 2 / $row_height)}]
puts [format "Floorplan: cells and macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]
set outline [open $build/2_floorplan_outline.tsv w]
puts $outline "synthesized_area_um2\tcore_width_um\tcore_height_um\tutilization"
puts $outline [format "%.2f\t%.3f\t%.3f\t%.4f" $cell_area $core_width $core_height \
  [expr {$cell_area / ($core_width * $core_height)}]]
close $outline

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly [expr {$core_llx + $core_width}] [expr {$core_lly + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Macros
# The register files stand flush with the north edge of the core, over its centre and east,
# in mirrored pairs whose pin edges face each other across a channel for hold buffers. The odd
# macro is the westmost and faces west. Backs abut, as the macros have no pins there.
set macro_channel 10.0
set macro_by_name [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    dict set macro_by_name [$inst getName] $inst
  }
}
set macros [lmap name [lsort -dictionary [dict keys $macro_by_name]] {dict get $macro_by_name $name}]
if {[llength $macros] != 13} {
  error "floorplan: expected 13 register file macros, found [llength $macros]"
}

# Macro steps are whole sites, so that abutting backs stay apart after snapping.
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set macro_step [expr {$site_width * ceil($macro_width / $site_width)}]
set channel_step [expr {$site_width * ceil($macro_channel / $site_width)}]
set pair_step [expr {2 * $macro_step + $channel_step}]

# The M4 pins of the macro sit on the M4 track grid when its origin is a multiple of 0.048 um.
set macro_y [expr {0.048 * floor(($core_ury - $macro_height) / 0.048)}]

set x [expr {$site_width * floor(($core_urx - $macro_step - 6 * $pair_step - $core_llx) / $site_width) + $core_llx}]
set spots [list [list $x R0]]
set x [expr {$x + $macro_step}]
for {set pair 0} {$pair < 6} {incr pair} {
  lappend spots [list $x MY] [list [expr {$x + $macro_step + $channel_step}] R0]
  set x [expr {$x + $pair_step}]
}

foreach inst $macros spot $spots {
  lassign $spot x orientation
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
set macro_row_west [expr {[[[lindex $macros 0] getBBox] xMin] / double($dbu)}]

# Rows and taps
# Rows stop 1.08 um short of every macro, which keeps the pin edges free for the router.
set macro_halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Pins alternate over M3, M5 and M7, so that pins of one layer stand three apart (two tracks of
# M7 at least). The south pins span the core's width; the north pins the free west part.
set pin_layers {M3 M5 M7}

foreach pin [concat $pin_order(south) $pin_order(north)] {
  incr ordered($pin)
}
set missing {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![info exists ordered($port)]} {
    lappend missing $port
  }
  unset -nocomplain ordered($port)
}
if {[llength $missing] || [array size ordered]} {
  error "floorplan: pin order and ports differ; not ordered: $missing; not ports: [array names ordered]"
}

set pin_margin 0.5
foreach edge {south north} {
  set pins $pin_order($edge)
  set west [expr {$core_llx + $pin_margin}]
  if {$edge eq "south"} {
    set east [expr {$core_urx - $pin_margin}]
    set y 0
  } else {
    set east [expr {$macro_row_west - $macro_halo - $pin_margin}]
    set y $die_height
  }
  set pitch [expr {($east - $west) / ([llength $pins] - 1)}]
  set index 0
  foreach pin $pins {
    set x [expr {$west + $index * $pitch}]
    place_pin -pin_name $pin -layer [lindex $pin_layers [expr {$index % 3}]] \
      -location [list $x $y] -force_to_die_boundary
    incr index
  }
  puts [format "Floorplan: %d pins on the %s edge, %.1f nm apart" [llength $pins] $edge [expr {1000 * $pitch}]]
}

save_stage 2_floorplan
