# Boundary slacks of fxs_top in flat timing of both levels, one mode and corner a session, and
# the register that the port budgets count from

set stem $::env(HANDOFF_FLAT_OUT)
set inputs [list $::env(HANDOFF_TOP_NETLIST) $::env(HANDOFF_PHY_NETLIST) $::env(HANDOFF_TOP_SPEF) \
  $::env(HANDOFF_PHY_SPEF)]
foreach path [concat $::env(HANDOFF_LIBS) $inputs] {
  if {![file exists $path]} {
    error "flat ports: $path is missing"
  }
}

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_PHY_NETLIST)
read_verilog $::env(HANDOFF_TOP_NETLIST)
link_design fxs_top

# Wires of the top, and of each partition copy under its own instance
read_spef $::env(HANDOFF_TOP_SPEF)
for {set phy 0} {$phy < 8} {incr phy} {
  if {![llength [get_cells -quiet u_phy$phy/*]]} {
    error "flat ports: u_phy$phy has no cells"
  }
  read_spef -path u_phy$phy $::env(HANDOFF_PHY_SPEF)
}

# Sign-off constraints behind the tree, as in the flat timing check
set ::clock_tree_built 1
read_sdc constraints/fxs_top.sdc
set_propagated_clock [all_clocks]

set table [open $stem.tsv.part w]
# With each port's worst setup and hold slack goes the clock reconvergence credit of that
# path, in ps, which a timing model can't give.
proc port_credit {port kind} {
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $side $port -path_delay $kind]
  if {![llength $ends]} {
    return nan
  }
  return [expr {[[lindex $ends 0] check_crpr] * 1e12}]
}
foreach port [concat [all_inputs] [all_outputs]] {
  puts $table [join [list port [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min] \
    [port_credit $port max] [port_credit $port min]] \t]
}

# The constraints name the register nearest the mean arrival, at each clock's rising edge.
foreach clock {clk reg_clk} {
  set reference [lindex [at_mean_arrival $clock] 3]
  if {$reference eq ""} {
    error "flat ports: $clock has no reference register"
  }
  puts $table [join [list reference $clock [get_full_name $reference] \
    [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]] \t]
}
close $table
file rename -force $stem.tsv.part $stem.tsv
puts "flat ports: $stem.tsv"
