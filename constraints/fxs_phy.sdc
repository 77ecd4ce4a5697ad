# fxs_phy constraints for the modes func, shift and mbist (SIGNOFF_MODE), in ps and fF

# Without a mode the file serves the layout flow: the functional period with every
# test input left free, so that scan and BIST paths are repaired for hold as well.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {layout func shift mbist}} {
  error "fxs_phy.sdc: unknown mode $mode"
}

# Core clock
set func_period 941.0
set clk_period [expr {$mode eq "shift" ? 10000.0 : $func_period}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it takes 10% either way instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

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
set_load 3 [all_outputs]
if {![info exists ::env(SDC_VIEWS)] || !$::env(SDC_VIEWS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Spine side: the spine registers take 40% of the period on either side.
set spine_budget [expr {0.4 * $clk_period}]

# Ingress from the spine
set ingress [get_ports {in_valid* in_client* in_block0* in_block1*}]
set_input_delay {*}$outside -max $spine_budget $ingress
set_input_delay {*}$outside -min 0 $ingress

# Credits to the spine
set credits [get_ports {cr_valid* cr_client0* cr_client1* cr_client2* cr_revoke cr_ready}]
set_output_delay {*}$outside -max $spine_budget $credits
set_output_delay {*}$outside -min 0 $credits

# Configuration bus
set config_in [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_enable cfg_hold cfg_phy_id*}]
set_input_delay {*}$outside -max $spine_budget $config_in
set_input_delay {*}$outside -min 0 $config_in
set config_out [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -max $spine_budget $config_out
set_output_delay {*}$outside -min 0 $config_out

# Group timer
set group_in [get_ports {grp_period* grp_start grp_start_mf* grp_start_index* grp_cmd_*}]
set_input_delay {*}$outside -max $spine_budget $group_in
set_input_delay {*}$outside -min 0 $group_in
set group_out [get_ports {grp_oh grp_running}]
set_output_delay {*}$outside -max $spine_budget $group_out
set_output_delay {*}$outside -min 0 $group_out

# Test access
set test_in [get_ports {test_mbist mbist_start scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $spine_budget $test_in
set_input_delay {*}$outside -min 0 $test_in
set test_out [get_ports {mbist_done mbist_fail scan_out*}]
set_output_delay {*}$outside -max $spine_budget $test_out
set_output_delay {*}$outside -min 0 $test_out

# PCS lane on the north edge: the top's budgets (330 ps out, 380 ps in) plus 50 ps for the
# top's port buffer and the 8.64 um margin between the partition edge and the die edge.
set pcs_edge 50
set pcs_out [get_ports {pcs_valid pcs_block0* pcs_block1*}]
set_output_delay {*}$outside -max [expr {330 + $pcs_edge}] $pcs_out
set_output_delay {*}$outside -min 0 $pcs_out
set pcs_in [get_ports pcs_ready]
set_input_delay {*}$outside -max [expr {380 + $pcs_edge}] $pcs_in
set_input_delay {*}$outside -min 0 $pcs_in

# Core reset
set_input_delay {*}$outside -max 0 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
# rst_n is asserted asynchronously and released through the reset synchronizer, so its
# paths keep only a bound of one functional period, for every synchronizer to see it together.
set_max_delay -ignore_clock_latency $func_period -from [get_ports rst_n]
# rst_n is asserted asynchronously and has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
