# Floorplan of fxs_top, with two rows of four fxs_phy around the spine

# Views. The partition is read as its abstract only, because its timing views
# do not exist before its layout does.
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(TOP_PHY_LEF)
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)

# Sizes in microns. Partition origins sit on a grid of 32 sites by 32 rows, so
# that the rows and M5 pins of every partition fall on the top's rows and tracks.
set grid_x 1.728
set grid_y 8.64
set channel_min 10.368
set channel_max 12.0
set spine_height 95.04
set margin_west 15.552
set margin_east 5.184
set margin_north 8.64
set margin_south 8.64

proc grid_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set phy_master [[ord::get_db] findMaster fxs_phy]
set phy_width [expr {double([$phy_master getWidth]) / $micron}]
set phy_height [expr {double([$phy_master getHeight]) / $micron}]

set column_pitch [grid_up [expr {$phy_width + $channel_min}] $grid_x]
set channel [expr {$column_pitch - $phy_width}]
if {$channel > $channel_max} {
  error "channel of $channel um is wider than $channel_max um"
}
set lower_y $margin_south
set spine_bottom [expr {$lower_y + $phy_height}]
set upper_y [grid_up [expr {$spine_bottom + $spine_height}] $grid_y]
set spine_top $upper_y
set die_width [grid_up [expr {$margin_west + 4 * $column_pitch - $channel + $margin_east}] $grid_x]
set die_height [grid_up [expr {$upper_y + $phy_height + $margin_north}] $grid_y]

puts [format "floorplan: partition %.3f x %.3f um, channel %.3f um, spine %.3f to %.3f um, die %.3f x %.3f um" \
  $phy_width $phy_height $channel $spine_bottom $spine_top $die_width $die_height]

# Die and rows. The outer rails stay one row inside the die, so that the M7
# ends of the via stacks on them stay inside it too. tapcell cuts the rows
# around the partitions.
set row 0.27
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row $die_width [expr {$die_height - $row}]]
source $::env(FLOW_PLATFORM)/openRoad/make_tracks.tcl

# Partitions. The lower row is mirrored about x, so its spine-side edge faces up.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$margin_west + $column * $column_pitch}]
  foreach phy [list $column [expr {$column + 4}]] y [list $upper_y $lower_y] orient {R0 MX} {
    set inst [[ord::get_db_block] findInst u_phy$phy]
    if {$inst == "NULL"} {
      error "u_phy$phy not found in the netlist"
    }
    place_macro -macro_name u_phy$phy -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    set placed_x [expr {double([$box xMin]) / $micron}]
    set placed_y [expr {double([$box yMin]) / $micron}]
    if {abs($placed_x - $x) > 1e-6 || abs($placed_y - $y) > 1e-6} {
      error "u_phy$phy landed at $placed_x $placed_y instead of $x $y"
    }
    $inst setPlacementStatus LOCKED
  }
}

# Every partition's signal pins on the top's M5 tracks, and its supply pins
# where those of the first partition are, in either orientation
set m5 [[ord::get_db_tech] findLayer M5]
set m5_tracks [[ord::get_db_block] findTrackGrid $m5]
set m5_x [dict create]
foreach x [$m5_tracks getGridX] {
  dict set m5_x $x 1
}
set supply_rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fxs_phy"} continue
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {![dict exists $m5_x [expr {([$box xMin] + [$box xMax]) / 2}]]} {
      incr off_track
    }
  }
  if {$off_track} {
    error "[$inst getName] has $off_track pins off the M5 tracks"
  }
  set rows {}
  foreach net {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach shape [$mpin getGeometry] {
        set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {[$inst getOrient] eq "MX"} {
          set centre [expr {[$phy_master getHeight] - $centre}]
        }
        lappend rows $net$centre
      }
    }
  }
  set rows [lsort $rows]
  if {$supply_rows eq ""} {
    set supply_rows $rows
    set first [$inst getName]
  } elseif {$rows ne $supply_rows} {
    error "[$inst getName] has its supply pins elsewhere than $first"
  }
}

# Rows and taps
set halo_x [expr {20 * 0.054}]
set halo_y [expr {2 * 0.27}]
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# The west margin beside the partitions is a dead end, whose wires would all have to turn
# round the partitions' corners into the spine. Its rows go, with their taps, but for one
# band right above the spine, where the synchronizers of the west-edge inputs stand.
set block [ord::get_db_block]
set keep_y0 [expr {round($spine_top * $micron)}]
set keep_y1 [expr {round(($spine_top + $grid_y) * $micron)}]
set spine_y0 [expr {round($spine_bottom * $micron)}]
set margin_x1 [expr {round($margin_west * $micron)}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $margin_x1} continue
  if {[$box yMin] >= $spine_y0 && [$box yMax] <= $keep_y0} continue
  if {[$box yMin] >= $keep_y0 && [$box yMax] <= $keep_y1} continue
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] \
        && [$cell yMax] <= [$box yMax]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbRow_destroy $row
  incr removed
}
puts "floorplan: $removed rows of the west margin removed"

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

# Floorplan figures for the later steps and the checks
set figures [open $::env(TOP_FLOORPLAN) w]
puts $figures "item\tvalue_um"
foreach {item value} [list phy_width $phy_width phy_height $phy_height channel $channel \
    column_pitch $column_pitch spine_bottom $spine_bottom spine_top $spine_top \
    spine_height [expr {$spine_top - $spine_bottom}] die_width $die_width die_height $die_height \
    margin_west $margin_west margin_east $margin_east margin_north $margin_north margin_south $margin_south] {
  puts $figures [format "%s\t%.3f" $item $value]
}
close $figures

source flow/common/save.tcl
