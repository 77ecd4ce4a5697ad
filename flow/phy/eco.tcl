# fxs_phy post-route ECO

set ::clock_tree_built 1
source flow/common/open.tcl

set eco_extract_args [list -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules]
set eco_route_args {}
# Setup repair aims at the placement margin. With none, a trial ended 0.2 ps short once its
# nets were routed again.
set eco_setup_margin $floorplan(repair.setup_margin_ps)
set eco_hold_margin $floorplan(repair.routed_hold_margin_ps)
# Delay cells are freed for hold repair alone, as in the routed stage, and only ends under the
# margin are padded.
set eco_hold_cells $floorplan(repair.hold_cells)
set eco_hold_args $::flow_hold_missed_only
source flow/common/eco.tcl
