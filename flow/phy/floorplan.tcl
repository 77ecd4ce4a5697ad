# fxs_phy floorplan: outline, banks, taps, pins and supply grid

source flow/common/open.tcl

# Outline
# The core is one row short of the die at the north and south edges, so that the rails stay
# inside the outline; the rows keep the partition's grid at the top in both orientations.
set width $floorplan(die_width_um)
set height $floorplan(die_height_um)
set row_height 0.27
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $row_height $width [expr {$height - $row_height}]] -site asap7sc7p5t
source $::env(FLOW_PLATFORM)/openRoad/make_tracks.tcl
source flow/common/layers.tcl

# SRAM banks
source flow/phy/macros.tcl

# Taps
tapcell -tapcell_master $floorplan(taps.master) -endcap_master $floorplan(taps.master) \
  -distance $floorplan(taps.distance_um) \
  -halo_width_x $floorplan(macros.halo_um) -halo_width_y $floorplan(macros.halo_um)

# Pins
source flow/phy/pins.tcl

# Supply grid
source flow/phy/pdn.tcl

source flow/common/check_macros.tcl
set check_grid 1
source flow/common/check_supplies.tcl
source flow/common/save.tcl
