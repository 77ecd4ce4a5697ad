# fxs_top constraints for the modes func, shift and mbist (SIGNOFF_MODE), in ps and fF

# Without a mode the file serves the layout flow: the functional period with every
# test input left free, so that scan and BIST paths are repaired for hold as well.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {layout func shift mbist}} {
  error "fxs_top.sdc: unknown mode $mode"
}

# Core clock
set func_period 941.0
set clk_period [expr {$mode eq "shift" ? 10000.0 : $func_period}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
set reg_period 10000.0
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it takes 10% either way instead of 5%. The top
# holds SRAMs only where the partitions are timed flat.
set sram_cells [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# Test controls
if {$mode eq "func"} {
  # Functional use: scan shift, scan capture and memory BIST are off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional use: scan shift, scan capture and memory BIST are off.
  set_case_analysis 0 [get_ports test_mode]
  # Functional use: scan shift, scan capture and memory BIST are off.
  set_case_analysis 0 [get_ports test_mbist]
} elseif {$mode eq "shift"} {
  # Scan shift: the chains are shifting at the test clock.
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift: the chains are shifting at the test clock.
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "mbist"} {
  # Memory BIST: the banks run at speed with the chains in functional order.
  set_case_analysis 1 [get_ports test_mbist]
  # Memory BIST: the banks run at speed with the chains in functional order.
  set_case_analysis 0 [get_ports scan_en]
}

# Port loads and drivers
# The timing views are written without input drivers, because a driving cell would be
# counted into every arc of the view.
set_load 5 [get_ports {mac_credit_*}]
set_load 3 [get_ports {pcs_valid pcs_block0* pcs_block1*}]
set_load 3 [get_ports {reg_ack reg_rdata*}]
set_load 3 [get_ports {scan_out* test_bist_done test_bist_fail}]
if {![info exists ::env(SDC_VIEWS)] || !$::env(SDC_VIEWS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# MAC lanes
set mac_in [get_ports {mac_valid* mac_client* mac_block0* mac_block1*}]
set_input_delay {*}$core_outside -max 470 $mac_in
set_input_delay {*}$core_outside -min 0 $mac_in
set mac_out [get_ports {mac_credit_*}]
set_output_delay {*}$core_outside -max 420 $mac_out
set_output_delay {*}$core_outside -min 0 $mac_out

# PCS lanes
set pcs_out [get_ports {pcs_valid pcs_block0* pcs_block1*}]
set_output_delay {*}$core_outside -max 330 $pcs_out
set_output_delay {*}$core_outside -min 0 $pcs_out
set pcs_in [get_ports pcs_ready]
set_input_delay {*}$core_outside -max 380 $pcs_in
set_input_delay {*}$core_outside -min 0 $pcs_in

# The routed stages give the MAC and PCS outputs 30 ps less, and the MAC inputs 15 ps less
# for hold. Flat timing counts these budgets from the mean clock arrival of all registers,
# which the partitions' flops set about 30 ps before the mean of the top's own registers that
# layout sees through the partitions' views. Placement and the tree keep the budgets as they
# are, since a tighter one there pulls the placement off the crossbar.
if {$mode eq "layout" && [info exists ::flow_routed_budgets] && $::flow_routed_budgets} {
  set_output_delay {*}$core_outside -max 450 $mac_out
  set_output_delay {*}$core_outside -max 360 $pcs_out
  set_input_delay {*}$core_outside -min -15 $mac_in
}

# Register port
set reg_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -max 4000 $reg_in
set_input_delay {*}$reg_outside -min 0 $reg_in
set reg_out [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -max 4000 $reg_out
set_output_delay {*}$reg_outside -min 0 $reg_out

# Test access: 40% of the core period on either side. Chains 0 to 31 pass through to the
# partitions and chain 32 holds the top's clk flops; chain 33 holds its reg_clk flops.
set test_budget [expr {0.4 * $clk_period}]
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain <= 32} {incr chain} {
  lappend core_chain_in "scan_in\[$chain\]"
  lappend core_chain_out "scan_out\[$chain\]"
}
set test_in [get_ports [concat {scan_en test_mode test_mbist} $core_chain_in]]
set_input_delay {*}$core_outside -max $test_budget $test_in
set_input_delay {*}$core_outside -min 0 $test_in
# test_mbist is a static mode pin that the top takes through a synchronizer, so its path to
# the first stage keeps only a bound of one functional period beyond its budget.
set_max_delay -ignore_clock_latency [expr {$test_budget + $func_period}] -from [get_ports test_mbist]
# test_mbist changes only between test runs and has no hold relation to clk.
set_false_path -hold -from [get_ports test_mbist]
set test_out [get_ports [concat {test_bist_done test_bist_fail} $core_chain_out]]
set_output_delay {*}$core_outside -max $test_budget $test_out
set_output_delay {*}$core_outside -min 0 $test_out

# Register clock chain
set register_test_budget [expr {0.4 * $reg_period}]
set_input_delay {*}$reg_outside -max $register_test_budget [get_ports {scan_in[33]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$reg_outside -max $register_test_budget [get_ports {scan_out[33]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[33]}]

# Chains out of shift
if {$mode in {layout func mbist}} {
  # The chains shift only in shift mode, at the 10 ns test clock, where their ports are timed.
  # Elsewhere scan_en is 0 and every scan flop takes D, but the partitions' timing views keep
  # the arcs of their scan ports whatever scan_en is, so their setup is left out here and
  # their hold is kept. The equivalence checks prove it at both levels: with scan_en held at 0
  # the final netlists equal the RTL, in which no register reads scan_in.
  set_false_path -setup -from [get_ports scan_in*]
  # As above, for the chains' outputs, which leave the partitions straight to the west edge.
  set_false_path -setup -to [get_ports scan_out*]
}
if {$mode eq "layout"} {
  # The layout mode has the functional period with scan_en and test_mode free, but these
  # change only at the test clock, so their setup is left out and their hold is repaired.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# Resets
set_input_delay {*}$core_outside -max 0 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$reg_outside -max 0 [get_ports reg_rst_n]
set_input_delay {*}$reg_outside -min 0 [get_ports reg_rst_n]
# rst_n is asserted asynchronously and released through a reset synchronizer in the top and
# in each partition, so its paths keep only a bound of one functional period, for every
# synchronizer to see it together.
set_max_delay -ignore_clock_latency $func_period -from [get_ports rst_n]
# rst_n is asserted asynchronously and has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is asserted asynchronously and released through its reset synchronizer, so its
# paths keep only a bound of one register clock period.
set_max_delay -ignore_clock_latency $reg_period -from [get_ports reg_rst_n]
# reg_rst_n is asserted asynchronously and has no hold relation to reg_clk.
set_false_path -hold -from [get_ports reg_rst_n]

# Register port crossing
# Every path between reg_clk and clk is a synchronized request or acknowledge, or data held
# steady until the other side has seen it. Each is bounded to one functional period, the
# shortest time the receiving side takes to sample a synchronizer.
set_max_delay -ignore_clock_latency $func_period -from [get_clocks reg_clk] -to [get_clocks clk]
# The crossing from reg_clk to clk has no hold relation, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Every path from clk to reg_clk is a synchronized acknowledge or read data held under it,
# bounded as above.
set_max_delay -ignore_clock_latency $func_period -from [get_clocks clk] -to [get_clocks reg_clk]
# The crossing from clk to reg_clk has no hold relation, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
