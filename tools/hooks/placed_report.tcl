# laypnr's own report of the failing paths, by register: logic, wire or skew

report_failing_paths > $::env(FLOW_REPORTS)/[file tail $::env(FLOW_OUT)].failing.txt
