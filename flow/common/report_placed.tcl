# Placed reports

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
set stage [file tail $::env(FLOW_OUT)]
set reports $::env(FLOW_REPORTS)

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/$stage.setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.txt
report_cell_usage > $reports/$stage.cells.txt

# Utilization: cells, taps and banks over the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * 1e-3 * [$core dy] * 1e-3}]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * 1e-3 * [$master getHeight] * 1e-3}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set summary [open $reports/$stage.summary w]
puts $summary [format "cells %d\ncell_area_um2 %.1f\ntap_area_um2 %.1f\nmacro_area_um2 %.1f" \
  $cells $cell_area $tap_area $macro_area]
puts $summary [format "core_um %.3f x %.3f\nutilization_pct %.1f" [expr {[$core dx] * 1e-3}] \
  [expr {[$core dy] * 1e-3}] $utilization]
puts $summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f" [worst_slack -max] [total_negative_slack -max]]
close $summary

if {[info exists ::env(FLOW_HOOK_PLACED_REPORT)] && $::env(FLOW_HOOK_PLACED_REPORT) ne ""} {
  source $::env(FLOW_HOOK_PLACED_REPORT)
}
