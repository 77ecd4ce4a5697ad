# fxs_phy scan flops, after the floorplan

source flow/common/open.tcl

set scan_exclude $floorplan(scan.exclude)
source flow/common/scan_swap.tcl
source flow/common/check_constraints.tcl

source flow/common/save.tcl
