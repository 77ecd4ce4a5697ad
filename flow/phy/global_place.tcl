# fxs_phy first global placement

source flow/common/open.tcl

global_placement -timing_driven -density $floorplan(placement.density)

source flow/common/save.tcl
