# Post-route ECO on the routed database: repair on extracted wires, incremental routing of the
# touched nets and of the nets that the routed stage left in violations, fill and the routed
# reports. The level's script opens the design and sets
# eco_extract_args, eco_route_args, eco_setup_margin, eco_hold_margin, eco_hold_cells and
# eco_hold_args.

set block [ord::get_db_block]
set stage [file tail $::env(FLOW_OUT)]
set reports $::env(FLOW_REPORTS)
set fill_cells $floorplan(route.fill_cells)

proc limit_violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

# Nets with two pins or more and no wire
proc unrouted_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend found $net
    }
  }
  return $found
}

proc timing_line {label} {
  return [format "eco: %s: slow setup WNS %.1f ps, TNS %.1f ps; fast hold WNS %.1f ps, TNS %.1f ps;\
slew, load and fanout violations %s" $label \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
    [worst_slack -corner fast -min] [total_negative_slack -corner fast -min] [join [limit_violations] /]]
}

# Fill and decap apart from the logic
proc is_fill {inst} {
  global fill_cells
  foreach pattern $fill_cells {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Nets of the violations that the routed stage left, from its last DRC report
set drc_nets [dict create]
set drc_report $reports/[file tail [file rootname $::env(FLOW_IN)]].drc.rpt
if {[file exists $drc_report]} {
  set drc [open $drc_report]
  set text [read $drc]
  close $drc
  foreach {- name} [regexp -all -inline -line {net:(\S+)} $text] {
    dict set drc_nets $name 1
  }
  # The nets of every cell within a few microns of a violation are routed again too, because
  # rerouting the two nets of a violation alone left it where it was in a crowded spot.
  set reach [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * [$block getDbUnitsPerMicron])}}]
  }
  if {[llength $boxes]} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [is_fill $inst]} continue
      set cell [$inst getBBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$cell xMax] >= $x0 - $reach && [$cell xMin] <= $x1 + $reach \
            && [$cell yMax] >= $y0 - $reach && [$cell yMin] <= $y1 + $reach} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
              dict set drc_nets [$net getName] 1
            }
          }
          break
        }
      }
    }
  }
}

# Timing before
extract_parasitics {*}$eco_extract_args {*}$::flow_extract_timing
set before [timing_line before]
puts $before
puts "eco: [dict size $drc_nets] nets in routing violations of the routed stage"
set setup_before [worst_slack -corner slow -max]
set hold_before [worst_slack -corner fast -min]
set unrouted [lmap net [unrouted_nets $block] {$net getName}]
set misses [expr {$setup_before < 0 || $hold_before < 0 || [tcl::mathop::+ {*}[limit_violations]] > 0 \
  || [llength $unrouted] > 0 || [dict size $drc_nets] > 0}]

set changes [open $reports/$stage.changes.txt w]
puts $changes $before

# A routed database that meets timing and limits is passed on as it is, byte for byte.
if {!$misses} {
  puts "eco: nothing misses, so the routed database is passed on unchanged"
  puts $changes "nothing misses, database unchanged"
  close $changes
  # The copies take the time of this run, because make would otherwise find them older than
  # the stage's stamp and run the stage again.
  foreach extension {odb def v} {
    file copy -force [file rootname $::env(FLOW_IN)].$extension $::env(FLOW_OUT).$extension
    file mtime $::env(FLOW_OUT).$extension [clock seconds]
  }
  source flow/common/report_stage.tcl
  return
}
puts "eco: [llength $unrouted] nets without wires"

# Cells before the repair
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
set net_names [dict create]
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}

# Repair with the rows free of fill. Each repair runs only on a miss of its own, because on met
# paths it would trade slack for area over the whole routed design.
remove_fillers
global_route -start_incremental
if {[tcl::mathop::+ {*}[limit_violations]]} {
  repair_design
}
if {[worst_slack -corner slow -max] < 0} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {[worst_slack -corner fast -min] < 0} {
  if {[llength $eco_hold_cells]} {
    unset_dont_use [get_lib_cells $eco_hold_cells]
  }
  repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_args
  if {[llength $eco_hold_cells]} {
    set_dont_use [get_lib_cells $eco_hold_cells]
  }
}

# Only new and resized cells move. The others are locked while the rows are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Touched nets: those of new, resized or moved cells, new nets, and nets left without wire
set added {}
set resized {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[dict get $locations $name] eq [concat [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - [llength $added])}]
foreach net [$block getNets] {
  if {![dict exists $net_names [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] 1
  }
}
foreach name [concat $unrouted [lmap net [unrouted_nets $block] {$net getName}] [dict keys $drc_nets]] {
  dict set touched $name 1
}

# Repair can remove a net that was left without wire, so nets are found again by name.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Fill goes in ahead of the router, so that the decaps' first metal is routed around.
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route {*}$eco_route_args -output_drc $reports/$stage.drc.rpt -verbose 1
set drc [open $reports/$stage.drc.rpt]
set route_violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc

# The kit has no antenna rules, so this must find nothing.
set antenna_violations [check_antennas -report_file $reports/$stage.antenna.rpt]
if {$antenna_violations} {
  error "eco: $antenna_violations antenna violations"
}

source flow/common/check_macros.tcl
set check_grid 1
source flow/common/check_supplies.tcl
source flow/common/save.tcl

# Timing after, on extracted wires
extract_parasitics {*}$eco_extract_args {*}$::flow_extract_timing
set after [timing_line after]

# Hold repair names its buffers hold*.
set hold_cells 0
foreach inst $added {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_cells
  }
}
set summary [format "eco: %d cells added (%d for hold), %d resized, %d removed; %d nets rerouted, %d routing violations" \
  [llength $added] $hold_cells [llength $resized] $removed [dict size $touched] $route_violations]
puts $summary
puts $after
puts $changes $summary
puts $changes $after
foreach inst $added {
  puts $changes "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  puts $changes "resized [$inst getName] [dict get $masters [$inst getName]] [[$inst getMaster] getName]"
}
foreach name [lsort [dict keys $touched]] {
  puts $changes "rerouted $name"
}
close $changes
if {$route_violations} {
  error "eco: $route_violations routing violations left"
}

source flow/common/report_stage.tcl
