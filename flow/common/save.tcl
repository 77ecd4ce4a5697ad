# Database, DEF and netlist of a stage

global_connect
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog $::env(FLOW_OUT).v
