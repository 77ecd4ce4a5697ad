# Placement of the spine, with the MAC lane registers at the west end and each column's registers under its partition

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN)
source $::env(FLOW_PLATFORM)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/top/figures.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set spine_bottom [dict get $figures spine_bottom]
set spine_top [dict get $figures spine_top]

# Regions. Members are found by the module names that synthesis keeps on the
# registers; the unnamed logic between them follows its nets.
proc make_region {block micron name box pattern} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
    [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "region $name: no instance matches $pattern"
  }
  puts [format "place: region %-8s %4d instances in (%.3f %.3f) (%.3f %.3f)" $name $members $x0 $y0 $x1 $y1]
  return $region
}

# The MAC lane registers face the west-edge pins.
set lane_width 17.28
set regions [list [make_region $block $micron lanes [list 0 $spine_bottom $lane_width $spine_top] {lane*.u_lane.*}]]

# Each column's registers sit in a band along its partition's spine-side edge,
# the top of the spine for the upper row and its bottom for the lower row.
set band 8.64
for {set column 0} {$column < 4} {incr column} {
  set x0 [expr {[dict get $figures margin_west] + $column * [dict get $figures column_pitch]}]
  set x1 [expr {$x0 + [dict get $figures phy_width]}]
  lappend regions [make_region $block $micron column$column \
    [list $x0 [expr {$spine_top - $band}] $x1 $spine_top] "u_col$column.*"]
  set lower [expr {$column + 4}]
  lappend regions [make_region $block $micron column$lower \
    [list $x0 $spine_bottom $x1 [expr {$spine_bottom + $band}]] "u_col$lower.*"]
}

# Placement. The spine holds few cells for its area, so the density target
# only keeps clusters from piling up.
global_placement -density 0.5 -pad_left 1 -pad_right 1
detailed_placement
check_placement -verbose

# Members outside their regions
set outside 0
foreach region $regions {
  set box [lindex [$region getBoundaries] 0]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      lassign [$inst getLocation] x y
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
        incr outside
      }
    }
  }
}
puts "place: $outside region members outside their region"

source flow/common/save.tcl
