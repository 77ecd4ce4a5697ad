# Power of one level at the typical corner, for each activity file given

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

# Parasitics: the extracted ones where they exist, else an estimate from the placement
source $::env(CHECK_PLATFORM)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

set out [open $::env(CHECK_OUT) w]
puts $out "run\tstd_mw\tsequential_mw\tcombinational_mw\tclock_mw\tleakage_mw\tmacro_library_mw\tparasitics"
foreach entry $::env(CHECK_ACTIVITY) {
  lassign [split $entry =] run saif
  read_saif -scope design $saif

  # Groups in the order total, sequential, combinational, clock, macro, pad; each as
  # internal, switching, leakage and total power in watts
  set power [sta::design_power [sta::cmd_corner]]
  set sequential [lindex $power 7]
  set combinational [lindex $power 11]
  set clock [lindex $power 15]
  set macro [lindex $power 19]
  set leakage [expr {[lindex $power 6] + [lindex $power 10] + [lindex $power 14]}]
  set std [expr {$sequential + $combinational + $clock}]
  puts $out [format "%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%s" $run [expr {$std * 1e3}] \
    [expr {$sequential * 1e3}] [expr {$combinational * 1e3}] [expr {$clock * 1e3}] \
    [expr {$leakage * 1e3}] [expr {$macro * 1e3}] $parasitics]
  puts "power: $run [format %.3f [expr {$std * 1e3}]] mW of standard cells"
}
close $out
puts "END power"
