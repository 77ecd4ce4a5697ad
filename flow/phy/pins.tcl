# Pins of fxs_phy on M5 tracks

# The PCS lane leaves by the north edge. Every other port is on the south edge, which faces
# the spine in both orientations, in groups that follow the data flow from west to east.
set south_groups {
  {cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_enable cfg_hold cfg_phy_id* cfg_ack cfg_rdata*}
  {in_valid* in_client* in_block0* in_block1*}
  {clk rst_n}
  {cr_valid* cr_client0* cr_client1* cr_client2* cr_revoke cr_ready}
  {grp_period* grp_start grp_start_mf* grp_start_index* grp_cmd_* grp_oh grp_running}
  {test_mbist mbist_start mbist_done mbist_fail test_mode scan_en scan_in* scan_out*}
}
set north_groups {
  {pcs_ready pcs_valid pcs_block0* pcs_block1*}
}

set pin_layer [[ord::get_db_tech] findLayer $floorplan(pins.layer)]
set tracks [[ord::get_db_block] findTrackGrid $pin_layer]
set track_x [lmap x [$tracks getGridX] {expr {$x / 1000.0}}]
set pin_width [expr {[$pin_layer getWidth] / 1000.0}]
set pin_depth $floorplan(pins.depth_um)

# Strap columns
# A pin within spacing of an M5 strap (the wide-metal spacing, because the straps are wide)
# makes pdngen cut the strap back from the edge rails, and the edge rows then lose their
# stacks. Tracks that close to a strap take no pin, so every strap runs the full height. The
# first strap's centre lies at the offset from the core's west edge, as pdngen places it.
set strap_width $floorplan(grid.strap_width_um)
set pin_spacing [expr {[$pin_layer getSpacing [expr {round($strap_width * 1000)}] 0] / 1000.0}]
set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / 1000.0}]
set column_first [expr {$core_left + $floorplan(grid.strap_offset_um) - $strap_width / 2}]
set column_last [expr {$column_first + 2 * $strap_width + $floorplan(grid.strap_spacing_um)}]
# pdngen also cut a strap for a pin 0.076 um away, 4 nm beyond the rule, so half a track more
# is kept clear.
set track_pitch [expr {[lindex $track_x 1] - [lindex $track_x 0]}]
set clearance [expr {$pin_spacing + $pin_width / 2 + $track_pitch / 2}]
set free_tracks {}
foreach x $track_x {
  set phase [expr {fmod($x - $column_first + $clearance, $floorplan(grid.strap_pitch_um))}]
  if {$phase < 0} {
    set phase [expr {$phase + $floorplan(grid.strap_pitch_um)}]
  }
  if {$phase >= $column_last - $column_first + 2 * $clearance} {
    lappend free_tracks $x
  }
}
puts "pins: [llength $free_tracks] of [llength $track_x] M5 tracks clear of the strap columns"

# Ports of each group in the order of their patterns, buses from bit 0 up
set placed_ports {}
proc edge_ports {groups} {
  upvar placed_ports placed_ports
  set edge {}
  foreach group $groups {
    set members {}
    foreach pattern $group {
      set names [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
      foreach name $names {
        if {$name in $placed_ports} {
          error "pins: $name is named by two groups"
        }
        lappend placed_ports $name
        lappend members $name
      }
    }
    lappend edge $members
  }
  return $edge
}

# Pins at least a pin pitch apart on free tracks, the groups with a gap between them and
# centred on the edge
proc edge_tracks {groups start} {
  upvar track_x track_x free_tracks free_tracks floorplan floorplan
  set pitch [expr {$floorplan(pins.pitch_tracks) * ([lindex $track_x 1] - [lindex $track_x 0])}]
  set gap [expr {$floorplan(pins.group_gap_tracks) * ([lindex $track_x 1] - [lindex $track_x 0])}]
  set places {}
  set next [lindex $track_x $start]
  set index 0
  foreach group $groups {
    foreach name $group {
      while {$index < [llength $free_tracks] && [lindex $free_tracks $index] < $next - 1e-6} {
        incr index
      }
      if {$index >= [llength $free_tracks]} {
        return {}
      }
      set x [lindex $free_tracks $index]
      lappend places $x
      set next [expr {$x + $pitch}]
    }
    set next [expr {$next - $pitch + $gap}]
  }
  return $places
}

proc place_edge {groups y} {
  upvar track_x track_x free_tracks free_tracks pin_width pin_width pin_depth pin_depth floorplan floorplan
  set first [edge_tracks $groups 0]
  if {$first eq {}} {
    error "pins: [llength [join $groups]] pins do not fit on the edge"
  }
  set edge_width [expr {[lindex $track_x end] - [lindex $track_x 0]}]
  set slack [expr {$edge_width - ([lindex $first end] - [lindex $first 0])}]
  set start [expr {int(round($slack / 2 / ([lindex $track_x 1] - [lindex $track_x 0])))}]
  set places [edge_tracks $groups $start]
  if {$places eq {}} {
    set places $first
  }
  foreach name [join $groups] x $places {
    place_pin -pin_name $name -layer $floorplan(pins.layer) \
      -location [list $x $y] -pin_size [list $pin_width $pin_depth]
  }
}

set south [edge_ports $south_groups]
set north [edge_ports $north_groups]
place_edge $south [expr {$pin_depth / 2}]
place_edge $north [expr {$height - $pin_depth / 2}]

# Every port has exactly one place.
foreach port [get_ports *] {
  if {[get_name $port] ni $placed_ports} {
    error "pins: [get_name $port] belongs to no group"
  }
}
