# bfe_top global route stage

source flow/common/corners.tcl
source flow/top/paths.tcl
source $::env(LAYOUT_HOOKS)
estimate_by_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# supply straps over the slices' middles
source flow/top/slice_straps.tcl

# spread the triangle buses and keep all buses high
source flow/top/spread_buses.tcl
source flow/top/bus_layers.tcl
set reports $::env(REPORTS)
file delete $reports/5_1_paths.txt

# route on the grid
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_first_routes
foreach corner {slow fast} {
  report_groups $reports/5_1_paths.txt "first routes" $corner
}

# Repair setup and hold on the global routes, and route the touched nets again. The slew and load
# repair is left out, because on these routes it buffered 25,000 nets for edges over the slices
# rather than for a broken limit, and setup then closed 110 ps worse. Setup repair leaves out its
# finish, which here once put in 15,211 slew buffers over the spine, left 11,197 overflow in the
# global routes and 29,600 router markers.
global_route -start_incremental
repair_setup_without_finish $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt

# Repair setup once more on the new routes. The first round sizes for routes that the repaired
# cells then leave, and the second took another third off the TNS.
estimate_parasitics -global_routing
global_route -start_incremental
repair_setup_without_finish $::env(SETUP_MARGIN)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt

save_stage 5_1_global_route

# report timing on the final routes
estimate_parasitics -global_routing
report_stage 5_1_global_route
foreach corner {slow fast} {
  report_groups $reports/5_1_paths.txt "repaired routes" $corner
}
