# Landing gates on the placed design, one mode a run
source [file join [file dirname [info script]] common.tcl]

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set stage [expr {[info exists ::env(GATES_STAGE)] ? $::env(GATES_STAGE) : "7_place"}]
read_db $build/$stage.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
file mkdir $build/reports
set report [open $build/reports/check_gates_$mode.rpt w]

proc result {pass text {details {}}} {
  global report failures mode
  set line "[expr {$pass ? "PASS" : "FAIL"}] $mode: $text"
  puts $report $line
  puts $line
  foreach detail [lrange $details 0 19] {
    puts $report "    $detail"
    puts "    $detail"
  }
  if {[llength $details] > 20} {
    puts $report "    ... [expr {[llength $details] - 20}] more"
  }
  if {!$pass} {
    incr failures
  }
}

proc microns {value} {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}

# Object queries that find nothing
# Every get_* of the constraints is wrapped while they are read, so that a query that comes
# back empty is listed, -quiet or not. read_sdc runs each command apart, without a file, while
# the procs of the sourced port budget script keep theirs, so their own queries are not counted.
set sdc_path [file normalize $sdc_file]
set empty_queries {}
set max_delay_sources {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list sdc_COMMAND {*}$args]]
    if {[llength $found] == 0} {
      set caller [info frame -1]
      set file [expr {[dict exists $caller file] ? [file normalize [dict get $caller file]] : ""}]
      if {$file eq $::sdc_path || $file eq ""} {
        lappend ::empty_queries "COMMAND [string range $args 0 120]"
      }
    }
    return $found
  }]
}

# Ports that a set_max_delay bounds, as the asynchronous resets are, need no input delay.
rename set_max_delay sdc_set_max_delay
proc set_max_delay {args} {
  set from [lsearch -exact $args -from]
  if {$from >= 0} {
    foreach object [lindex $args $from+1] {
      if {![catch {get_full_name $object} name] && [sdc_get_ports -quiet $name] ne ""} {
        lappend ::max_delay_sources $name
      }
    }
  }
  uplevel 1 [list sdc_set_max_delay {*}$args]
}

read_sdc $sdc_file
source $platform/setRC.tcl

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins set_max_delay} {
  rename $command {}
  rename sdc_$command $command
}
result [expr {[llength $empty_queries] == 0}] \
  "[llength $empty_queries] constraint queries that match nothing" $empty_queries

# Unconstrained endpoints
# check_setup runs all its checks; every finding fails, except inputs without a delay that a
# set_max_delay bounds from the port.
sta::redirect_string_begin
check_setup -verbose
set findings [sta::redirect_string_end]
set problems {}
set category ""
foreach line [split $findings \n] {
  if {[regexp {^Warning: (.*)$} $line -> category]} {
    set listed {}
    if {![regexp {input ports? missing set_input_delay} $category]} {
      lappend problems $category
    }
  } elseif {[regexp {^\s+(\S.*)$} $line -> name]} {
    if {[regexp {input ports? missing set_input_delay} $category]} {
      if {$name ni $max_delay_sources} {
        lappend problems "input $name without a delay or a bound"
      }
    } else {
      lappend problems "  $name"
    }
  } elseif {[string trim $line] ne ""} {
    lappend problems $line
  }
}
result [expr {[llength $problems] == 0}] "check_setup: unconstrained endpoints, clocks, loops" $problems

# Macros
# Each is fixed, inside the core, on the manufacturing grid, its origin on the site grid
# across and its M4 pins on M4 tracks, and it overlaps no other macro or placed cell.
set core [$block getCoreArea]
set manufacturing_grid [$tech getManufacturingGrid]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m4 [$tech findLayer M4]
set m4_tracks [$block findTrackGrid $m4]
set m4_origin [lindex [$m4_tracks getGridY] 0]
set m4_pitch [expr {[lindex [$m4_tracks getGridY] 1] - $m4_origin}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set unfixed {}
set outside {}
set off_grid {}
set overlaps {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend unfixed "$name [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside "$name at ([microns [$box xMin]], [microns [$box yMin]])"
  }
  lassign [$inst getLocation] x y
  set reasons {}
  if {$x % $manufacturing_grid || $y % $manufacturing_grid} {
    lappend reasons "off the manufacturing grid"
  }
  if {($x - [$core xMin]) % $site_width} {
    lappend reasons "off the site grid"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [$iterm getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_pitch} {
      lappend reasons "pins off the M4 tracks"
      break
    }
  }
  if {[llength $reasons]} {
    lappend off_grid "$name at ([microns $x], [microns $y]): [join $reasons {, }]"
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    if {[[$other getMaster] isBlock] && [$other getName] < [$inst getName]} {
      continue
    }
    set near [$other getBBox]
    if {[$near xMax] > [$box xMin] && [$near xMin] < [$box xMax] &&
        [$near yMax] > [$box yMin] && [$near yMin] < [$box yMax]} {
      lappend overlaps "[$inst getName] and [$other getName]"
    }
  }
}
result [expr {[llength $macros] > 0}] "[llength $macros] macros"
result [expr {[llength $unfixed] == 0}] "[llength $unfixed] macros not placed and fixed" $unfixed
result [expr {[llength $outside] == 0}] "[llength $outside] macros outside the core" $outside
result [expr {[llength $off_grid] == 0}] "[llength $off_grid] macros off the grid" $off_grid
result [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlaps with macros" $overlaps

# Supplies
# Every supply pin of every instance is on the net of its kind, and each net's grid reaches
# every cell and macro pin.
set wrong_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set expected [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $expected || [$net getSigType] ne $kind} {
      set on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
      lappend wrong_supply "[$inst getName]/[[$iterm getMTerm] getName] on $on"
    }
  }
}
result [expr {[llength $wrong_supply] == 0}] "[llength $wrong_supply] supply pins off VDD and VSS" $wrong_supply

# The platform gives M8 and M9 no resistance, which stops the grid analysis; these are the
# values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net} message]
  result [expr {!$failed}] "check_power_grid on $net" [expr {$failed ? [list $message] : {}}]
}

# Names
# A Verilog netlist cannot hold an instance and a net of one name.
set net_names {}
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
set shared {}
foreach inst [$block getInsts] {
  if {[dict exists $net_names [$inst getName]]} {
    lappend shared [$inst getName]
  }
}
result [expr {[llength $shared] == 0}] "[llength $shared] names shared by an instance and a net" $shared

close $report
if {$failures} {
  puts "check_gates: $failures failed in mode $mode"
  exit 1
}
