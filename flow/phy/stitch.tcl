# fxs_phy scan chains, port buffers and repair

source flow/common/open.tcl

set scan_domains [dict create $floorplan(scan.clock) [list 0 $floorplan(scan.chains)]]
set scan_exclude $floorplan(scan.exclude)
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set scan_band_um [expr {4.0 * $row_height / [$block getDbUnitsPerMicron]}]
source flow/common/scan_stitch.tcl

source flow/common/check_constraints.tcl

# Repair of slews and loads, which also builds the buffer tree of scan_en
buffer_ports
estimate_parasitics -placement
repair_design

# Repairs of the first placement can leave inverters that drive nothing.
eliminate_dead_logic

source flow/common/check_macros.tcl
set check_grid 0
source flow/common/check_supplies.tcl
source flow/common/save.tcl
