# fxs_phy detailed placement and the placed reports

source flow/common/open.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

source flow/common/check_macros.tcl
set check_grid 1
source flow/common/check_supplies.tcl
source flow/common/report_placed.tcl
source flow/common/save.tcl
