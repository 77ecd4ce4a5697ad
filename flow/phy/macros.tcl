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

# The banks' pins run along their edge on one layer, and the router reaches them only on that
# layer's tracks, so each bank's y is a whole number of track pitches from the pins' phase.
set master [[ord::get_db] findMaster $floorplan(macros.master)]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} break
}
set pin_shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
set pin_centre [expr {([$pin_shape yMin] + [$pin_shape yMax]) / 2}]
set track_y [[$block findTrackGrid [$pin_shape getTechLayer]] getGridY]
set track_pitch [expr {[lindex $track_y 1] - [lindex $track_y 0]}]
set track_phase [expr {([lindex $track_y 0] - $pin_centre) % $track_pitch}]
set lower_steps [expr {round((($height - $stack) / 2 * 1000 - $track_phase) / $track_pitch)}]
set lower_y [expr {($lower_steps * $track_pitch + $track_phase) / 1000.0}]
set gap_steps [expr {int(ceil(($bank_height + $floorplan(macros.stack_gap_um)) * 1000 / $track_pitch))}]
set upper_y [expr {$lower_y + $gap_steps * $track_pitch / 1000.0}]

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
