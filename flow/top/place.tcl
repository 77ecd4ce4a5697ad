# Placement of the spine, with the MAC lane registers at the west end and each column's registers under its partition

source flow/top/open.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set spine_bottom [dict get $figures spine_bottom]
set spine_top [dict get $figures spine_top]

# M7 over the partitions. The top's wires there could run only north and south, with no
# row to repeat them from, so M7 is closed over every partition to signal wires, and they
# keep to the spine, the channels and the margins. The supply straps stand already.
set m7 [[ord::get_db_tech] findLayer M7]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fxs_phy"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Scan flops
set scan_exclude $floorplan(scan.exclude)
source flow/common/scan_swap.tcl
global_connect

# Regions. Members are found by the module names that synthesis keeps on the
# registers, together with the logic that feeds only them.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {^(SDF|DFF|ICG|TIE)} [$master getName]]}]
}

# Logic cells that drive an input of one of the given cells
proc drivers {cells} {
  set found {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [is_logic [$driver getInst]]} {
        lappend found [$driver getInst]
      }
    }
  }
  return $found
}

# Instances whose names match one of the patterns
proc matching {block patterns {except {}}} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    foreach pattern $except {
      if {[string match $pattern $name]} {
        set hit 0
      }
    }
    if {$hit} {
      lappend found $inst
    }
  }
  return $found
}

# Up to six levels of ungrouped logic before the targets that feed nothing but the targets
# and each other
proc cone {targets} {
  set inside [dict create]
  foreach inst $targets {
    dict set inside $inst 1
  }
  set cone [dict create]
  set frontier $targets
  for {set level 0} {$level < 6} {incr level} {
    set next {}
    foreach cell [drivers $frontier] {
      if {[dict exists $cone $cell] || [$cell getGroup] ne "NULL"} continue
      dict set cone $cell 1
      lappend next $cell
    }
    set frontier $next
  }
  set kept {}
  dict for {cell _} $cone {
    set shared 0
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[llength [[$iterm getNet] getBTerms]]} {
        set shared 1
      }
      foreach load [[$iterm getNet] getITerms] {
        set other [$load getInst]
        if {$other ne $cell && ![dict exists $inside $other] && ![dict exists $cone $other]} {
          set shared 1
        }
      }
    }
    if {!$shared} {
      lappend kept $cell
    }
  }
  return $kept
}

proc make_region {block micron name box members} {
  if {![llength $members]} {
    error "region $name has no members"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
    [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "place: region %-9s %5d instances in (%.3f %.3f) (%.3f %.3f)" \
    $name [llength $members] $x0 $y0 $x1 $y1]
  return $region
}

# Logic of the cells whose inputs all come from the given sources or from each other
proc fed_only_by {cells sources} {
  set kept [dict create]
  foreach cell $cells {
    dict set kept $cell 1
  }
  set allowed [dict create]
  foreach inst $sources {
    dict set allowed $inst 1
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {cell _} $kept {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {![dict exists $kept $source] && ![dict exists $allowed $source]} {
          dict unset kept $cell
          set changed 1
          break
        }
      }
    }
  }
  return [dict keys $kept]
}

# The crossbar stands at the west end beside the lanes: each column's mux and its lane
# select. A mux output then runs to its own column alone, where a lane's data would
# otherwise run to all eight. The gating of the ingress registers by the column's reset
# stays in the column, so the mux takes nothing but lane data and select.
set lane_width $floorplan(placement.lane_width_um)
set crossbar_x1 [expr {$lane_width + $floorplan(placement.crossbar_width_um)}]
set crossbar {}
set lane_registers [matching $block {lane*.u_lane.*}]
for {set column 0} {$column < 8} {incr column} {
  set select [matching $block [list "u_col$column.lane_select*"]]
  set mux [cone [matching $block [list "u_col$column.in_valid*" "u_col$column.in_client*" \
    "u_col$column.in_block*"]]]
  lappend crossbar {*}$select {*}[fed_only_by $mux [concat $lane_registers $select]]
}

# Copies of the column gates for the lane selects
# A lane select is clocked by its column's gate, 450 um east of it. The tree builder then
# drove the far selects through one long unbuffered gated net, so each column's gate gets a
# copy in the crossbar, on the same clock, enable and test enable, for the selects alone.
for {set column 0} {$column < 8} {incr column} {
  set gate [$block findInst "u_col$column.u_clock_gate.u_icg"]
  set copy [odb::dbInst_create $block [$gate getMaster] "u_col$column.u_clock_gate.u_icg_select"]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set select_clock [odb::dbNet_create $block "u_col$column.select_clk"]
  [$copy findITerm GCLK] connect $select_clock
  foreach inst [matching $block [list "u_col$column.lane_select*"]] {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $select_clock
  }
  lappend crossbar $copy
}

