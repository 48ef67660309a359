# Router-specific layout steps

# price area against slack, and close the reachable ends where some cannot meet
proc price_area_per_period {price} {
  set_opt_config -area_per_period $price -close_reachable 1
}

# keep nets on a layer range in global and detailed routing
proc keep_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# estimate wires by the extraction rules rather than the mean layer values
proc estimate_by_extraction_rules {rules} {
  set_extraction_rules_file -flow $rules
}

# extract a routed design whose router left a few connection faults
proc extract_routed {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# repair setup without the repair's finish
# The finish sizes every cell together and closes near misses before detailed routing. On the top's
# global routes it once inserted 15,211 slew buffers (15,723 when cut to steps of a few cells), left
# 11,197 overflow and 29,600 router markers; without it 309 buffers went in and the top
# routed clean.
proc repair_setup_without_finish {margin} {
  repair_timing -setup -setup_margin $margin -skip_last_gasp
}
