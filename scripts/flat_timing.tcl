# Flat timing of fxs_top with every fxs_phy copy in full, one corner and one mode a session

set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# Inputs. A missing file stops the check, since a partition without its netlist or wires
# would be timed as empty.
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PHY_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_PHY_SPEF)]
foreach path [concat $::env(FLAT_LIBS) $inputs] {
  if {![file exists $path]} {
    error "flat timing: $path is missing"
  }
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PHY_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design fxs_top

# Wires of the top, and of each partition copy under its own instance
read_spef $::env(FLAT_TOP_SPEF)
for {set phy 0} {$phy < 8} {incr phy} {
  if {![llength [get_cells -quiet u_phy$phy/*]]} {
    error "flat timing: u_phy$phy has no cells"
  }
  read_spef -path u_phy$phy $::env(FLAT_PHY_SPEF)
}

# Every driver with a load must have its wires, or part of the design would be timed without
# them. Outputs that drive nothing (the adders' unused carry and sum) have no wires to read.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat timing: the annotation report can't be read"
}
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set loads 0
  foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    if {[get_property $other direction] eq "input"} {
      incr loads
    }
  }
  if {$loads} {
    lappend missing $name
  }
}
puts "flat: $unannotated drivers without wires and $partial partly without, [llength $missing] of them with loads"
if {[llength $missing] || $partial > 0} {
  set listing [open $reports/$mode.$corner.unannotated.txt w]
  puts $listing $annotation
  close $listing
  error "flat timing: [llength $missing] loaded drivers lack some or all of their wires (first [lindex $missing 0]), listed in $reports/$mode.$corner.unannotated.txt"
}

# Behind the tree the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/fxs_top.sdc
set_propagated_clock [all_clocks]

set stem $reports/$mode.$corner
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $stem.setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $stem.hold.txt

set setup [worst_slack -max]
set hold [worst_slack -min]
set summary [open $stem.summary w]
puts $summary [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $mode $corner $setup [total_negative_slack -max] \
  $hold [total_negative_slack -min]]
close $summary
puts [format "flat: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
  error "flat timing: $mode at $corner misses (setup $setup ps, hold $hold ps)"
}
