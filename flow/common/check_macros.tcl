# Macros fixed inside the core, on the manufacturing grid, with no overlap

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![$inst isFixed]} {
    error "macros: $name is not fixed"
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $corners x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    error "macros: $name lies outside the core"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid || $origin_y % $grid} {
    error "macros: $name is off the manufacturing grid"
  }
  foreach {other other_corners} $macro_boxes {
    lassign $other_corners a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      error "macros: $name overlaps $other"
    }
  }
  lappend macro_boxes $name $corners
}
puts "macros: [expr {[llength $macro_boxes] / 2}] placed legally"
