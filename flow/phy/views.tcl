# fxs_phy timing view of one corner on extracted wires, and the abstract

set ::clock_tree_built 1
source flow/common/open.tcl

set corner $::env(FLOW_VIEW_CORNER)
set views $::env(FLOW_VIEWS)
file mkdir $views

extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules {*}$::flow_extract_timing
write_timing_model -library_name fxs_phy_$corner -cell_name fxs_phy $views/fxs_phy_$corner.lib

# The abstract doesn't depend on the corner, so the slow session writes it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/fxs_phy.lef
}
