# Pictures of a top stage from its DEF: the whole die, its cells alone, and a close-up of the spine's grid

read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(TOP_PHY_LEF)
read_def $::env(TOP_PICTURE_DEF)

set name $::env(TOP_PICTURE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $micron}]
set height [expr {double([$die yMax]) / $micron}]

# Whole die
gui::fit
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.2 -area [list 0 0 $width $height] $name.png

# Partitions and placed cells, without wires
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}
save_image -resolution 0.2 -area [list 0 0 $width $height] ${name}_cells.png

# Spine close-up at the west end: rails, the M2 to M7 stacks and the M7 straps
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
set y [expr {$height / 2}]
save_image -resolution 0.01 -area [list 0 [expr {$y - 4}] 12 [expr {$y + 4}]] ${name}_spine.png
exit
