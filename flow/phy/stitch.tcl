# fxs_phy scan chains, port buffers and repair

source flow/common/open.tcl

set scan_domains [dict create $floorplan(scan.clock) [list 0 $floorplan(scan.chains)]]
set scan_exclude $floorplan(scan.exclude)
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set scan_band_um [expr {4.0 * $row_height / [$block getDbUnitsPerMicron]}]
source flow/common/scan_stitch.tcl

source flow/common/check_constraints.tcl

# Reset synchronizer beside the rst_n pin. The top's trunk brings rst_n late in the cycle, and
# flat timing leaves about 70 ps from the pin to the synchronizer's set pins.
set micron [$block getDbUnitsPerMicron]
set reset_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set reset_x [$reset_box xMin]
set reset_y [expr {[$reset_box yMax] + 2 * $row_height}]
foreach inst [$block getInsts] {
  if {[string match "u_reset_sync.*" [$inst getName]]} {
    $inst setLocation $reset_x $reset_y
    $inst setPlacementStatus PLACED
    set reset_x [expr {$reset_x + [[$inst getMaster] getWidth]}]
  }
}
puts "stitch: reset synchronizer at ([expr {[$reset_box xMin] / $micron}], [expr {$reset_y / double($micron)}]) um"

# Repair of slews and loads, which also builds the buffer tree of scan_en
buffer_ports

# rst_n's port buffer becomes a strong LVT one and is kept from the repairs. Its RVT BUFx2 cost
# flat timing 57 ps of the 340 ps that the top's trunk leaves (run top-route-6b).
set reset_loads [lmap iterm [[$block findNet rst_n] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $reset_loads] != 1} {
  error "stitch: rst_n drives [llength $reset_loads] pins, not one port buffer"
}
set reset_buffer [[lindex $reset_loads 0] getInst]
$reset_buffer swapMaster [[ord::get_db] findMaster $floorplan(placement.reset_buffer)]
$reset_buffer setDoNotTouch 1
puts "stitch: [$reset_buffer getName] is the rst_n port buffer"
estimate_parasitics -placement
repair_design

# Repairs of the first placement can leave inverters that drive nothing.
eliminate_dead_logic

source flow/common/check_macros.tcl
set check_grid 0
source flow/common/check_supplies.tcl
source flow/common/save.tcl
