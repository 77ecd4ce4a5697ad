# fxs_top detailed route, repair on extracted wires, fill and the routed database

set ::clock_tree_built 1
set ::flow_routed_budgets 1
source flow/top/open.tcl

set stage [file tail $::env(FLOW_OUT)]
set reports $::env(FLOW_REPORTS)
set rules $::env(FLOW_PLATFORM)/rcx_patterns.rules

detailed_route -bottom_routing_layer M1 -top_routing_layer $floorplan(routing.max_layer) \
  -output_drc $reports/$stage.first.drc.rpt -verbose 1

# Repair on extracted wires
# The delay cells are barred again here. As slew repeaters on the routed spine they added
# some 40 ps a stage to the credit outputs, and the few hold ends left at this stage take
# plain buffers.
set_dont_use [get_lib_cells */HB*]
extract_parasitics -ext_model_file $rules {*}$::flow_extract_timing
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $reports/$stage.before_repair.hold.txt
flow_routed_repair $floorplan(repair.routed_setup_margin_ps) $floorplan(repair.routed_hold_margin_ps) $rules 1

# Fill of every row, and the router again, since the decaps' first metal can meet a wire
filler_placement $floorplan(route.fill_cells)
global_connect
check_placement -verbose
detailed_route -bottom_routing_layer M1 -top_routing_layer $floorplan(routing.max_layer) \
  -output_drc $reports/$stage.drc.rpt -verbose 1

# The kit has no antenna rules, so this must find nothing.
set antenna_violations [check_antennas -report_file $reports/$stage.antenna.rpt]
if {$antenna_violations} {
  error "route: $antenna_violations antenna violations"
}

source flow/common/check_macros.tcl
set check_grid 1
source flow/common/check_supplies.tcl
source flow/common/save.tcl

# Timing on extracted wires
extract_parasitics -ext_model_file $rules {*}$::flow_extract_timing
source flow/common/report_stage.tcl
puts [format "route: slow setup WNS %.1f ps, TNS %.1f ps; fast hold WNS %.1f ps, TNS %.1f ps" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
