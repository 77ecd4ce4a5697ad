# Top supply grid of rails, M7 straps over the partitions' M6 pins and an M8 and M9 mesh fed by the bumps

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN)

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid. The top's rows have no straps of their own below M7, so the M4
# and M6 bus corridor of the spine loses tracks only at the M2 to M7 stacks.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 straps are 0.288 wide because a V6 must span the width of its M7, and the
# kit's bar via for that exists at this width only.
add_pdn_stripe -grid top -layer M7 -width 0.288 -pitch 8.64 -spacing 4.032 -offset 1.872 \
  -snap_to_grid -extend_to_boundary

# M8 and M9 straps stand 1.1 um apart, over the 1 um that metal of 1 um width and more needs.
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 5.4 -spacing 1.1 -offset 0.5 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 5.4 -spacing 1.1 -offset 0.5 -extend_to_boundary

# Vias. The stacks from the rails are two cuts wide and sit on tracks, so that
# each takes one M4 and one M6 track beside its rail. V8 cuts are spread to
# 0.114, because the generated spacing fails the layer's rule.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -max_columns 2 -ongrid {M3 M4 M5 M6}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions. Their supply pins are M6 straps, symmetric about the centre line
# net by net, so the same M7 straps land on them in R0 and MX. The V6 bars are
# spread to 0.078 across the strap, because the generated 34 nm fail the V6 rule.
define_pdn_grid -name partition -macro -cells {fxs_phy} -orient {R0 MX} -halo {0 0 0 0} \
  -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.322 0.078}

pdngen

# Bump pins. Each bump becomes pin shapes on the M9 straps of its net under its
# pad. pdngen makes pins where the straps meet the die edge, and we remove them
# so that the grid is fed only where the bumps are.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
set bump_map [open $::env(TOP_BUMP_MAP) r]
set bumps {}
while {[gets $bump_map line] >= 0} {
  if {[string match "#*" $line] || [string match "bump,*" $line]} continue
  lappend bumps [split $line ","]
}
close $bump_map

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm == "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setSpecial
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set pins 0
  foreach bump $bumps {
    lassign $bump name bump_net x y pad
    if {$bump_net ne $net_name} continue
    set half [expr {$pad / 2.0}]
    set x0 [expr {round(($x - $half) * $micron)}]
    set y0 [expr {round(($y - $half) * $micron)}]
    set x1 [expr {round(($x + $half) * $micron)}]
    set y1 [expr {round(($y + $half) * $micron)}]
    set shapes 0
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      set ix0 [expr {max($sx0, $x0)}]
      set iy0 [expr {max($sy0, $y0)}]
      set ix1 [expr {min($sx1, $x1)}]
      set iy1 [expr {min($sy1, $y1)}]
      if {$ix0 >= $ix1 || $iy0 >= $iy1} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m9 $ix0 $iy0 $ix1 $iy1
      $bpin setPlacementStatus FIRM
      incr shapes
    }
    if {$shapes == 0} {
      error "bump $name has no $net_name strap under its pad"
    }
    incr pins $shapes
  }
  puts "grid: $net_name fed by [llength [lsearch -all -index 1 $bumps $net_name]] bumps on $pins M9 pin shapes"
}

check_power_grid -net VDD
check_power_grid -net VSS

source flow/common/save.tcl
