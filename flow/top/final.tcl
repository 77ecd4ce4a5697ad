# Routed fxs_top as final.odb, final.def and final.v

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN)

# The M7 blockages over the partitions only guided the router. They go before the final
# database is written, because a check of the layout reads the supply straps in them as shorts.
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "final: $removed M7 blockages removed"

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog $::env(FLOW_OUT).v
