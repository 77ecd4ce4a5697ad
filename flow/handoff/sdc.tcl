# Hand-off constraints of one mode, written by the timing tool so that they source nothing

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design fxs_top

# Before the tree the port budgets count from the clock at its pin, which is where the block's
# own timing model sees it. The clocks are built inside the block, so they propagate.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(FLOW_OUT)
