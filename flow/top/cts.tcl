# bfe_top clock tree stage

source flow/common/corners.tcl
source flow/top/paths.tcl
source flow/top/clock_balance.tcl

# build the trees
# Trunk wires are priced as M5, on which they mostly run. The tree builder takes each slice's insertion
# delay from its view and clocks the slice pin that much ahead of the top's registers.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
source $::env(LAYOUT_HOOKS)
estimate_by_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -max_slew $::env(CLOCK_MAX_SLEW) -max_skew $::env(CLOCK_MAX_SKEW) \
  -distance_between_buffers $::env(CLOCK_BUFFER_DISTANCE)

# time the ports against the built tree
# The stage starts from the plain constraints, since the placement ones move the slice pins by the
# view's insertion delay, which a second reading would not take back.
set ::env(SDC) $::env(TREE_SDC)
set ::clock_tree_built 1
read_constraints
source flow/common/clock_sizing.tcl
estimate_parasitics -placement
file delete $::env(REPORTS)/4_cts_balance.txt
report_balance $::env(REPORTS)/4_cts_balance.txt "after the tree"

# repair setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

save_stage 4_cts

# report the trees, the balance and timing
estimate_parasitics -placement
report_cts -out_file $::env(REPORTS)/4_cts_tree.txt
report_clock_skew -digits 1 > $::env(REPORTS)/4_cts_skew.txt
report_clock_latency -digits 1 >> $::env(REPORTS)/4_cts_skew.txt
report_balance $::env(REPORTS)/4_cts_balance.txt "after repair"
report_stage 4_cts
file delete $::env(REPORTS)/4_cts_paths.txt
foreach corner {slow fast} {
  report_groups $::env(REPORTS)/4_cts_paths.txt "after the tree, placement wires" $corner
}
