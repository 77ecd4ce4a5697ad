# Static drop of the top grid, from the bumps to the partitions' pins, at the estimated peak power

set ir_dir $::env(TOP_IR_DIR)
file mkdir $ir_dir

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN)

# Layer resistances. The platform gives M8 and M9 none, which stops the
# analysis, so they get the value that sign-off takes for both.
source $::env(FLOW_PLATFORM)/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01


set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Peak power estimate in watts at the typical corner, whose supply is TOP_SUPPLY
set supply $::env(TOP_SUPPLY)
set phy_power 0.025
set top_power 0.015

# The top's power is spread over its placed cells by their area, which stands
# in for their activity until the workload gives it.
set top_cells [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set inst
}]
if {[llength $top_cells] == 0} {
  error "no placed cells of the top"
}
set top_area 0.0
foreach inst $top_cells {
  set master [$inst getMaster]
  set top_area [expr {$top_area + [$master getWidth] * [$master getHeight]}]
}
puts [format "ir: top power on %d cells" [llength $top_cells]]

set phys [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fxs_phy"} continue
  set inst
}]

# Partition loads. The abstract joins all pins of a partition in one sink,
# which lets its current take the shortest way in. We also spread the same
# power evenly over small loads on its M6 pins, the way its own grid draws it,
# which is the harder case for the pins far from the bumps.
set sink_size 0.288
set sink_step 2.16
set sink_lef [open $ir_dir/sinks.lef w]
puts $sink_lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
foreach net {VDD VSS} use {POWER GROUND} {
  puts $sink_lef "MACRO sink_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $sink_size BY $sink_size ;"
  puts $sink_lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  puts $sink_lef "        RECT 0 0 $sink_size $sink_size ;\n    END\n  END $net\nEND sink_$net\n"
}
puts $sink_lef "END LIBRARY"
close $sink_lef
read_lef $ir_dir/sinks.lef

set sinks [dict create]
foreach inst $phys {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set orient [$inst getOrient]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set master [[ord::get_db] findMaster sink_$net_name]
    set mterm [[$inst getMaster] findMTerm $net_name]
    set count 0
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set sx0 [$shape xMin]
        set sx1 [$shape xMax]
        set sy0 [$shape yMin]
        set sy1 [$shape yMax]
        if {$orient in {MX R180}} {
          lassign [list [expr {$y1 - $sy1}] [expr {$y1 - $sy0}]] sy0 sy1
        } else {
          lassign [list [expr {$y0 + $sy0}] [expr {$y0 + $sy1}]] sy0 sy1
        }
        if {$orient in {MY R180}} {
          lassign [list [expr {$x1 - $sx1}] [expr {$x1 - $sx0}]] sx0 sx1
        } else {
          lassign [list [expr {$x0 + $sx0}] [expr {$x0 + $sx1}]] sx0 sx1
        }
        set centre_y [expr {($sy0 + $sy1) / 2}]
        set half [expr {round($sink_size * $micron / 2)}]
        for {set x [expr {$sx0 + round($sink_step * $micron / 2)}]} {$x + $half <= $sx1} {incr x [expr {round($sink_step * $micron)}]} {
          set sink [odb::dbInst_create $block $master sink_[$inst getName]_${net_name}_$count]
          $sink setLocation [expr {$x - $half}] [expr {$centre_y - $half}]
          $sink setPlacementStatus FIRM
          [$sink findITerm $net_name] connect $net
          dict lappend sinks [$inst getName]/$net_name $sink
          incr count
        }
      }
    }
    puts "ir: [$inst getName] $net_name spread over $count loads"
  }
}

# Drop at peak and at 1.25 times peak, for each rail and partition load model
set summary [open $ir_dir/runs.tsv w]
puts $summary "model\tnet\tscale\tvoltage_file"
# The sinks touch only the partitions' pins, which the analysis warns of. The
# grid's own connectivity is checked in the grid step.
suppress_message PSM 9097
foreach model {block spread} {
  foreach scale {1.00 1.25} {
    foreach inst $phys {
      set name [$inst getName]
      set on_block [expr {$model eq "block" ? $scale * $phy_power : 0.0}]
      set_pdnsim_inst_power -inst $name -power $on_block
      # Each sink is on one net, so each net's sinks take the partition's whole power.
      foreach net_name {VDD VSS} {
        set net_sinks [dict get $sinks $name/$net_name]
        set on_sinks [expr {$model eq "spread" ? $scale * $phy_power / [llength $net_sinks] : 0.0}]
        foreach sink $net_sinks {
          set_pdnsim_inst_power -inst [$sink getName] -power $on_sinks
        }
      }
    }
    foreach inst $top_cells {
      set master [$inst getMaster]
      set share [expr {[$master getWidth] * [$master getHeight] / $top_area}]
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $top_power * $share}]
    }
    foreach net {VDD VSS} volts [list $supply 0.0] {
      set tag ${model}_${net}_[string map {. p} $scale]
      set_pdnsim_net_voltage -net $net -voltage $volts
      analyze_power_grid -net $net -vsrc $ir_dir/$net.vsrc \
        -voltage_file $ir_dir/$tag.csv -error_file $ir_dir/$tag.err
      puts $summary "$model\t$net\t$scale\t$ir_dir/$tag.csv"
    }
  }
}
close $summary
