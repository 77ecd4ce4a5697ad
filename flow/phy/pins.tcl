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

# Track index of every pin, the groups centred on the edge with a gap between them
proc place_edge {groups y} {
  upvar track_x track_x pin_width pin_width pin_depth pin_depth floorplan floorplan
  set pitch $floorplan(pins.pitch_tracks)
  set gap $floorplan(pins.group_gap_tracks)
  set span 0
  foreach group $groups {
    incr span [expr {([llength $group] - 1) * $pitch + $gap}]
  }
  incr span -$gap
  set track [expr {([llength $track_x] - $span) / 2}]
  if {$track < 0} {
    error "pins: [llength [join $groups]] pins do not fit on the edge"
  }
  foreach group $groups {
    foreach name $group {
      place_pin -pin_name $name -layer $floorplan(pins.layer) \
        -location [list [lindex $track_x $track] $y] -pin_size [list $pin_width $pin_depth]
      incr track $pitch
    }
    incr track [expr {$gap - $pitch}]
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
