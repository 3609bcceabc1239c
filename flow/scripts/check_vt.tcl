# Share of SLVT cells in the final design, against the specification's 35%
source [file join [file dirname [info script]] common.tcl]

read_db $build/final/ssu.odb
set block [ord::get_db_block]

# With VT_FAULT set, two in five logic cells are moved to their SLVT twins in memory first,
# so the check can be seen to fail on a design that breaks the limit.
set fault [expr {[info exists ::env(VT_FAULT)] && $::env(VT_FAULT) ne ""}]

set counts [dict create L 0 R 0 SL 0]
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    continue
  }
  if {$fault && $flavour ne "SL" && [incr index] % 5 < 2} {
    set twin [[ord::get_db] findMaster [regsub {_(L|R)$} [$master getName] _SL]]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      set flavour SL
    }
  }
  dict incr counts $flavour
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set share [expr {100.0 * [dict get $counts SL] / $total}]
set line [format "%s SLVT %d of %d cells, %.1f%% (35%% at most); LVT %d, RVT %d" \
  [expr {$share <= 35.0 ? "PASS" : "FAIL"}] [dict get $counts SL] $total $share \
  [dict get $counts L] [dict get $counts R]]
puts $line
set report [open $build/check_vt.rpt w]
puts $report $line
close $report

if {$share > 35.0} {
  exit 1
}
