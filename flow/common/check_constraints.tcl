# check_setup, with every warning an error

utl::teeStringBegin
check_setup -verbose
set constraint_messages [utl::teeStringEnd]
set constraint_faults [regexp -all -line -inline {^(?:\[WARNING.*|Warning:.*)$} $constraint_messages]
if {[llength $constraint_faults]} {
  error "constraints: check_setup warns: [join $constraint_faults {; }]"
}
