# bfe_top timing repair and detailed placement stage

source flow/common/load.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Estimate wires by the kit's extraction rules. The platform's mean layer values read the long
# buses about 200 ps faster than the rules do, so repairs on them left the buses short.
source $::env(LAYOUT_HOOKS)
estimate_by_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# stand the L2 port cells under their pins
source flow/top/port_cells.tcl
estimate_parasitics -placement

# repair setup at the slow corner
repair_timing -setup

# Swap SLVT cells back to LVT where their paths keep 100 ps. The repair takes SLVT buffers on
# the long buses, and SLVT must stay under a quarter of the cells. The margin covers about ten
# such buffers on one path. The L2 input cells that port_cells.tcl holds keep their masters.
set block [ord::get_db_block]
set swaps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)SL$} [$master getName] -> stem]} continue
  set twin [[ord::get_db] findMaster ${stem}L]
  if {$twin eq "NULL"} continue
  set slacks {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF"} {
      lappend slacks $slack
    }
  }
  if {[llength $slacks] && [tcl::mathfunc::min {*}$slacks] >= 100} {
    lappend swaps $inst $twin
  }
}
foreach {inst twin} $swaps {
  $inst swapMaster $twin
}
puts "place: [expr {[llength $swaps] / 2}] SLVT cells swapped to LVT"

# close what the swaps reopened
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

save_stage 3_3_place

# report timing, area and design rules
estimate_parasitics -placement
file mkdir $::env(REPORTS)
set reports $::env(REPORTS)
report_worst_slack -max -digits 1 > $reports/3_3_wns.txt
report_tns -digits 1 >> $reports/3_3_wns.txt
report_worst_slack -min -digits 1 >> $reports/3_3_wns.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/3_3_setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/3_3_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_3_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_3_design_rules.txt
report_design_area > $reports/3_3_area.txt
puts "place: [exec cat $reports/3_3_wns.txt]"
