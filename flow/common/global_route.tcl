# Global route stage

source [file dirname [info script]]/corners.tcl

# keep routes out of the strips between the die edge and the memories
# A memory on the core edge leaves a 1.1 um strip to the die edge that global routing counts in full.
# The crossbar nets filled the strips under the banks with thin M2, which left shorts there and
# read data nets of 6 kohm that broke the slew limit, so the strips are closed to M2 to M4.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set strip [expr {round($::env(MEMORY_STRIP) * [$block getDbUnitsPerMicron])}]
set closed 0

# stop each strip short of the memory's corners
# The lowest pin of a pin edge sits at the corner, and its access wire broke spacing to a strip that
# reached the corner.
set clearance [expr {round($::env(MEMORY_STRIP_CLEARANCE) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set strips {}
  if {[$box yMin] - [$die yMin] < $strip} {
    lappend strips [list [expr {[$box xMin] + $clearance}] [$die yMin] [expr {[$box xMax] - $clearance}] [$box yMin]]
  }
  if {[$box xMin] - [$die xMin] < $strip} {
    lappend strips [list [$die xMin] [expr {[$box yMin] + $clearance}] [$box xMin] [expr {[$box yMax] - $clearance}]]
  }
  if {[$die xMax] - [$box xMax] < $strip} {
    lappend strips [list [$box xMax] [expr {[$box yMin] + $clearance}] [$die xMax] [expr {[$box yMax] - $clearance}]]
  }
  foreach rect $strips {
    foreach layer $::env(MEMORY_STRIP_LAYERS) {
      odb::dbObstruction_create $block [$tech findLayer $layer] {*}$rect
    }
    incr closed
  }
}
puts "global route: $closed strips beside memories closed on $::env(MEMORY_STRIP_LAYERS)"

# take grid capacity off the top corners of the memories
# Wires from the highest pins of a bank's pin edge leave over its top corner. The grid counted the
# corners in full, and the router left shorts on M2 to M5 at the top corners of the inner banks.
if {[setting MEMORY_CORNER_WINDOW] ne ""} {
  set units [$block getDbUnitsPerMicron]
  set window $::env(MEMORY_CORNER_WINDOW)
  set corners 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp $::env(MEMORY_CORNER_MASTERS) [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set top [expr {double([$box yMax]) / $units}]
    foreach x [list [$box xMin] [$box xMax]] {
      set x [expr {double($x) / $units}]
      set rect [list [expr {max($x - $window, double([$die xMin]) / $units)}] [expr {$top - $window}] \
        [expr {min($x + $window, double([$die xMax]) / $units)}] [expr {min($top + $window, double([$die yMax]) / $units)}]]
      foreach layer $::env(MEMORY_CORNER_LAYERS) {
        set_global_routing_region_adjustment $rect -layer $layer -adjustment $::env(MEMORY_CORNER_ADJUSTMENT)
      }
      incr corners
    }
  }
  puts "global route: capacity cut by $::env(MEMORY_CORNER_ADJUSTMENT) at $corners memory corners on $::env(MEMORY_CORNER_LAYERS)"
}

# route on the grid
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $::env(REPORTS)/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_first_routes

# repair on the global routes and legalize
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
clear_feet
detailed_placement
check_placement

# route again from scratch
# An incremental update crowded the repair buffers into the channel mouths and sent their nets
# round the memories, so the whole grid is routed again.
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $::env(REPORTS)/5_1_congestion_repaired.rpt

save_stage 5_1_global_route

# report timing on the final routes
estimate_parasitics -global_routing
report_stage 5_1_global_route
