# fxs_top global route and timing repair on its wires

set ::clock_tree_built 1
source flow/top/open.tcl

set stage [file tail $::env(FLOW_OUT)]
set reports $::env(FLOW_REPORTS)

# Global route on M2 to M7, which stops on any overflow. M8 and M9 carry the supply only.
set_global_routing_layer_adjustment $floorplan(routing.min_layer)-$floorplan(routing.max_layer) \
  $floorplan(route.layer_adjustment)
global_route -congestion_report_file $reports/$stage.congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/$stage.before_repair.setup.txt

# Repair on the routes. repair_design is left out: on these routes it buffered some 50,000
# nets of the spine against the slew that routing might still add, setup repair then took
# 40,000 of the buffers out again, and the routes overflowed. Slew and load limits were
# repaired at the tree and are reported here.
global_route -start_incremental
repair_timing -setup -setup_margin $floorplan(repair.setup_margin_ps)
repair_timing -hold -hold_margin $floorplan(repair.hold_margin_ps) {*}$::flow_hold_missed_only
join_regions
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

check_placement -verbose

source flow/common/check_macros.tcl
set check_grid 1
source flow/common/check_supplies.tcl
source flow/common/report_stage.tcl
puts [format "route: slow setup WNS %.1f ps, TNS %.1f ps; fast hold WNS %.1f ps, TNS %.1f ps" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
source flow/common/save.tcl

set setup_slack [worst_slack -corner slow -max]
if {$setup_slack < -$floorplan(route.setup_miss_limit_ps)} {
  error "route: setup misses by [format %.1f [expr {-$setup_slack}]] ps at global route, more than $floorplan(route.setup_miss_limit_ps) ps"
}
