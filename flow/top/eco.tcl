# fxs_top post-route ECO

set ::clock_tree_built 1
set ::flow_routed_budgets 1
source flow/top/open.tcl

# Delay cells barred, as in the routed repair
set_dont_use [get_lib_cells */HB*]

set eco_extract_args [list -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules]
set eco_route_args [list -bottom_routing_layer M1 -top_routing_layer $floorplan(routing.max_layer)]
set eco_setup_margin $floorplan(repair.routed_setup_margin_ps)
set eco_hold_margin $floorplan(repair.routed_hold_margin_ps)
set eco_hold_cells {}
set eco_hold_args $::flow_hold_missed_only
source flow/common/eco.tcl
