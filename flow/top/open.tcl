# Design of a top stage, opened as the partition's stages open theirs

# Each partition's cfg_phy_id is tied to its place in the row. The timing views can't show
# the logic behind tied pins, so the timer warns of every such pin. The flat timing check
# covers that logic, and the warning is silenced here.
suppress_message STA 3793
source flow/common/open.tcl
source flow/top/figures.tcl

# The spine is sparse, so the top may take the kit's hold buffers (HB*), which the
# partitions leave out, where one of them does the work of several plain buffers.
unset_dont_use [get_lib_cells */HB*]

# The spine has far more room than cells, so repairs may spend area freely on speed: strong
# repeaters on the long spine wires rather than the smallest buffer.
set_opt_config -area_per_period $floorplan(repair.area_per_period)
