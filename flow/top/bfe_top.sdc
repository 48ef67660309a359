# Milkfish-BFE top constraints

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
  error "bfe_top.sdc: unknown mode $mode"
}

set role slow
if {[info exists ::SIGNOFF_ROLE]} {
  set role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
}

# clocks
if {$mode eq "func"} {
  set gpu_period 1176
  set fabric_period 2500
} else {
  set gpu_period 10000
  set fabric_period 10000
}
create_clock -name gpu_clk -period $gpu_period [get_ports gpu_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test mode
# Hold scan_en and scan_mode at their values for the mode. In func both are low, in shift both
# are high, and in capture only scan_mode is high, which takes every reset from its pin.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# Hold both resets high in shift and capture. The tester keeps them released while the chains
# load, capture and unload, so that no register leaves the state that its chain gave it. With
# scan_mode high a reset pin would else reach the port gates and the outputs in one path.
if {$mode ne "func"} {
  set_case_analysis 1 [get_ports {gpu_rst_n fabric_rst_n}]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# typical-only memories
# The memories have a typical view alone. The kit's cells are about 1.5 times slower at SS than
# at TT, so the slow corner takes 1.5 late and the fast corner 0.7 early, on delays and setup
# alike. The other side keeps the 10% that a typical-only view needs. The memories lie inside
# the slices, so only a flat reading of the slice netlist sees them.
set memories [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $memories]} {
  if {$role eq "slow"} {
    set memory_late 1.5
    set memory_early 0.9
  } elseif {$role eq "fast"} {
    set memory_late 1.1
    set memory_early 0.7
  } else {
    set memory_late 1.1
    set memory_early 0.9
  }
  set_timing_derate -late -cell_delay $memory_late $memories
  set_timing_derate -late -cell_check $memory_late $memories
  set_timing_derate -early -cell_delay $memory_early $memories
}

# port groups
set vertex_in [get_ports -filter "direction == input" vtx*]
set vertex_out [get_ports -filter "direction == output" vtx*]
set triangle_in [get_ports -filter "direction == input" tri*]
set triangle_out [get_ports -filter "direction == output" tri*]
set l2_in [get_ports -filter "direction == input" l2_*]
set l2_out [get_ports -filter "direction == output" l2_*]
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set scan_in [get_ports {scan_en scan_mode scan_in*}]
set scan_out [get_ports scan_out*]
set resets [get_ports {gpu_rst_n fabric_rst_n}]

# drivers
# The test modes take the tester's buffer on every data port.
if {$mode eq "func"} {
  set strong_driver BUFx4_ASAP7_75t_R
  set vertex_load 4
} else {
  set strong_driver BUFx2_ASAP7_75t_R
  set vertex_load 5
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {gpu_clk fabric_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $resets
set_driving_cell -lib_cell $strong_driver -pin Y $vertex_in
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $triangle_in
set_driving_cell -lib_cell $strong_driver -pin Y $l2_in
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ahb_in
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_in

# loads
set_load $vertex_load $vertex_out
set_load 10 $triangle_out
set_load 6 $l2_out
set_load 5 $ahb_out
set_load 5 $scan_out

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set gpu_outside [at_mean_arrival gpu_clk]
set fabric_outside [at_mean_arrival fabric_clk]

if {$mode eq "func"} {
  # vertex lanes
  set_input_delay {*}$gpu_outside -max 470 $vertex_in
  set_input_delay {*}$gpu_outside -min 0 $vertex_in
  set_output_delay {*}$gpu_outside -max 470 $vertex_out
  set_output_delay {*}$gpu_outside -min 0 $vertex_out

  # rasterizers
  set_input_delay {*}$gpu_outside -max 590 $triangle_in
  set_input_delay {*}$gpu_outside -min 0 $triangle_in
  set_output_delay {*}$gpu_outside -max 590 $triangle_out
  set_output_delay {*}$gpu_outside -min 0 $triangle_out

  # L2 ports
  set_input_delay {*}$gpu_outside -max 530 $l2_in
  set_input_delay {*}$gpu_outside -min 0 $l2_in
  set_output_delay {*}$gpu_outside -max 530 $l2_out
  set_output_delay {*}$gpu_outside -min 0 $l2_out

  # AHB-Lite
  set_input_delay {*}$fabric_outside -max 1250 $ahb_in
  set_input_delay {*}$fabric_outside -min 0 $ahb_in
  set_output_delay {*}$fabric_outside -max 1250 $ahb_out
  set_output_delay {*}$fabric_outside -min 0 $ahb_out

  # Bound the chain ports like asynchronous pins. They carry nothing while scan_en is held low,
  # and the specification gives them a budget only in shift and capture.
  set_max_delay 1176 -ignore_clock_latency -from [get_ports scan_in*]
  set_max_delay 1176 -ignore_clock_latency -to $scan_out
} else {
  # Chain 15 passes the fabric_clk registers and every other chain the gpu_clk registers.
  set gpu_chains {}
  for {set chain 0} {$chain < 15} {incr chain} {
    lappend gpu_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set gpu_in [get_ports -filter "direction == input" [concat {vtx* tri* l2_*} $gpu_chains]]
  set gpu_out [get_ports -filter "direction == output" [concat {vtx* tri* l2_*} $gpu_chains]]
  set fabric_in [concat $ahb_in [get_ports {scan_in[15]}]]
  set fabric_out [concat $ahb_out [get_ports {scan_out[15]}]]

  # tester ports
  set_input_delay {*}$gpu_outside -max 5000 $gpu_in
  set_input_delay {*}$gpu_outside -min 0 $gpu_in
  set_output_delay {*}$gpu_outside -max 5000 $gpu_out
  set_output_delay {*}$gpu_outside -min 0 $gpu_out
  set_input_delay {*}$fabric_outside -max 5000 $fabric_in
  set_input_delay {*}$fabric_outside -min 0 $fabric_in
  set_output_delay {*}$fabric_outside -max 5000 $fabric_out
  set_output_delay {*}$fabric_outside -min 0 $fabric_out
}

# crossings between gpu_clk and fabric_clk
# The clocks are asynchronous. Every crossing goes through a two-flop synchronizer or is data
# held stable by the register handshake, so the delay is bounded to one gpu_clk period to keep
# the skew between handshake data bits small, and hold is not checked.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks gpu_clk] -to [get_clocks fabric_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks gpu_clk]
set_false_path -hold -from [get_clocks gpu_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks gpu_clk]

# asynchronous resets
# Both resets assert without a clock edge and are released through the synchronizers. Their
# paths to the synchronizers are bounded like a crossing. In shift and capture both are held high.
set_max_delay 1176 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
