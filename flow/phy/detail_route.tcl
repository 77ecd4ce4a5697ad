# fxs_phy detailed route, repair on extracted wires, fill and the routed database

set ::clock_tree_built 1
source flow/common/open.tcl

set stage [file tail $::env(FLOW_OUT)]
set reports $::env(FLOW_REPORTS)
set rules $::env(FLOW_PLATFORM)/rcx_patterns.rules

detailed_route -output_drc $reports/$stage.first.drc.rpt -verbose 1

# Repair on extracted wires
# Hold at the fast corner reads worse on extracted wires than on the routes' estimate, so it
# is mended here, before the rows are filled. Only the ends under the margin are padded: by
# default the repair also pads ends that meet it, some 750 scan hops for 0.3% of the core.
extract_parasitics -ext_model_file $rules {*}$::flow_extract_timing
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $reports/$stage.before_repair.hold.txt
unset_dont_use [get_lib_cells $floorplan(repair.hold_cells)]
flow_routed_repair 0 $floorplan(repair.routed_hold_margin_ps) $rules 1
set_dont_use [get_lib_cells $floorplan(repair.hold_cells)]

# Fill of every row, and the router again, since the decaps' first metal can meet a wire
filler_placement $floorplan(route.fill_cells)
global_connect
check_placement -verbose
detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1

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
