# check_setup, with every warning an error

utl::teeStringBegin
check_setup -verbose
set constraint_messages [utl::teeStringEnd]

# Behind the tree the port delays count from a reference pin, and the layout tool then lists
# an input that nothing reads as its own unconstrained endpoint. Such inputs are passed over
# here; any other unconstrained endpoint still stops the stage.
set unread_inputs {}
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] eq "input" && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
    lappend unread_inputs [get_name $port]
  }
}
set kept_lines {}
set listing 0
foreach line [split $constraint_messages \n] {
  if {[regexp {^Warning: There (?:are|is) \d+ unconstrained endpoints?\.$} $line]} {
    set listing 1
    set header $line
    set listed {}
    continue
  }
  if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend listed $name
    continue
  }
  if {$listing} {
    set others [lmap name $listed {expr {$name in $unread_inputs ? [continue] : $name}}]
    if {[llength $others]} {
      lappend kept_lines "$header ([join [lrange $others 0 4] {, }])"
    }
    set listing 0
  }
  lappend kept_lines $line
}
if {$listing} {
  set others [lmap name $listed {expr {$name in $unread_inputs ? [continue] : $name}}]
  if {[llength $others]} {
    lappend kept_lines "$header ([join [lrange $others 0 4] {, }])"
  }
}

set constraint_faults [regexp -all -line -inline {^(?:\[WARNING.*|Warning:.*)$} [join $kept_lines \n]]
if {[llength $constraint_faults]} {
  error "constraints: check_setup warns: [join $constraint_faults {; }]"
}
