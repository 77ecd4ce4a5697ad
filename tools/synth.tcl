# gatesyn script for one level; tools.mk passes the settings in the environment

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries, the SRAM last because the first file sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers pair by name with the RTL, and each stores the value of the source, so that
# the equivalence and RTL checks can follow every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $module
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options $::env(SYNTH_FILES)

# Constraints of the layout flow
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay as written, also where an enable is constant.
set gates [get_cells -quiet *.u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Inferred clock gates for the enables of register banks. The hints that eqcheck needs to
# pair the gated registers are written beside the stages.
set clock_gate $::env(SYNTH_CLOCK_GATE)
if {$clock_gate ne ""} {
  set_clock_gating -cells $clock_gate
}

synthesize -stages $out/stages
if {$clock_gate ne ""} {
  write_hints $out/hints
}

# Netlist and reports
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt

# Area summary for the floorplan
set logic_cells 0
set logic_area 0.0
set macro_cells 0
set macro_area 0.0
foreach cell [get_cells *] {
  set area [get_property $cell area]
  if {$area eq ""} {
    # A black box, such as a hardened partition at the top
    incr macro_cells
  } elseif {[get_property $cell is_macro]} {
    incr macro_cells
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr logic_cells
    set logic_area [expr {$logic_area + $area}]
  }
}
set registers [llength [all_registers -cells]]
set summary [open $out/area.json w]
puts $summary [format {{"top": "%s", "cells": %d, "cell_area_um2": %.4f, "macros": %d, "macro_area_um2": %.4f, "registers": %d, "worst_slack_ps": %.1f}} \
  $top $logic_cells $logic_area $macro_cells $macro_area $registers [worst_slack -max]]
close $summary
