# fxs_top clock tree against the partitions' insertion delay, timing repair at both corners and detailed placement

source flow/top/open.tcl

# Tree
# The partitions' clock pins are sinks whose own tree, the max_clock_tree_path of their
# views, the builder counts in, so the top's registers are clocked with the partitions' flops.
# Skew on purpose is bounded as well as the tree's own.
clock_tree_synthesis -buf_list $floorplan(clock.buffers) -root_buf $floorplan(clock.root_buffer) \
  -max_skew $floorplan(clock.max_skew_ps) -may_skew $floorplan(clock.may_skew_ps) -no_inverters

# Lane gates higher in the tree
# Each lane's input registers sit behind its clock gate at the west edge, next to the root,
# and the balanced tree brings them about 60 ps after the mean of the top's registers at the
# fast corner, so every MAC input would need that much hold buffering. Each lane gate takes
# its clock higher in the tree instead, and the buffers left driving nothing go. Two levels
# put a lane register 47 ps before the mean at the slow corner, past the skew that port
# registers may have, so it is one.
set block [ord::get_db_block]
set lane_gates [lmap inst [$block getInsts] {
  expr {[string match {lane*.u_lane.u_clock_gate.u_icg} [$inst getName]] ? $inst : [continue]}
}]
foreach gate $lane_gates {
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  for {set level 0} {$level < $floorplan(clock.lane_gate_levels)} {incr level} {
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
  puts "clock: [$gate getName] on [$net getName]"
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
