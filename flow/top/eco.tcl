# fxs_top post-route ECO

set ::clock_tree_built 1
set ::flow_routed_budgets 1
source flow/top/open.tcl

# Delay cells barred, as in the routed repair
set_dont_use [get_lib_cells */HB*]

# BIST results, 130 ps less
# Flat timing counts the budget of the BIST result outputs from the mean arrival of all flops,
# most of them in the partitions, which lead the top's registers. After routing it found
# test_bist_done 35.4 ps short where this stage's timing saw 61.1 ps to spare (run
# top-route-26). The stage therefore gives these two outputs 130 ps less than their budget of
# 40% of the period, so that it repairs their paths.
source /opt/signoff/sdc.tcl
set bist_outside [at_mean_arrival clk]
set bist_budget [expr {0.4 * [get_property [get_clocks clk] period] + 130}]
set_output_delay {*}$bist_outside -max $bist_budget [get_ports {test_bist_done test_bist_fail}]

set eco_extract_args [list -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules]
set eco_route_args [list -bottom_routing_layer M1 -top_routing_layer $floorplan(routing.max_layer)]
set eco_setup_margin $floorplan(repair.routed_setup_margin_ps)
set eco_hold_margin $floorplan(repair.routed_hold_margin_ps)
set eco_hold_cells {}
set eco_hold_args $::flow_hold_missed_only
source flow/common/eco.tcl
