# Scan flops in place of the plain ones

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and threshold, and keeps
# its name and nets. Registers named by scan_exclude keep their plain flop. The reset
# synchronizer's flops have an asynchronous reset and no scan twin, so they never match.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }

  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Until the chains are stitched, each flop shifts into itself, so that no input is open.
  set output [[$scan_flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_qn"]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

puts "scan: $swapped flops swapped, [llength $kept] kept off the chains"
foreach name $kept {
  puts "scan: kept $name"
}

# Test enables of the inferred clock gates
# Synthesis ties the test enable of the gates that it infers low. Each goes to scan_en, so
# that shift mode opens every gate, and a tie cell left without loads goes too.
set joined 0
foreach inst [$block getInsts] {
  if {![regexp {^ICGx} [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
  if {$old_net eq "NULL" || [llength [$old_net getBTerms]]} continue
  set drivers [lmap iterm [$old_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength [$old_net getITerms]] == [llength $drivers]} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old_net
  }
}
puts "scan: $joined clock gates joined to scan_en"
