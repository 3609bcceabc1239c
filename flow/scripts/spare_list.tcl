# Spare list of a revision, with the use of each spare
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A spare is used when it drives a net, which the list names. A free spare has its inputs on the
# module's tie net and its output open; the tie cell serves the module's free inputs.
set rows {}
set counts [dict create free 0 used 0 tie 0]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> module]} {
    continue
  }
  set tie_net [$block findNet ${module}_tie_low]
  set state free
  set serves "-"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] eq $tie_net} {
        set state tie
      } else {
        set state used
        set serves [[$iterm getNet] getName]
      }
    }
  }
  dict incr counts $state
  lassign [$inst getLocation] x y
  lappend rows [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s" $module [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] $state $serves]
}
if {[llength $rows] == 0} {
  error "spare_list: no spare cells in the database"
}

set out [open $::env(SPARE_LIST) w]
puts $out "module\tinstance\tcell\tx_um\ty_um\torientation\tstate\tdrives"
puts $out [join [lsort $rows] \n]
close $out
puts "spare_list: [llength $rows] cells, [dict get $counts used] used, [dict get $counts free] free, [dict get $counts tie] tie cells"
