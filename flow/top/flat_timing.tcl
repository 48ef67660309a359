# Flat timing across the hierarchy

# read the libraries of one corner
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}

# link both levels' final netlists
# The slice's Verilog stands in for its timing view, so every path inside a slice copy is timed
# with that copy's own parasitics.
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bfe_top

# read the top's parasitics and each slice copy's
read_spef $::env(TOP_SPEF)
set slices [get_cells -filter "ref_name == bfe_slice" *]
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}
puts "flat: [llength $slices] slice copies read with their parasitics"

# read the constraints of the mode behind the built trees
# They follow the parasitics, because the port budgets count from the mean clock arrival at the
# registers, which the constraints compute as they are read.
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::env(SIGNOFF_ROLE) $::env(FLAT_CORNER)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# report the worst paths and the worst slack of each kind
set report [open $::env(FLAT_REPORT) w]
puts $report "flat timing, mode $::env(FLAT_MODE), corner $::env(FLAT_CORNER)"
foreach {kind side} {setup max hold min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set verdict [expr {$slack < 0 || $slack > 1e6 ? "FAIL" : "pass"}]
  puts $report [format "%s  %s worst %.1f ps, total %.1f ps" $verdict $kind $slack $total]
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(FLAT_REPORT)
puts [exec head -3 $::env(FLAT_REPORT)]
