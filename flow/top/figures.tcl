# Floorplan figures of the floorplan step, as the dict figures (microns)

set figures [dict create]
set table [open $::env(TOP_FLOORPLAN) r]
gets $table
while {[gets $table line] >= 0} {
  dict set figures {*}[split $line "\t"]
}
close $table