set band $floorplan(placement.band_um)
set regions [list [make_region $block $micron crossbar \
  [list $lane_width [expr {$spine_bottom + $band}] $crossbar_x1 [expr {$spine_top - $band}]] $crossbar]]

# The sequencers, the group timer, the register block and port and the BIST collection sit
# east of the crossbar, between the lanes that they steer and the columns that they drive.
set control_x1 [expr {$crossbar_x1 + $floorplan(placement.control_width_um)}]
set control [matching $block {sequencer*.u_sequencer.* u_group_timer.* u_registers.* u_reg_port.* u_bist.*} \
  {u_bist.u_mode_sync.*}]
lappend regions [make_region $block $micron control \
  [list $crossbar_x1 [expr {$spine_bottom + $band}] $control_x1 [expr {$spine_top - $band}]] \
  [concat $control [cone $control]]]

# The reset synchronizers and the synchronizer of test_mbist stand in the west margin right
# above the spine, near their pins, because the bound on those inputs counts from the mean
# clock arrival and leaves little time for wire.
set synchronizers [matching $block {u_core_reset_sync.* u_reg_reset_sync.* u_bist.u_mode_sync.*}]
set margin_x1 [dict get $figures margin_west]
lappend regions [make_region $block $micron synchronizers \
  [list 0 $spine_top $margin_x1 [expr {$spine_top + $floorplan(placement.band_um)}]] \
  [concat $synchronizers [cone $synchronizers]]]

# The MAC lane registers face the west-edge pins.
set lanes [matching $block {lane*.u_lane.*}]
lappend regions [make_region $block $micron lanes [list 0 $spine_bottom $lane_width $spine_top] \
  [concat $lanes [cone $lanes]]]

# Each column's registers sit in a band along its partition's spine-side pins, at the top of
# the spine for the upper row and at its bottom for the lower row. The band spans the pins of
# the abstract and reaches a little further on both sides.
set phy_master [[ord::get_db] findMaster fxs_phy]
set pin_x {}
foreach mterm [$phy_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND} || [string match pcs_* [$mterm getName]]} continue
  set box [$mterm getBBox]
  lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
}
set reach $floorplan(placement.band_reach_um)
set band_x0 [expr {floor(([tcl::mathfunc::min {*}$pin_x] - $reach) / 1.728) * 1.728}]
set band_x1 [expr {ceil(([tcl::mathfunc::max {*}$pin_x] + $reach) / 1.728) * 1.728}]
puts [format "place: column bands span x %.3f to %.3f um of each partition" $band_x0 $band_x1]
for {set column 0} {$column < 4} {incr column} {
  set phy_x [expr {[dict get $figures margin_west] + $column * [dict get $figures column_pitch]}]
  set x0 [expr {$phy_x + $band_x0}]
  set x1 [expr {$phy_x + $band_x1}]
  foreach phy [list $column [expr {$column + 4}]] \
      y0 [list [expr {$spine_top - $band}] $spine_bottom] y1 [list $spine_top [expr {$spine_bottom + $band}]] {
    set registers [matching $block [list "u_col$phy.*"] {*.lane_select* *.u_icg_select}]
    lappend regions [make_region $block $micron column$phy [list $x0 $y0 $x1 $y1] \
      [concat $registers [cone $registers]]]
  }
}

# Timing-driven placement. The spine holds few cells for its area, so the density
# target only keeps clusters from piling up.
global_placement -timing_driven -density $floorplan(placement.density) -pad_left 1 -pad_right 1

