# Slice clock balance

# insertion delay of a slice view, in ps
source flow/top/view_insertion.tcl

# early and late clock arrival at a pin, in ps
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(gpu_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Write each slice's clock pin arrival plus its view's insertion delay against the mean arrival at
# the top's registers. The difference is the skew that the top adds to every slice port path.
proc report_balance {file title} {
  set out [open $file a]
  puts $out "\n$title"
  puts $out [format "%-8s %-10s %10s %10s %10s %10s" corner slice pin_ps view_ps slice_ps skew_ps]
  foreach corner {slow fast} {
    set insertion [view_insertion [lindex $::env(SLICE_LIBERTY_[string toupper $corner]) 0]]
    set mean [mean_clock_arrival gpu_clk $corner]
    puts $out [format "%-8s %-10s %10.1f" $corner "top mean" $mean]
    foreach index {0 1 2 3 4 5} {
      set arrival [clock_arrival u_slice$index/gpu_clk $corner]
      if {![llength $arrival]} {
        puts $out [format "%-8s %-10s %10s" $corner u_slice$index "no clock"]
        continue
      }
      set pin [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
      puts $out [format "%-8s %-10s %10.1f %10.1f %10.1f %10.1f" $corner u_slice$index $pin $insertion \
        [expr {$pin + $insertion}] [expr {$pin + $insertion - $mean}]]
    }
  }
  close $out
}
