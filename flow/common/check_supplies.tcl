# Supply connections

set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {$open_pins < 10} {
        puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "supplies: $open_pins supply pins are on no net"
}
# Once the cells stand in rows, each net's grid must reach every instance.
if {$check_grid} {
  check_power_grid -net VDD
  check_power_grid -net VSS
}
