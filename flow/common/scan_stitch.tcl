# Scan chains stitched by location, after a first global placement

set block [ord::get_db_block]

# Flops visited in bands of rows, turning at the end of each band
proc serpentine {flops upward band} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
  }
  set order {}
  set turn 0
  foreach row [lsort -integer -increasing [dict keys $rows]] {
    set members [lsort -integer -index 0 [dict get $rows $row]]
    if {$turn} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set turn [expr {!$turn}]
  }
  if {!$upward} {
    set order [lreverse $order]
  }
  return $order
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# The flops are cut into strips of equal count from west to east, one chain a strip. Each
# chain runs up the west half of its strip and back down the east half, so that both of its
# ends lie at the south edge with the scan ports.
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $flop_count / $scan_chains}] \
    [expr {($chain + 1) * $flop_count / $scan_chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set west [lrange $strip 0 [expr {$half - 1}]]
  set east [lrange $strip $half end]
  lappend chains [concat [serpentine $west 1 $band] [serpentine $east 0 $band]]
}

# A cell whose outputs drive nothing goes, and so does every driver that only it read.
proc remove_unread {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength [$net getITerms]] == [llength $drivers] && ![llength [$net getBTerms]]} {
      foreach driver $drivers {
        remove_unread $driver
      }
    }
  }
}

# The output net of a flop, made if nothing reads QN yet
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
set chain 0
foreach order $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Input port to the first flop, each flop to the next. SDFH has only QN, so the chain
  # inverts at every flop.
  set net [$scan_in getNet]
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }

  # The last flop drives the output port in place of the constant that held it low.
  set old_net [$scan_out getNet]
  set drivers [lmap iterm [$old_net getITerms] {$iterm getInst}]
  $scan_out connect $net
  foreach driver $drivers {
    remove_unread $driver
  }
  if {![llength [$old_net getITerms]]} {
    odb::dbNet_destroy $old_net
  }

  set first [[lindex $order 0 2] getName]
  set last [[lindex $order end 2] getName]
  puts $report "chain $chain: [llength $order] flops, from $first to $last"
  foreach pattern $scan_exclude {
    if {[string match $pattern $last]} {
      error "scan: chain $chain ends on $last, a synchronizer's first stage"
    }
  }
  incr chain
}
close $report
puts "scan: $flop_count flops on $scan_chains chains"
