# Static drop of one level at a multiple of the workload's power, VDD and VSS

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

foreach {clock period} $::env(CHECK_CLOCKS) {
  create_clock -name $clock -period $period [get_ports $clock]
}

source $::env(CHECK_PLATFORM)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# The platform gives M8 and M9 no resistance, which stops the analysis. They get 0.01 ohm
# per square, the value sign-off takes for both.
foreach layer {M8 M9} {
  if {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {
    set_layer_rc -layer $layer -resistance 0.01
  }
}

read_saif -scope design $::env(CHECK_SAIF)

# Each instance draws its workload power times the scale. The SRAM model's Liberty power is
# replaced by the specified estimate, and a hardened block draws its own level's power.
set scale $::env(CHECK_SCALE)
set master_power [dict create {*}$::env(CHECK_MASTER_POWER)]
set instance_power [dict create {*}$::env(CHECK_INSTANCE_POWER)]
set total 0.0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {[dict exists $instance_power $name]} {
    set watts [dict get $instance_power $name]
  } elseif {[dict exists $master_power $master]} {
    set watts [dict get $master_power $master]
  } else {
    set watts [lindex [sta::instance_power $inst [sta::cmd_corner]] 3]
  }
  set watts [expr {$scale * $watts}]
  set total [expr {$total + $watts}]
  set_pdnsim_inst_power -inst $name -power $watts
}
puts [format "ir: %.3f mW drawn at %.2f times the workload" [expr {$total * 1e3}] $scale]

set ir_dir $::env(CHECK_IR_DIR)
foreach net {VDD VSS} volts [list $::env(CHECK_SUPPLY) 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  if {$::env(CHECK_SOURCES) eq "pins"} {
    # A partition is fed over the whole of its top supply layer, which holds its pins.
    analyze_power_grid -net $net -source_type FULL -voltage_file $ir_dir/$net.csv -error_file $ir_dir/$net.err
  } else {
    analyze_power_grid -net $net -vsrc $::env(CHECK_SOURCES)/$net.vsrc \
      -voltage_file $ir_dir/$net.csv -error_file $ir_dir/$net.err
  }
}
puts [format "ir: total %.6f" $total]
puts "END ir"
