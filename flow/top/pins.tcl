# Top pins, with the PCS lanes over their partitions' pins and everything else on the west edge of the spine

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $micron}]

source flow/top/figures.tcl
set spine_bottom [dict get $figures spine_bottom]
set spine_top [dict get $figures spine_top]

# PCS lanes. Bit i of PHY p's slice faces the partition pin of bit i, straight
# across the margin on the same M5 track, so these wires need no jog.
# The pins are 0.1 um deep, short of the stacks on the edge rails at 0.27 um. Pins of 0.288 um
# made pdngen drop the VSS rail's stacks under the pin groups, and the PCS output buffers
# there dropped 2.6% of the supply.
set pcs_pin_depth 0.1
set pcs_ports {pcs_ready pcs_valid pcs_block0 pcs_block1}
set pcs_pins {}
foreach port $pcs_ports {
  set top_bits [lsort -dictionary [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ne $port && ![string match "${port}\\\[*" $name]} continue
    set name
  }]]
  set width [expr {[llength $top_bits] / 8}]
  for {set phy 0} {$phy < 8} {incr phy} {
    set inst [$block findInst u_phy$phy]
    set y [expr {$phy < 4 ? $die_top - $pcs_pin_depth / 2 : $pcs_pin_depth / 2}]
    for {set bit 0} {$bit < $width} {incr bit} {
      set top_pin [expr {$width == 1 ? "$port\[$phy\]" : "$port\[[expr {$phy * $width + $bit}]\]"}]
      set phy_pin [expr {$width == 1 ? $port : "$port\[$bit\]"}]
      set iterm [$inst findITerm $phy_pin]
      if {$iterm == "NULL"} {
        error "u_phy$phy has no pin $phy_pin"
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      place_pin -pin_name $top_pin -layer M5 -location [list $x $y] \
        -pin_size [list 0.024 $pcs_pin_depth] -force_to_die_boundary
      lappend pcs_pins $top_pin
    }
  }
}

# West edge, within the spine's height
set west_pins [lmap bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$name in $pcs_pins} continue
  set name
}]
# The resets and test_mbist enter at the top of the spine's west edge, beside their
# synchronizers in the margin above it.
set synchronized_pins {rst_n reg_rst_n test_mbist}
set west_pins [lmap name $west_pins {expr {$name in $synchronized_pins ? [continue] : $name}}]
set_io_pin_constraint -region left:[expr {$spine_top - 4.32}]-$spine_top -pin_names $synchronized_pins
set_io_pin_constraint -region left:$spine_bottom-[expr {$spine_top - 4.32}] -pin_names $west_pins

# MAC lanes, sliced by bit: bit i of all eight lanes stand together, so that the crossbar
# mux of bit i for every column, and the credit mux of bit i for every lane, find their
# inputs in one place and the crossbar needs no wires along the edge.
proc sliced_pins {ports} {
  set pins {}
  foreach {port width} $ports {
    for {set bit 0} {$bit < $width} {incr bit} {
      for {set lane 0} {$lane < 8} {incr lane} {
        lappend pins "$port\[[expr {$lane * $width + $bit}]\]"
      }
    }
  }
  return $pins
}
# A group must fit the edge on one layer, so each block is a group of its own.
foreach ports {{mac_valid 2 mac_client 5} {mac_block0 66} {mac_block1 66}} {
  set_io_pin_constraint -group -order -pin_names [sliced_pins $ports]
}
set_io_pin_constraint -group -order -pin_names [sliced_pins {mac_credit_valid 3 mac_credit_client 15 \
  mac_credit_revoke 1 mac_credit_init 1}]

place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 2.0

source flow/common/save.tcl
