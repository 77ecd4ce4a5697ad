# Boundary slacks of fxs_top's timing model under a hand-off SDC, from the hand-off alone

set stem $::env(HANDOFF_MODEL_OUT)
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_liberty $::env(HANDOFF_LIB)
read_verilog $::env(HANDOFF_BOUNDARY)
link_design fxs_top_boundary
read_sdc $::env(HANDOFF_SDC)

set table [open $stem.tsv.part w]
foreach port [concat [all_inputs] [all_outputs]] {
  puts $table [join [list port [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $table
file rename -force $stem.tsv.part $stem.tsv
puts "model ports: $stem.tsv"
