# SRAM banks of fxs_phy

set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $floorplan(macros.master)} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != $floorplan(macros.count)} {
  error "macros: found [llength $banks] $floorplan(macros.master), expected $floorplan(macros.count)"
}

# Two banks stand at the west edge with their pins facing east and two at the east edge
# facing west, each pair stacked and centred between the ingress band in the south and the
# output band in the north. Flush with the core's edge, they leave no short rows beside them.
set bank_width $floorplan(macro_width_um)
set bank_height $floorplan(macro_height_um)
set stack [expr {2 * $bank_height + $floorplan(macros.stack_gap_um)}]
set lower_y [expr {round(($height - $stack) / 2 / $row_height) * $row_height}]
set upper_y [expr {$lower_y + $bank_height + $floorplan(macros.stack_gap_um)}]

set places [list \
  [list 0 $lower_y $floorplan(macros.west_orientation)] \
  [list 0 $upper_y $floorplan(macros.west_orientation)] \
  [list [expr {$width - $bank_width}] $lower_y $floorplan(macros.east_orientation)] \
  [list [expr {$width - $bank_width}] $upper_y $floorplan(macros.east_orientation)]]

foreach bank $banks place $places {
  lassign $place x y orientation
  place_macro -macro_name $bank -location [list $x $y] -orientation $orientation -exact
  [$block findInst $bank] setPlacementStatus LOCKED
}
