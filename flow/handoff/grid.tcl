# Supply grid of one routed level as tables, and at the top its pins, bumps and partition landings

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
file mkdir $out $work

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $micron}]
set die_height [expr {[$die dy] / $micron}]

proc um {value} {
  return [format %.3f [expr {$value / $::micron}]]
}

# Layers of the grid: width, length, pitch, first centre and count of the straps of each net
set layers [open $work/grid_layers_$level.csv w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "grid: $level has no net $net_name"
  }
  set groups [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set horizontal [expr {[$box getDX] >= [$box getDY]}]
      set width [expr {$horizontal ? [$box getDY] : [$box getDX]}]
      set length [expr {$horizontal ? [$box getDX] : [$box getDY]}]
      # Pads of the via stacks are no straps.
      if {$length < 4 * $width || $length < $micron / 2} continue
      set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      set key [list [[$box getTechLayer] getName] [expr {$horizontal ? "horizontal" : "vertical"}] $width \
        [expr {round($length / $micron)}]]
      dict set groups $key $centre 1
    }
  }
  foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key layer direction width length
    set centres [lsort -integer [dict keys [dict get $groups $key]]]
    set steps [dict create]
    for {set index 1} {$index < [llength $centres]} {incr index} {
      dict incr steps [expr {[lindex $centres $index] - [lindex $centres $index-1]}]
    }
    set pitch ""
    if {[dict size $steps]} {
      set pitch [um [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]]
    }
    puts $layers [join [list $level $net_name $layer $direction [um $width] $length $pitch \
      [um [lindex $centres 0]] [llength $centres]] ,]
  }
}
close $layers
puts "grid: supply layers of $level in $work/grid_layers_$level.csv"

if {$level eq "fxs_top"} {
  source [file dirname [info script]]/grid_top.tcl
}
