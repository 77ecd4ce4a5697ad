# fxs_top timing view and parasitics of one corner on extracted wires, and the abstract

source $::env(FLOW_HOOK_REPAIR)

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
file mkdir $out

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN)
source $::env(FLOW_PLATFORM)/setRC.tcl

# Layout mode, without port drivers, behind the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The layout mode leaves the setup of the scan ports and of scan_en and test_mode untimed. The
# model keeps those arcs, and the hand-off SDC of each mode says which of them are timed.
unset_path_exceptions -setup -from [get_ports {scan_in* scan_en test_mode}]
unset_path_exceptions -setup -to [get_ports scan_out*]

extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules {*}$::flow_extract_timing
write_spef $out/fxs_top_$corner.spef
write_timing_model -library_name fxs_top_$corner -cell_name fxs_top $out/fxs_top_$corner.lib

# The abstract doesn't depend on the corner, so the slow session writes it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/fxs_top.lef
}
