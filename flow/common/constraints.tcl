# Constraints, with every warning of the reader taken as an error

utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set constraint_messages [utl::teeStringEnd]
set constraint_faults [regexp -all -line -inline {^(?:\[WARNING.*|Warning:.*)$} $constraint_messages]
if {[llength $constraint_faults]} {
  error "constraints: the reader warns: [join [lrange $constraint_faults 0 4] {; }]"
}

source [file dirname [info script]]/check_constraints.tcl
