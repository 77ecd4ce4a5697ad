# Design of a stage: the netlist at the floorplan, the last stage's database after it

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}

if {[info exists ::env(FLOW_IN)] && $::env(FLOW_IN) ne ""} {
  read_db $::env(FLOW_IN)
} else {
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef $::env(FLOW_CELL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(FLOW_TOP)
}

source $::env(FLOW_SETTINGS)
source $::env(FLOW_PLATFORM)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
if {[info exists ::env(FLOW_IN)] && $::env(FLOW_IN) ne ""} {
  source [file dirname [info script]]/layers.tcl
}

source [file dirname [info script]]/constraints.tcl
