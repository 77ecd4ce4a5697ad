# Global route of the placed top, for the spine's congestion map

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN)
source $::env(FLOW_PLATFORM)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set stage [file tail $::env(FLOW_OUT)]
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# Routability of the placement, on a copy
set clean [check_routability -allow_congestion -report_file $reports/$stage.crowded.rpt]
puts "congestion: placement [expr {$clean ? "routes clean" : "leaves crowded places"}]"

# Routing. Overflow is kept, since the map of it is the result of this step.
global_route -allow_congestion -critical_nets_percentage 0 -verbose \
  -congestion_report_file $reports/$stage.congestion.rpt \
  -guide_file $reports/$stage.guides
report_wire_length -net * -global_route -summary > $reports/$stage.wire_length.txt

source flow/common/save.tcl
