# laypnr's own repair commands and options, under the names that the layout stages call

# Hold repair pads only the ends under the margin, where by default it also pads ends that
# meet it.
set ::flow_hold_missed_only {-hold_missed_only}

# Repair on extracted wires, in rounds of extraction, repair and incremental routing
#   flow_routed_repair SETUP_MARGIN HOLD_MARGIN RULES MISSED_ONLY
proc flow_routed_repair {setup_margin hold_margin rules missed_only} {
  set hold_args [expr {$missed_only ? [list -hold_args $::flow_hold_missed_only] : {}}]
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] {*}$hold_args
}

# Extraction handed to the timer, every net priced exactly
set ::flow_extract_timing {-for_timing -exact}
