# Parasitics of a routed level, written in the session of one corner

source $::env(FLOW_HOOK_REPAIR)

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN)
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules {*}$::flow_extract_timing
write_spef $::env(FLOW_OUT)
