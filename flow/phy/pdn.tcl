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
# Every core strap must reach the outermost rail of its net at both edges, because the pins keep
# off the strap columns. A strap that pdngen cut back leaves the edge rows without stacks.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set rail_layer [$tech findLayer M2]
set strap_layer [$tech findLayer $floorplan(grid.strap_layer)]
set strap_width [expr {round($floorplan(grid.strap_width_um) * 1000)}]
set strap_pitch [expr {round($floorplan(grid.strap_pitch_um) * 1000)}]
set strap_offset [expr {round($floorplan(grid.strap_offset_um) * 1000) + [[$block getCoreArea] xMin]}]
set pair_step [expr {$strap_width + round($floorplan(grid.strap_spacing_um) * 1000)}]
set short_straps 0
foreach net_name {VDD VSS} {
  set rails {}
  set straps [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[$box getTechLayer] eq $rail_layer && [$box getDX] > [$box getDY]} {
        lappend rails [$box yCenter]
      } elseif {[$box getTechLayer] eq $strap_layer && [$box getDX] == $strap_width
                && (([$box xCenter] - $strap_offset) % $strap_pitch) in [list 0 $pair_step]} {
        dict lappend straps [$box xCenter] [list [$box yMin] [$box yMax]]
      }
    }
  }
  set rails [lsort -integer $rails]
  set lowest [lindex $rails 0]
  set highest [lindex $rails end]
  dict for {x spans} $straps {
    set bottom [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]]
    set top [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]
    if {$bottom > $lowest || $top < $highest} {
      puts "pdn: $net_name strap at [expr {$x / 1000.0}] um spans [expr {$bottom / 1000.0}] to [expr {$top / 1000.0}] um, rails [expr {$lowest / 1000.0}] to [expr {$highest / 1000.0}] um"
      incr short_straps
    }
  }
  puts "pdn: $net_name [dict size $straps] straps, edge rails at [expr {$lowest / 1000.0}] and [expr {$highest / 1000.0}] um"
}
if {$short_straps} {
  error "pdn: $short_straps straps stop short of an edge rail"
}