# Reset trunk of the partitions
# rst_n has one period from the mean clock arrival to reach every partition's synchronizer,
# which leaves about 360 ps for the 590 um to the far partitions. The partitions' views credit
# their reset pins with most of their clock insertion, so the repairs see plenty of slack and
# leave whatever chain the placer strung, which flat timing then misses. The branch to the
# partitions is therefore a fixed trunk along the middle of the spine: one buffer beside the
# pin and one under each column's pins, each driving the next and its column's two pins.
set reset_master [[ord::get_db] findMaster $floorplan(placement.reset_buffer)]
set reset_port [$block findBTerm rst_n]
set partition_resets [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fxs_phy" ? [$inst findITerm rst_n] : [continue]}
}]
foreach iterm $partition_resets {
  $iterm disconnect
}
set pin_box [[lindex [$reset_port getBPins] 0] getBBox]
set trunk_y [expr {round(($spine_bottom + $spine_top) / 2 * $micron)}]
set feed_net [$reset_port getNet]
set trunk [list [list [expr {[$pin_box xMax] + round(2 * $micron)}] [$pin_box yMin] {}]]
foreach column {0 1 2 3} {
  set column_pins [lmap iterm $partition_resets {
    expr {[[$iterm getInst] getName] in [list u_phy$column u_phy[expr {$column + 4}]] ? $iterm : [continue]}
  }]
  set column_box [[lindex $column_pins 0] getBBox]
  lappend trunk [list [expr {[$column_box xCenter] - [$reset_master getWidth] / 2}] $trunk_y $column_pins]
}
set stage 0
set trunk_cells {}
foreach point $trunk {
  lassign $point x y pins
  set buffer [odb::dbInst_create $block $reset_master rst_n_trunk_buffer$stage]
  set net [odb::dbNet_create $block rst_n_trunk$stage]
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend trunk_cells $buffer $net
  set feed_net $net
  incr stage
}
foreach object $trunk_cells {
  $object setDoNotTouch 1
}
eliminate_dead_logic
global_connect
puts "place: rst_n trunk of $stage buffers to [llength $partition_resets] partitions"

# Chains by location, one for each clock, numbered on from the partitions' 32
set scan_domains [dict create]
dict for {clock chain} $floorplan(scan.chains) {
  dict set scan_domains $clock [list $chain 1]
}
set scan_band_um $floorplan(scan.column_um)
source flow/common/scan_stitch.tcl
source flow/common/check_constraints.tcl

# Port buffers, and repair of slews and loads, which also builds the tree of scan_en
buffer_ports
set lanes_group [lindex [[lindex $regions [lsearch [lmap region $regions {$region getName}] lanes]] getGroups] 0]

# Buffers at the partitions' scan inputs
# buffer_ports leaves these inputs, which drive only repeaters towards the partitions, without
# a buffer, so the top's timing view held up to 95 um of their wire as one load on the pin.
# Each gets a buffer beside its pin in the lane region.
set port_buffer [[ord::get_db] findMaster $floorplan(placement.port_buffer)]
set scan_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[lsearch -regexp [lmap iterm $loads {[$iterm getInst] getName}] {^input\d+$}] >= 0} continue
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffered_net [odb::dbNet_create $block ${name}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {[$pin_box xMax] + round(2 * $micron)}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  $lanes_group addInst $buffer
  incr scan_buffers
}
global_connect
puts "place: $scan_buffers buffers at scan inputs"

# Port buffer of rst_n's own loads
# buffer_ports skips rst_n, because the trunk's first buffer on its net is dont-touch, so the
# top's reset synchronizers and the gate enable would take the port with no buffer between.
# They move to a buffer of their own beside the pin, kept through the repairs.
set reset_net [$reset_port getNet]
set local_loads [lmap iterm [$reset_net getITerms] {
  expr {[[$iterm getInst] getName] eq "rst_n_trunk_buffer0" ? [continue] : $iterm}
}]
set local_net [odb::dbNet_create $block rst_n_local]
foreach iterm $local_loads {
  $iterm disconnect
  $iterm connect $local_net
}
set buffer [odb::dbInst_create $block $port_buffer rst_n_port_buffer]
[$buffer findITerm A] connect $reset_net
[$buffer findITerm Y] connect $local_net
set pin_box [[lindex [$reset_port getBPins] 0] getBBox]
$buffer setLocation [expr {[$pin_box xMax] + round(2 * $micron) + [$reset_master getWidth]}] [$pin_box yMin]
$buffer setPlacementStatus PLACED
$lanes_group addInst $buffer
$buffer setDoNotTouch 1
global_connect
puts "place: rst_n port buffer to [llength $local_loads] loads of the top"
estimate_parasitics -placement
repair_design
eliminate_dead_logic

join_regions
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

source flow/common/check_macros.tcl
set check_grid 1
source flow/common/check_supplies.tcl
source flow/common/report_placed.tcl
puts [format "place: setup WNS %.1f ps, TNS %.1f ps at the slow corner, ideal clocks" \
  [worst_slack -max] [total_negative_slack -max]]
source flow/common/save.tcl
