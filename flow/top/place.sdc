# bfe_top constraints before the clock tree

source flow/top/bfe_top.sdc

# Clock each slice's pins earlier by the insertion delay that its view gives, as the balanced
# tree will. Before the tree the clocks are ideal, and the slice arcs would else carry the whole
# insertion delay while the top's registers carry none. The view is in ps, as this file is.
set liberty $::env(SLICE_LIBERTY)
if {[info exists ::env(SIGNOFF_ROLE)] && [info exists ::env(SLICE_LIBERTY_[string toupper $::env(SIGNOFF_ROLE)])]} {
  set liberty $::env(SLICE_LIBERTY_[string toupper $::env(SIGNOFF_ROLE)])
}
source flow/top/view_insertion.tcl
set insertion [view_insertion $liberty]
if {$insertion > 0} {
  set_clock_latency [expr {-$insertion}] [get_pins {u_slice*/gpu_clk}]
}
puts "place.sdc: slice insertion delay $insertion ps"
