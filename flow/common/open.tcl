# Design of a stage: the netlist at the floorplan, the last stage's database after it

source $::env(FLOW_HOOK_REPAIR)

# After the placement, the stages time and repair the slow and the fast corner at once.
if {[info exists ::env(FLOW_FAST_LIBS)] && $::env(FLOW_FAST_LIBS) ne ""} {
  set flow_corners {slow fast}
  define_corners {*}$flow_corners
  # The kit's fast view of the RVT XOR and XNOR cells adds an unconditional arc beside the
  # conditional ones of the slow view. The fast corner keeps the conditional arcs, so the
  # message that the extra one is passed by is silenced.
  suppress_message STA 1122
  foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  set flow_corners {}
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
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
# The platform estimates clock wires at about 51 ohm/um, the tree is routed on upper layers.
if {[info exists floorplan(clock.wire_layer)]} {
  set_wire_rc -clock -layer $floorplan(clock.wire_layer)
}
set_dont_use $::env(FLOW_DONT_USE)
if {[info exists ::env(FLOW_IN)] && $::env(FLOW_IN) ne ""} {
  source [file dirname [info script]]/layers.tcl
}

# Behind the tree the constraints take the port budgets from it, and the clocks propagate.
source [file dirname [info script]]/constraints.tcl
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
