# Reports of a stage behind the clock tree, at each corner

set stage [file tail $::env(FLOW_OUT)]
set reports $::env(FLOW_REPORTS)

foreach corner $flow_corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/$stage.$corner.setup.txt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/$stage.$corner.hold.txt
}
report_clock_skew > $reports/$stage.skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.txt
report_cell_usage > $reports/$stage.cells.txt

# Utilization and the share of SLVT cells
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * 1e-3 * [$core dy] * 1e-3}]
set cells 0
set slvt_cells 0
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * 1e-3 * [$master getHeight] * 1e-3}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    set fixed_area [expr {$fixed_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER}} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}

set summary [open $reports/$stage.summary w]
puts $summary [format "cells %d\ncell_area_um2 %.1f\nslvt_pct %.1f\nutilization_pct %.1f" $cells $cell_area \
  [expr {100.0 * $slvt_cells / $cells}] [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
foreach corner $flow_corners {
  puts $summary [format "%s_setup_wns_ps %.1f\n%s_setup_tns_ps %.1f\n%s_hold_wns_ps %.1f\n%s_hold_tns_ps %.1f" \
    $corner [worst_slack -corner $corner -max] $corner [total_negative_slack -corner $corner -max] \
    $corner [worst_slack -corner $corner -min] $corner [total_negative_slack -corner $corner -min]]
}
close $summary

if {[info exists ::env(FLOW_HOOK_PLACED_REPORT)] && $::env(FLOW_HOOK_PLACED_REPORT) ne ""} {
  source $::env(FLOW_HOOK_PLACED_REPORT)
}
