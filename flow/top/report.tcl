# bfe_top placement report

source flow/common/load.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)
source $::env(LAYOUT_HOOKS)
estimate_by_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]
puts $report "bfe_top at placement, slow corner, func mode"

# worst late path through a set of objects, in ps
proc worst {label option objects} {
  set found [expr {$option eq "" ? [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] \
    : [find_timing_paths $option $objects -path_delay max -group_path_count 1 -sort_by_slack]}]
  if {![llength $found]} {
    return [format "%-34s no path" $label]
  }
  set end [lindex [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $found] 0]
  set start [get_full_name [get_property $end startpoint]]
  set stop [get_full_name [get_property $end endpoint]]
  return [format "%-34s %8.1f ps  %s -> %s" $label [get_property $end slack] $start $stop]
}

# paths named in the plan, first by placement wires and then by global routes
source flow/top/paths.tcl
foreach stage {placement global_routing} {
  if {$stage eq "global_routing"} {
    global_route -allow_congestion -congestion_report_file $::env(REPORTS)/3_4_congestion.rpt
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  puts $report "\nslack with $stage wires"
  foreach group $::path_groups {
    lassign $group label option query
    puts $report [worst $label $option [eval $query]]
  }
  puts $report [format "%-34s %8.1f ps" "hold" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $report [format "%-34s %8.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

# Count the routed nets that cross the keep-out's column on each layer, against the tracks
# that the layer has there. Both come from the global routes.
set blockage [lindex [$block getBlockages] 0]
set box [$blockage getBBox]
set column [expr {([$box xMin] + [$box xMax]) / 2}]
set die [$block getDieArea]
puts $report "\nkeep-out column at x = [format %.1f [expr {double($column) / $units}]] um, global routes"
puts $report [format "%-6s %8s %8s %8s" layer nets tracks share]
set slices {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend slices [$instance getBBox]
  }
}
foreach layer {M2 M4 M6} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $tech_layer} continue
      set span [$guide getBox]
      if {[$span xMin] <= $column && [$span xMax] >= $column} {
        incr nets
        break
      }
    }
  }
  set grid [$block findTrackGrid $tech_layer]
  set tracks 0
  foreach y [$grid getGridY] {
    if {$y > [$box yMin] && $y < [$box yMax] && $layer ne "M6"} continue
    set free 1
    foreach bounds $slices {
      if {$layer ne "M6" && $y > [$bounds yMin] && $y < [$bounds yMax] && $column > [$bounds xMin] && $column < [$bounds xMax]} {
        set free 0
      }
    }
    incr tracks $free
  }
  puts $report [format "%-6s %8d %8d %7.1f%%" $layer $nets $tracks [expr {100.0 * $nets / max($tracks, 1)}]]
}

# cells
set cells 0
set flavors [dict create R 0 L 0 SL 0]
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$instance getMaster] isBlock]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
    dict incr flavors $flavor
  }
}
puts $report "\ncells $cells (taps and slices aside): RVT [dict get $flavors R], LVT [dict get $flavors L], SLVT [dict get $flavors SL]"
close $report
puts [exec cat $::env(REPORT)]
