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

# Cells that stand inside a region join it
# The detailed placer keeps every cell without a group out of the regions. Repair buffers and
# logic shared between regions, which the placer and the repairs put beside their pins in a
# region, were otherwise pushed past its edge: 2,277 cells stood in a wall east of the control
# region after placement in run top-route-10, and port paths of the lanes ran there and back.
# Each stage therefore hands such a cell to the region it stands in before legalizing.
proc join_regions {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "regions: $joined cells joined the region they stand in"
}
