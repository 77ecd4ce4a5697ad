# fxs_phy clock tree, timing repair at both corners and detailed placement

source flow/common/open.tcl

set block [ord::get_db_block]

# Bank clock pins off the tree
# The tree builder would put the banks on a macro tree of their own, clocked far from the
# registers around them, so their clock pins are taken off and hung on the register tree.
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $floorplan(macros.master)} continue
  foreach pin $floorplan(clock.bank_clock_pins) {
    set iterm [$inst findITerm $pin]
    lappend bank_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# Tree
clock_tree_synthesis -buf_list $floorplan(clock.buffers) -root_buf $floorplan(clock.root_buffer) \
  -max_skew $floorplan(clock.max_skew_ps) -no_inverters

# Bank clock pins on the register tree
# Each bank's two clock pins load some 50 fF, far more than a leaf of registers, so they get
# a buffer of their own beside the bank. It is driven from the net ahead of the nearest leaf
# buffer of the bank's branch, reached through the tree's buffers alone, so that it stands at
# the leaves' level and no gate of the branch comes between.
set bank_master [[ord::get_db] findMaster $floorplan(clock.bank_buffer)]
set bank_nets [dict create]
foreach entry $bank_pins {
  lassign $entry iterm root
  dict lappend bank_nets [[$iterm getInst] getName] $iterm
  dict set bank_roots [[$iterm getInst] getName] $root
}
dict for {bank_name iterms} $bank_nets {
  set root [dict get $bank_roots $bank_name]
  set pin_box [[lindex $iterms 0] getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  set best ""
  set best_distance ""
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
    if {!$sinks || $net eq $root} continue
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set feed $root
  if {$best ne ""} {
    set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  }

  set bank [[lindex $iterms 0] getInst]
  set bank_box [$bank getBBox]
  set step [expr {round(($floorplan(macros.halo_um) + 0.5) * 1000)}]
  set buffer_x [expr {$pin_x > [$bank_box xCenter] ? [$bank_box xMax] + $step : [$bank_box xMin] - $step - [$bank_master getWidth]}]
  set name [string map {\\ "" [ _ ] _ . _} $bank_name]
  set buffer [odb::dbInst_create $block $bank_master clkbuf_${name}]
  set bank_clock [odb::dbNet_create $block clknet_${name}]
  $bank_clock setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $bank_clock
  foreach iterm $iterms {
    $iterm connect $bank_clock
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "clock: $bank_name on [$buffer getName], fed from [$feed getName]"
}
global_connect
detailed_placement

# Port budgets follow the tree
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair at both corners
repair_design
repair_timing -setup -setup_margin $floorplan(repair.setup_margin_ps)
unset_dont_use [get_lib_cells $floorplan(repair.hold_cells)]
repair_timing -hold -hold_margin $floorplan(repair.hold_margin_ps)
set_dont_use [get_lib_cells $floorplan(repair.hold_cells)]
detailed_placement
check_placement -verbose

source flow/common/check_macros.tcl
set check_grid 1
source flow/common/check_supplies.tcl
source flow/common/report_stage.tcl
source flow/common/save.tcl
