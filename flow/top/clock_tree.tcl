# fxs_top clock tree against the partitions' insertion delay, timing repair at both corners and detailed placement

source flow/top/open.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set spine_bottom [dict get $figures spine_bottom]
set spine_top [dict get $figures spine_top]

# Partitions off the builder's tree
# The builder balanced the partitions' clock pins, with the insertion delay of their views,
# against the top's registers, and a change of that delay by a few picoseconds changed the
# tree's shape. With the partition views of the credit unit's change (10 ps less insertion)
# it hung every top register on one subtree rooted at the west edge, and the east columns
# came 150 ps after the partitions' flops (run top-route-16). The partitions therefore take
# their clock from a trunk of their own, and the builder balances the top's registers alone.
set partition_clocks [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fxs_phy" ? [$inst findITerm clk] : [continue]}
}]
foreach iterm $partition_clocks {
  $iterm disconnect
}

# Tree of the top's registers
# The tree is balanced without regard to the data paths. Built for timing, it clocked the east
# columns 80 ps after the lanes, which helped the feed to the partitions and cost the credits
# back to the lanes as much.
# Cells of the tree stand at most a set distance apart. Without that bound the builder once
# put the root at the spine's east end and left the clk port to drive 440 um of wire with a
# 320 ps slew (run top-route-6, 216 ps of wire delay).
clock_tree_synthesis -buf_list $floorplan(clock.buffers) -root_buf $floorplan(clock.root_buffer) \
  -max_skew $floorplan(clock.max_skew_ps) -no_timing -no_inverters \
  -distance_between_buffers $floorplan(clock.buffer_distance_um)

# Partition trunk
# An H-tree in the middle of the spine: a feed from the clk pin, then a centre buffer, one
# buffer for each half and one under each column's clock pins, which drives the pins of its
# upper and lower partition. Every partition sees the same length of wire from the centre.
set trunk_master [[ord::get_db] findMaster $floorplan(clock.trunk_buffer)]
set trunk_y [expr {round(($spine_bottom + $spine_top) / 2 * $micron)}]
set column_x {}
foreach column {0 1 2 3} {
  set pin [lsearch -inline -index 0 [lmap iterm $partition_clocks {list [[$iterm getInst] getName] $iterm}] u_phy$column]
  lappend column_x [[[lindex $pin 1] getBBox] xCenter]
}
set half_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] \
  [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]
set centre_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]

proc trunk_buffer {block master name x y input} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  return $net
}

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set feed [trunk_buffer $block $trunk_master clkbuf_phy_feed0 \
  [expr {[$pin_box xMax] + round(2 * $micron)}] [$pin_box yMin] $clock_net]
set stage 1
foreach x $floorplan(clock.trunk_feed_x_um) {
  set feed [trunk_buffer $block $trunk_master clkbuf_phy_feed$stage [expr {round($x * $micron)}] $trunk_y $feed]
  incr stage
}
set centre [trunk_buffer $block $trunk_master clkbuf_phy_centre $centre_x $trunk_y $feed]
foreach half {0 1} {
  set half_net [trunk_buffer $block $trunk_master clkbuf_phy_half$half [lindex $half_x $half] $trunk_y $centre]
  foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set tap [trunk_buffer $block $trunk_master clkbuf_phy_column$column [lindex $column_x $column] $trunk_y $half_net]
    foreach iterm $partition_clocks {
      if {[[$iterm getInst] getName] in [list u_phy$column u_phy[expr {$column + 4}]]} {
        $iterm connect $tap
      }
    }
  }
}
global_connect
puts "clock: partition trunk of [expr {$stage + 7}] buffers"

# Arrivals
# Clock arrivals are taken at SS on placement parasitics. A partition flop's arrival is that of
# its partition's pin plus the mean of the shortest and longest tree path of the slow view.
set view [lsearch -inline $::env(FLOW_LIBS) *fxs_phy_slow.lib]
set view_text [read [set channel [open $view]]]
close $channel
set insertion 0
foreach kind {min max} {
  regexp [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^,"]+)}] $view_text -> value
  set insertion [expr {$insertion + $value / 2.0}]
}
set_propagated_clock [all_clocks]
set register_pins [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] {
  expr {[string match u_phy* [get_full_name $pin]] ? [continue] : $pin}
}]
set phy_pins [lmap iterm $partition_clocks {get_pins [[$iterm getInst] getName]/clk}]

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc lag_of_registers {register_pins phy_pins insertion} {
  estimate_parasitics -placement
  return [expr {[mean_arrival $register_pins] - [mean_arrival $phy_pins] - $insertion}]
}

set delay_master [[ord::get_db] findMaster $floorplan(clock.delay_buffer)]
set delays 0

# One delay buffer ahead of a clock pin, beside its cell
proc delay_clock_pin {block master pin index} {
  set net [$pin getNet]
  lassign [[$pin getInst] getLocation] x y
  set delay [odb::dbInst_create $block $master clkbuf_delay$index]
  set delay_net [odb::dbNet_create $block clkbuf_delay${index}_clk]
  $delay_net setSigType CLOCK
  $pin disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delay_net
  $pin connect $delay_net
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
}

