# Pins, bumps, partition landings and upper via stacks of the routed fxs_top

# Signal pins, with the edge that each lies on
set pins [open $out/pins.csv w]
puts $pins "# die $die_width $die_height"
puts $pins "pin,direction,layer,side,x0,y0,x1,y1"
set count 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side interior
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      }
      puts $pins [join [list [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] $side \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] ,]
    }
  }
  incr count
}
close $pins
puts "grid: $count signal pins in $out/pins.csv"

# Bumps: each bump of the map with the M9 pin shapes of its net under its pad
set bump_map [open $::env(HANDOFF_BUMPS) r]
set bumps [open $out/bumps.csv w]
puts $bumps "bump,net,x_um,y_um,pad_um,m9_shapes,m9_area_um2"
set unfed 0
while {[gets $bump_map line] >= 0} {
  if {[string match "#*" $line] || [string match "bump,*" $line]} continue
  lassign [split $line ,] name net_name x y pad
  set half [expr {$pad / 2.0}]
  set shapes 0
  set area 0.0
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} continue
      set width [expr {min([$box xMax] / $micron, $x + $half) - max([$box xMin] / $micron, $x - $half)}]
      set height [expr {min([$box yMax] / $micron, $y + $half) - max([$box yMin] / $micron, $y - $half)}]
      if {$width > 0 && $height > 0} {
        incr shapes
        set area [expr {$area + $width * $height}]
      }
    }
  }
  if {$shapes == 0} {
    incr unfed
  }
  puts $bumps [join [list $name $net_name $x $y $pad $shapes [format %.3f $area]] ,]
}
close $bump_map
close $bumps
if {$unfed} {
  error "grid: $unfed bumps have no M9 pin of their net under the pad"
}

# Partition landings: each M6 supply pin of each placement, the top's M7 straps of the same net
# that cross it and the V6 vias at those crossings
set landing [open $out/grid_landing.csv w]
puts $landing "instance,orientation,net,m6_pins,m6_pin_centres_from_middle_um,m7_straps_over,crossings,crossings_with_v6"
set m6 [[ord::get_db_tech] findLayer M6]
set m7 [[ord::get_db_tech] findLayer M7]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {[$master getName] ne "fxs_phy"} continue
  set orientation [$inst getOrient]
  set bounds [$inst getBBox]
  set height [$master getHeight]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    set vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
          if {[[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
            lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
        } elseif {[$box getTechLayer] eq $m7 && [$box xMax] > [$bounds xMin] && [$box xMin] < [$bounds xMax]} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getName] ne $net_name} continue
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          # The abstract adds a short piece at each end of a pin, which is no strap of its own.
          if {[$geometry getTechLayer] ne $m6 || [$geometry getDX] < [$master getWidth] / 2} continue
          # R0 keeps the master's y, MX mirrors it about the partition's middle.
          switch $orientation {
            R0 {
              set y0 [expr {[$bounds yMin] + [$geometry yMin]}]
              set y1 [expr {[$bounds yMin] + [$geometry yMax]}]
            }
            MX {
              set y0 [expr {[$bounds yMin] + $height - [$geometry yMax]}]
              set y1 [expr {[$bounds yMin] + $height - [$geometry yMin]}]
            }
            default {
              error "grid: [$inst getName] is placed $orientation, which the landing table doesn't cover"
            }
          }
          lappend pins [list [expr {[$bounds xMin] + [$geometry xMin]}] $y0 [expr {[$bounds xMin] + [$geometry xMax]}] $y1]
        }
      }
    }
    set pins [lsort -unique $pins]
    set crossings 0
    set fed 0
    set centres {}
    set over {}
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      lappend centres [format %.3f [expr {(($py0 + $py1) / 2.0 - [$bounds yMin] - $height / 2.0) / $micron}]]
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 >= $px1 || $sx1 <= $px0 || $sy0 > $py0 || $sy1 < $py1} continue
        dict set over $sx0 1
        incr crossings
        foreach via $vias {
          lassign $via vx vy
          if {$vx > $sx0 && $vx < $sx1 && $vy > $py0 && $vy < $py1} {
            incr fed
            break
          }
        }
      }
    }
    set centres [lsort -real -unique $centres]
    set shown [join [lrange $centres 0 1] " "]
    if {[llength $centres] > 2} {
      set shown "$shown ... [lindex $centres end]"
    }
    puts $landing [join [list [$inst getName] $orientation $net_name [llength $pins] $shown [dict size $over] \
      $crossings $fed] ,]
    if {$crossings == 0 || $fed != $crossings} {
      error "grid: [$inst getName] has $fed of $crossings $net_name crossings with a V6 via"
    }
  }
}
close $landing

# Via stacks from M7 to M9 by via and net
set stacks [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      if {$bottom ni {M7 M8}} continue
      set key [list $bottom [[$via getTopLayer] getName] [$via getName] [um [$box getDX]] [um [$box getDY]]]
      dict incr stacks [concat $key $net_name]
    }
  }
}
set vias_file [open $out/grid_vias.csv w]
puts $vias_file "bottom,top,via,width_um,height_um,cut_rows,cut_columns,cut_um,cut_pitch_x_um,cut_pitch_y_um,VDD,VSS"
foreach key [lsort -unique [lmap entry [dict keys $stacks] {lrange $entry 0 4}]] {
  lassign $key bottom top via_name
  set via [$block findVia $via_name]
  set rows 1
  set columns 1
  set cut ""
  set pitch_x ""
  set pitch_y ""
  if {$via ne "NULL" && [$via hasParams]} {
    set params [$via getViaParams]
    set rows [$params getNumCutRows]
    set columns [$params getNumCutCols]
    set cut "[um [$params getXCutSize]] x [um [$params getYCutSize]]"
    set pitch_x [um [expr {[$params getXCutSize] + [$params getXCutSpacing]}]]
    set pitch_y [um [expr {[$params getYCutSize] + [$params getYCutSpacing]}]]
  }
  set counts [lmap net_name {VDD VSS} {
    expr {[dict exists $stacks [concat $key $net_name]] ? [dict get $stacks [concat $key $net_name]] : 0}
  }]
  puts $vias_file [join [concat $key [list $rows $columns $cut $pitch_x $pitch_y] $counts] ,]
}
close $vias_file
puts "grid: landings, bumps and via stacks of fxs_top in $out"
