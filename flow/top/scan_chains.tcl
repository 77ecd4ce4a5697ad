# Top scan chains, one for each clock, stitched by location after the first global placement

set block [ord::get_db_block]
set column_width [expr {round($floorplan(scan.column_um) * [$block getDbUnitsPerMicron])}]
set spine_middle [expr {round(([dict get $figures spine_bottom] + [dict get $figures spine_top]) / 2 \
  * [$block getDbUnitsPerMicron])}]

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops in columns of the given width, turning at the end of each, west to east
proc by_columns {flops width} {
  set columns [dict create]
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop 0] / $width}] $flop
  }
  set order {}
  set turn 0
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -integer -index 1 [dict get $columns $column]]
    if {$turn} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set turn [expr {!$turn}]
  }
  return $order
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
      if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Flops of each clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $floorplan(scan.chains) $clock]} {
    error "scan: [$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $x $y $inst]
}

set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
dict for {clock chain} $floorplan(scan.chains) {
  if {![dict exists $domains $clock]} {
    error "scan: no flop is clocked from $clock"
  }
  set flops [dict get $domains $clock]

  # Each chain runs east along the upper half of the spine and back west along the lower
  # half, so that both of its ends lie at the west edge with the scan ports.
  set upper [lmap flop $flops {expr {[lindex $flop 1] >= $spine_middle ? $flop : [continue]}}]
  set lower [lmap flop $flops {expr {[lindex $flop 1] < $spine_middle ? $flop : [continue]}}]
  set order [concat [by_columns $upper $column_width] [lreverse [by_columns $lower $column_width]]]

  # Input port to the first flop, each flop to the next. SDFH has only QN, so the chain
  # inverts at every flop.
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $net
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $iterm connect $net
    }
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

  set last [[lindex $order end 2] getName]
  foreach pattern $floorplan(scan.exclude) {
    if {[string match $pattern $last]} {
      error "scan: chain $chain ends on $last, a synchronizer's first stage"
    }
  }
  puts $report "chain $chain ($clock): [llength $order] flops, from [[lindex $order 0 2] getName] to $last"
  puts "scan: chain $chain on $clock with [llength $order] flops"
}
close $report