# A clock pin moved this many buffers up the tree. Buffers left driving nothing go.
proc lift_clock_pin {clock_pin levels} {
  set net [$clock_pin getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net
  while {![llength [$old_net getITerms]] || [llength [$old_net getITerms]] == 1} {
    set driver [$old_net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $old_net
      break
    }
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }
  return $net
}

# Lane gates higher in the tree
# Each lane's input registers sit behind its clock gate at the west edge, next to the root,
# and the balanced tree brings them about 60 ps after the mean of the top's registers at the
# fast corner, so every MAC input would need that much hold buffering. Each lane gate takes
# its clock higher in the tree instead, and the buffers left driving nothing go. Two levels
# put a lane register 47 ps before the mean at the slow corner, past the skew that port
# registers may have, so it is one.
set lane_gates [lmap inst [$block getInsts] {
  expr {[string match {lane*.u_lane.u_clock_gate.u_icg} [$inst getName]] ? $inst : [continue]}
}]
foreach gate $lane_gates {
  set net [lift_clock_pin [$gate findITerm CLK] $floorplan(clock.lane_gate_levels)]
  puts "clock: [$gate getName] on [$net getName]"
}

# Credit registers higher in the tree
# The registers that drive the MAC credit outputs sit on the balanced tree with the top's
# other registers, which flat timing finds some 80 ps after the partitions' flops that set
# the outputs' reference. They take their clock one buffer earlier: two levels up, behind a
# buffer of their own for each lane and net they land on, so that the upper net's slew holds.
set credit_registers [lmap inst [$block getInsts] {
  expr {[string match {lane*.u_lane.mac_credit_*} [$inst getName]] ? $inst : [continue]}
}]
# A lane's credit registers span the spine's height beside their pins, so each buffer takes
# those of one band of the spine, which keeps the slew at the registers within the limit.
set credit_groups [dict create]
foreach register $credit_registers {
  set net [lift_clock_pin [$register findITerm CLK] [expr {$floorplan(clock.credit_register_levels) + 1}]]
  regexp {^lane\\?\[(\d+)} [$register getName] -> lane
  set band [expr {int(([lindex [$register getLocation] 1] / double($micron) - $spine_bottom) / $floorplan(clock.credit_band_um))}]
  dict lappend credit_groups [list [$net getName] $lane $band] $register
}
set credit_master [[ord::get_db] findMaster $floorplan(clock.credit_buffer)]
set group_index 0
dict for {key registers} $credit_groups {
  set upper_net [$block findNet [lindex $key 0]]
  set buffer [odb::dbInst_create $block $credit_master clkbuf_credit_$group_index]
  set credit_clock [odb::dbNet_create $block clknet_credit_$group_index]
  $credit_clock setSigType CLOCK
  [$buffer findITerm A] connect $upper_net
  [$buffer findITerm Y] connect $credit_clock
  set sum_x 0
  set sum_y 0
  foreach register $registers {
    set clock_pin [$register findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $credit_clock
    lassign [$register getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
  $buffer setPlacementStatus PLACED
  incr group_index
}
global_connect
puts "clock: [llength $credit_registers] credit registers on $group_index buffers of their own"

# Gated branches and port registers near the mean
# The builder balances the branches behind clock gates coarsely: after it the columns' gated
# registers stood from 73 ps before to 58 ps after the mean of the top's registers (run
# top-route-19). Each gate's branch is therefore measured and moved towards the mean, by
# delay buffers ahead of the gate where it comes early and one level up where it comes late.
# The columns' gated registers are set later the further east they stand, because the feed
# from the lanes and the control block to the far columns runs over 400 um. Balanced alike,
# those paths missed by 68 ps at global route (run top-route-20).
# Sign-off also holds every register on a port path within 5% of the period of that mean, so
# the lanes and each band of credit registers are set a little early, for the hold of the MAC
# inputs and the budget of the MAC outputs. A PCS enable that comes far out takes its clock one
# level up, which moves it by some 30 to 40 ps, and only then, since the column's own paths
# into it lose as much.
proc arrival_offset {pins mean} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins] - $mean}]
}

# Clock pins of the registers that a clock net reaches through buffers
proc register_pins_behind {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match {BUF*} [[$inst getMaster] getName]]} {
      set pins [concat $pins [register_pins_behind [[$inst findITerm Y] getNet]]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

set feeds {}
foreach gate [$block getInsts] {
  if {![string match {ICG*} [[$gate getMaster] getName]]} continue
  set pins [register_pins_behind [[$gate findITerm GCLK] getNet]]
  if {![llength $pins]} continue
  set target 0
  if {[string match {lane*} [$gate getName]]} {
    set target $floorplan(clock.lane_offset_ps)
  } elseif {[regexp {^u_col(\d)\.} [$gate getName]] && ![string match {*u_icg_select} [$gate getName]]} {
    regexp {^u_col(\d)\.} [$gate getName] -> column
    set target [expr {$floorplan(clock.far_column_lag_ps) * ($column % 4) / 3.0}]
  }
  lappend feeds [list [$gate findITerm CLK] $pins $target $floorplan(clock.balance_tolerance_ps) 2]
}
foreach buffer [$block getInsts] {
  if {![string match clkbuf_credit_* [$buffer getName]]} continue
  lappend feeds [list [$buffer findITerm A] [register_pins_behind [[$buffer findITerm Y] getNet]] \
    $floorplan(clock.credit_offset_ps) $floorplan(clock.balance_tolerance_ps) 0]
}
foreach inst [$block getInsts] {
  if {[string match {u_col*.pcs_enable*} [$inst getName]]} {
    lappend feeds [list [$inst findITerm CLK] [get_pins [$inst getName]/CLK] 0 \
      $floorplan(clock.enable_tolerance_ps) 1]
  }
}
foreach feed $feeds {
  lassign $feed pin pins target tolerance most_lifts
  estimate_parasitics -placement
  set mean [mean_arrival $register_pins]
  set offset [arrival_offset $pins $mean]
  set lifts 0
  while {$offset > $target + $tolerance && $lifts < $most_lifts} {
    lift_clock_pin $pin 1
    incr lifts
    estimate_parasitics -placement
    set offset [arrival_offset $pins $mean]
  }
  while {$offset < $target - $tolerance && $delays < 400} {
    delay_clock_pin $block $delay_master $pin $delays
    incr delays
    estimate_parasitics -placement
    set offset [arrival_offset $pins $mean]
  }
  puts [format "clock: [[$pin getInst] getName] and its %d registers %+.1f ps from the mean" [llength $pins] $offset]
}
global_connect
puts "clock: $delays delay buffers in all"

# Partitions against the registers
# The partitions' flops lead the top's registers by a set time. This comes last, because the
# moves above shift the registers' mean: set before them, the lead grew with the buffers they
# add, and flat timing, which counts the port budgets from the mean of all flops, most of them
# in the partitions, missed the far columns' PCS outputs by up to 109 ps (runs top-route-21
# and 23). Buffers at the foot of the later of the two trees make up the difference.
set lag [lag_of_registers $register_pins $phy_pins $insertion]
puts [format "clock: top registers %.1f ps after the partitions' flops" $lag]
set phy_foot [[$block findInst clkbuf_phy_feed0] findITerm A]
set register_foot [lsearch -inline -not [lmap iterm [$clock_net getITerms] {
  expr {[$iterm isInputSignal] ? $iterm : [continue]}
}] $phy_foot]
set lead_delays 0
while {abs($lag - $floorplan(clock.partition_lead_ps)) > $floorplan(clock.balance_tolerance_ps) && $lead_delays < 12} {
  if {$lag > $floorplan(clock.partition_lead_ps)} {
    delay_clock_pin $block $delay_master $phy_foot $delays
  } else {
    delay_clock_pin $block $delay_master $register_foot $delays
    set register_foot [[$block findInst clkbuf_delay$delays] findITerm A]
  }
  incr delays
  incr lead_delays
  set lag [lag_of_registers $register_pins $phy_pins $insertion]
  puts [format "clock: %d delay buffers, top registers %.1f ps after the partitions' flops" $lead_delays $lag]
}
global_connect

# Drivers of the partitions' clock pins
# A partition's view holds its clock pin as one load of about 12 fF, most of it the
# partition's own wire to its root buffer. Flat timing sees that wire's resistance shield
# part of it, so the top's leaf reads faster there than through the view, by 3.4 ps for a
# BUFx6f. A stronger driver leaves less of that difference in the top's timing model.
set partition_driver [[ord::get_db] findMaster $floorplan(clock.partition_driver)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fxs_phy"} continue
  set net [[$inst findITerm clk] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    error "clock: [$inst getName] is clocked by [$driver getName], not by a buffer"
  }
  $driver swapMaster $partition_driver
  puts "clock: [$driver getName] drives [$inst getName] and [expr {[llength [$net getITerms]] - 2}] other sinks"
}

# Port budgets follow the tree
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set stage [file tail $::env(FLOW_OUT)]
set reports $::env(FLOW_REPORTS)
report_clock_latency -include_internal_latency > $reports/$stage.latency.txt

# Repair at both corners
repair_design
repair_timing -setup -setup_margin $floorplan(repair.setup_margin_ps)
repair_timing -hold -hold_margin $floorplan(repair.hold_margin_ps)
join_regions
detailed_placement
check_placement -verbose

source flow/common/check_macros.tcl
set check_grid 1
source flow/common/check_supplies.tcl
source flow/common/report_stage.tcl
puts [format "clock: slow setup WNS %.1f ps, TNS %.1f ps; fast hold WNS %.1f ps, TNS %.1f ps" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
source flow/common/save.tcl
