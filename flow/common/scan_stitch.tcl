# Scan chains stitched by location, after a first global placement. The caller sets
# scan_domains (each clock port to its first chain and count of chains), scan_exclude and
# scan_band_um.

set block [ord::get_db_block]
set band [expr {round($scan_band_um * [$block getDbUnitsPerMicron])}]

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

# Flops visited in bands at growing distance from the port edge, turning at the end of each
# band. A flop is {along away inst}.
proc serpentine {flops band} {
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 1] / $band}] $flop
  }
  set order {}
  set turn 0
  foreach key [lsort -integer [dict keys $bands]] {
    set members [lsort -integer -index 0 [dict get $bands $key]]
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

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of each clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_domains $clock]} {
    error "scan: [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend domains $clock $inst
}

file mkdir $::env(FLOW_REPORTS)
set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
set die [$block getDieArea]
set total 0
set chain_total 0
dict for {clock chains} $scan_domains {
  lassign $chains first_chain chain_count
  if {![dict exists $domains $clock]} {
    error "scan: no flop is clocked from $clock"
  }

  # The chains of a clock fold back to the die edge nearest its first scan_in pin, so that
  # both ends of each chain lie at that edge. Each flop is kept as its position along that
  # edge and its distance from it.
  set first_in [$block findBTerm "scan_in\[$first_chain\]"]
  if {$first_in eq "NULL"} {
    error "scan: no port scan_in\[$first_chain\] for the chains of $clock"
  }
  lassign [pin_centre $first_in] pin_x pin_y
  set distances [dict create \
    south [expr {$pin_y - [$die yMin]}] north [expr {[$die yMax] - $pin_y}] \
    west [expr {$pin_x - [$die xMin]}] east [expr {[$die xMax] - $pin_x}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  set flops {}
  foreach inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    switch $edge {
      south {lappend flops [list $x [expr {$y - [$die yMin]}] $inst]}
      north {lappend flops [list $x [expr {[$die yMax] - $y}] $inst]}
      west {lappend flops [list $y [expr {$x - [$die xMin]}] $inst]}
      east {lappend flops [list $y [expr {[$die xMax] - $x}] $inst]}
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set flop_count [llength $flops]
  incr total $flop_count
  incr chain_total $chain_count

  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [expr {$first_chain + $index}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: chain $chain has no scan_in or scan_out port"
    }

    # The flops are cut into strips of equal count along the edge, one chain a strip. Each
    # chain runs away from the edge through the half of its strip on the side of its scan_in
    # pin, and back through the other half.
    set strip [lrange $flops [expr {$index * $flop_count / $chain_count}] \
      [expr {($index + 1) * $flop_count / $chain_count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set low [lrange $strip 0 [expr {$half - 1}]]
    set high [lrange $strip $half end]
    set in_along [lindex [pin_centre $scan_in] [expr {$edge in {south north} ? 0 : 1}]]
    set out_along [lindex [pin_centre $scan_out] [expr {$edge in {south north} ? 0 : 1}]]
    if {$in_along <= $out_along} {
      set order [concat [serpentine $low $band] [lreverse [serpentine $high $band]]]
    } else {
      set order [concat [serpentine $high $band] [lreverse [serpentine $low $band]]]
    }

    # Input port to the first flop, each flop to the next. SDFH has only QN, so the chain
    # inverts at every flop.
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
    foreach pattern $scan_exclude {
      if {[string match $pattern $last]} {
        error "scan: chain $chain ends on $last, a synchronizer's first stage"
      }
    }
    puts $report "chain $chain ($clock): [llength $order] flops, from [[lindex $order 0 2] getName] to $last"
    puts "scan: chain $chain on $clock with [llength $order] flops"
  }
}
close $report
puts "scan: $total flops on $chain_total chains"
