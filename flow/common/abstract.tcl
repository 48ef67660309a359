# Block views

# time the block behind its built tree
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT) eq "1"} {
  set ::clock_tree_built 1
}
source [file dirname [info script]]/load.tcl

# abstract
if {[setting ABSTRACT] ne ""} {
  file mkdir [file dirname $::env(ABSTRACT)]
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}

# timing view of this corner
# The view takes the routed parasitics and the block's own propagated clock, so that its arcs carry the
# insertion delay that the top's tree must balance.
if {[setting VIEW] ne ""} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
  report_clock_latency -digits 1
  file mkdir [file dirname $::env(VIEW)]
  write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $::env(VIEW)
}
