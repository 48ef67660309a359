# Path groups of the top

# worst late path through a group at one corner, in ps
proc group_slack {scene option objects} {
  if {$option eq ""} {
    set found [find_timing_paths -path_delay max -scenes $scene -sort_by_slack]
  } else {
    set found [find_timing_paths $option $objects -path_delay max -scenes $scene -sort_by_slack]
  }
  if {![llength $found]} {
    return [list "" "no path"]
  }
  set worst [lindex $found 0]
  set route "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
  return [list [get_property $worst slack] $route]
}

# long paths of the plan, by group
set ::path_groups {
  {"all paths" "" {}}
  {"tri0, slice 0 to east-edge stage" -through {get_pins -filter "direction == output" u_slice0/tri_*}}
  {"tri0, east-edge stage to slice 0" -to {get_pins u_slice0/tri_ready}}
  {"tri3, slice 3 to east-edge stage" -through {get_pins -filter "direction == output" u_slice3/tri_*}}
  {"tri ports" -through {get_ports tri*}}
  {"AXI, slice 0 to arbiter" -through {get_pins -filter "direction == output" u_slice0/axi_*}}
  {"AXI, arbiter to slice 0" -to {get_pins -filter "direction == input" u_slice0/axi_*}}
  {"AXI, slice 3 to arbiter" -through {get_pins -filter "direction == output" u_slice3/axi_*}}
  {"AXI, arbiter to slice 3" -to {get_pins -filter "direction == input" u_slice3/axi_*}}
  {"AXI, other slices" -through {get_pins {u_slice1/axi_* u_slice2/axi_* u_slice4/axi_* u_slice5/axi_*}}}
  {"lanes to slices" -to {get_pins {u_slice*/lane*}}}
  {"L2 ports" -through {get_ports l2_*}}
  {"vertex ports" -through {get_ports vtx*}}
  {"reset bounds" -from {get_ports {gpu_rst_n fabric_rst_n}}}
}

# write the slack of each group of the plan's long paths
proc report_groups {file title {scene slow}} {
  set out [open $file a]
  puts $out "\n$title, $scene corner"
  foreach group $::path_groups {
    lassign $group label option query
    lassign [group_slack $scene $option [eval $query]] slack route
    if {$slack eq ""} {
      puts $out [format "%-34s %s" $label $route]
    } else {
      puts $out [format "%-34s %8.1f ps  %s" $label $slack $route]
    }
  }
  close $out
}
