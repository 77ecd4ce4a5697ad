# fxs_top clock tree against the partitions' insertion delay, timing repair at both corners and detailed placement

source flow/top/open.tcl

# Tree
# The partitions' clock pins are sinks whose own tree, the max_clock_tree_path of their
# views, the builder counts in, so the top's registers are clocked with the partitions' flops.
# Skew on purpose is bounded as well as the tree's own.
# Cells of the tree stand at most a set distance apart. Without that bound the builder once
# put the root at the spine's east end and left the clk port to drive 440 um of wire with a
# 320 ps slew (run top-route-6, 216 ps of wire delay).
clock_tree_synthesis -buf_list $floorplan(clock.buffers) -root_buf $floorplan(clock.root_buffer) \
  -max_skew $floorplan(clock.max_skew_ps) -may_skew $floorplan(clock.may_skew_ps) -no_inverters \
  -distance_between_buffers $floorplan(clock.buffer_distance_um)

set block [ord::get_db_block]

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
set credit_groups [dict create]
foreach register $credit_registers {
  set net [lift_clock_pin [$register findITerm CLK] [expr {$floorplan(clock.credit_register_levels) + 1}]]
  regexp {^lane\\?\[(\d+)} [$register getName] -> lane
  dict lappend credit_groups [list [$net getName] $lane] $register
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
