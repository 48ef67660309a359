# Buffer upsizing on the extracted wires

# the next buffer size up the ladder, in the same threshold voltage
set ::upsize_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc stronger_buffer {master steps} {
  if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_\w+)$} $master -> size flavor]} {
    return ""
  }
  set at [lsearch -exact $::upsize_ladder $size]
  set to [expr {min($at + $steps, [llength $::upsize_ladder] - 1)}]
  if {$at < 0 || $to == $at} {
    return ""
  }
  return [lindex $::upsize_ladder $to]_$flavor
}

# the pins over the slew limit, from the timer's report, which LIST keeps
# A line marked VIOLATED that does not read as pin, limit, slew and slack stops the stage.
proc slew_violators {list} {
  report_check_types -max_slew -violators -no_line_splits > $list
  set file [open $list]
  set lines [split [read $file] "\n"]
  close $file
  set names {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend names $name
    } elseif {[string match "*(VIOLATED)*" $line]} {
      error "slew report: unread line in $list: $line"
    }
  }
  return $names
}

# Upsize the slowest buffer on each path that misses setup at the slow corner, and the buffer that
# drives each pin over the slew limit, until none is left or no buffer can grow. The wires stay as
# extracted, so each step is timed on the routed parasitics; the stage then routes the changed
# nets again and extracts them.
# On the routed top the resizer's own setup repair took its changes back in round 2 of top-route-10
# (+10.1 ps on its steps, -103 ps when it timed the design in full) and in a trial after it.
proc upsize_buffers {setup_target steps rounds} {
  set scene [sta::find_scene slow]
  for {set round 1} {$round <= $rounds} {incr round} {
    set picks {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
                    -slack_max [expr {$setup_target - 1e-3}]] {
      set worst ""
      set most 0
      set before ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$before ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          set inst [get_property $pin instance]
          set delay [expr {$arrival - $before}]
          if {$delay > $most && [stronger_buffer [get_property $inst ref_name] $steps] ne ""} {
            set most $delay
            set worst $inst
          }
        }
        set before $arrival
      }
      if {$worst ne ""} {
        dict set picks [get_full_name $worst] $worst
      }
    }
    foreach name [slew_violators [setting REPORTS .]/upsize_slew.txt] {
      set pins [get_pins -quiet $name]
      if {![llength $pins]} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == output"] {
        set inst [get_property $driver instance]
        if {[stronger_buffer [get_property $inst ref_name] $steps] ne ""} {
          dict set picks [get_full_name $inst] $inst
        }
      }
    }
    if {[dict size $picks] == 0} {
      break
    }
    dict for {name inst} $picks {
      set master [get_property $inst ref_name]
      set to [stronger_buffer $master $steps]
      replace_cell $inst $to
      puts "upsize: round $round $name $master to $to"
    }
    puts "upsize: round $round, worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
  }
}
