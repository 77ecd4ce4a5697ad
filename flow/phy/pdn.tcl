# Supply grid of fxs_phy

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 and M2 rails, M5 straps, and M6 straps that are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $floorplan(grid.pin_layer)
add_pdn_stripe -grid core -layer M1 -width $floorplan(grid.rail_width_um) \
  -pitch $floorplan(grid.rail_pitch_um) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $floorplan(grid.rail_width_um) \
  -pitch $floorplan(grid.rail_pitch_um) -offset 0 -followpins
add_pdn_stripe -grid core -layer $floorplan(grid.strap_layer) -width $floorplan(grid.strap_width_um) \
  -spacing $floorplan(grid.strap_spacing_um) -pitch $floorplan(grid.strap_pitch_um) \
  -offset $floorplan(grid.strap_offset_um)

# M6 pins, symmetric about the centre line net by net: VDD centres on the centre line and
# every pitch from it, VSS centres half a pitch away, each as far out as the keep-out allows.
# Offsets count from the core's lower edge.
set pin_pitch $floorplan(grid.pin_pitch_um)
set pin_width $floorplan(grid.pin_width_um)
set centre [expr {$height / 2}]
set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / 1000.0}]
set reach [expr {$centre - $floorplan(grid.edge_keepout_um) - $pin_width / 2}]
foreach net {VDD VSS} phase {0.0 0.5} {
  set steps [expr {int(floor($reach / $pin_pitch - $phase))}]
  set lowest [expr {$centre - ($steps + $phase) * $pin_pitch}]
  set count [expr {2 * $steps + ($phase == 0.0 ? 1 : 2)}]
  add_pdn_stripe -grid core -layer $floorplan(grid.pin_layer) -width $pin_width -pitch $pin_pitch \
    -offset [expr {$lowest - $core_bottom}] -nets $net -number_of_straps $count
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $floorplan(grid.strap_layer)]
add_pdn_connect -grid core -layers [list $floorplan(grid.strap_layer) $floorplan(grid.pin_layer)]

# Banks: M5 straps of their own reach the M4 supply bars
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $floorplan(macros.master) \
  -halo [lrepeat 4 $floorplan(macros.halo_um)]
add_pdn_stripe -grid banks -layer M5 -width $floorplan(grid.macro_strap_width_um) \
  -pitch $floorplan(grid.macro_strap_pitch_um) -spacing [expr {$floorplan(grid.macro_strap_pitch_um) / 2 - $floorplan(grid.macro_strap_width_um)}] \
  -offset $floorplan(grid.macro_strap_offset_um)
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers [list M5 $floorplan(grid.pin_layer)]

pdngen

# Edge rails
# The signal pins of the south and north edges fill the M5 band over the outermost rails, so
# pdngen cuts the straps back and leaves those rails without stacks under the pin groups. Each
# strap that stops short of an edge rail gets an M3 jumper with a via at each end from that rail
# to the next rail of the same net, which the strap does reach. The jumper stands three M3 tracks
# west of the strap, clear of the stack's pads, because M3 takes only plain rectangles.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set rail_layer [$tech findLayer M2]
set jumper_layer [$tech findLayer M3]
set strap_layer [$tech findLayer $floorplan(grid.strap_layer)]
set jumper_via [$tech findVia VIA23]
foreach box [$jumper_via getBoxes] {
  if {[$box getTechLayer] eq $jumper_layer} {
    set enclosure [$box yMax]
  }
}
set jumper_width [$jumper_layer getWidth]
set track_x [[$block findTrackGrid $jumper_layer] getGridX]
set track_start [lindex $track_x 0]
set track_pitch [expr {[lindex $track_x 1] - $track_start}]

set rails {}
set straps {}
foreach net_name {VDD VSS} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  foreach box [$swire getWires] {
    if {[$box isVia]} continue
    if {[$box getTechLayer] eq $rail_layer && [$box getDX] > [$box getDY]} {
      lappend rails [list [$box yCenter] $net_name $swire]
    } elseif {[$box getTechLayer] eq $strap_layer} {
      lappend straps [list [$box xCenter] [$box yMin] [$box yMax] $net_name]
    }
  }
}
set rails [lsort -integer -index 0 $rails]
set net_pitch [expr {round($floorplan(grid.rail_pitch_um) * 1000)}]

set jumpers 0
foreach edge [list [lindex $rails 0] [lindex $rails end]] inward {1 -1} {
  lassign $edge rail_y net_name swire
  set next_y [expr {$rail_y + $inward * $net_pitch}]
  if {[lsearch -exact $rails [list $next_y $net_name $swire]] < 0} {
    error "pdn: no $net_name rail at [expr {$next_y / 1000.0}] um beside the edge rail"
  }
  foreach strap $straps {
    lassign $strap strap_x strap_bottom strap_top strap_net
    set strap_end [expr {$inward > 0 ? $strap_bottom : $strap_top}]
    set short [expr {($strap_end - $rail_y) * $inward}]
    if {$strap_net ne $net_name || $short <= 0 || $short > $net_pitch} continue
    set x [expr {$track_start + (round(double($strap_x - $track_start) / $track_pitch) - 3) * $track_pitch}]
    set low [expr {min($rail_y, $next_y) - $enclosure}]
    set high [expr {max($rail_y, $next_y) + $enclosure}]
    odb::dbSBox_create $swire $jumper_layer [expr {$x - $jumper_width / 2}] $low \
      [expr {$x + $jumper_width / 2}] $high STRIPE
    odb::dbSBox_create $swire $jumper_via $x $rail_y STRIPE
    odb::dbSBox_create $swire $jumper_via $x $next_y STRIPE
    incr jumpers
  }
}
puts "pdn: $jumpers M3 jumpers to the edge rails"
