# MODE
# func and shift are the sign-off modes. flow is func with scan_en left free,
# so that the flow repairs hold on the scan paths too.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift flow}} {
  error "rsse_top.sdc: unknown mode $mode"
}

# CLOCKS
set clk_period 7.27
set ring_period 40.0
if {$mode eq "shift"} {
  set clk_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
if {$mode eq "func"} {
  # functional mode: no scan
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode in {func flow}} {
  # reset synchronisers in use
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  # shift mode: scan enabled
  set_case_analysis 1 [get_ports scan_en]
  # reset synchronisers bypassed
  set_case_analysis 1 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set samples [get_ports {in_valid in_pol in_sof in_pilot in_i[*] in_q[*]}]
set results [get_ports {out_valid out_pol out_sof out_pilot out_dec[*] out_i[*] out_q[*]}]
set ring_inputs [get_ports {ring_in ring_upd}]
set ring_outputs [get_ports ring_out]

# Scan chains 0 to 6 shift on clk, chain 7 on ring_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_scan_in [get_ports {scan_in[7]}]
set ring_scan_out [get_ports {scan_out[7]}]

if {$mode eq "shift"} {
  # Every port at 20 ns, against its own chain's clock.
  set core_inputs [concat $samples $core_scan_in]
  set core_outputs [concat $results $core_scan_out]
  set_input_delay {*}$core_clock -max 20.0 $core_inputs
  set_input_delay {*}$core_clock -min 0.0 $core_inputs
  set_output_delay {*}$core_clock -max 20.0 $core_outputs
  set_output_delay {*}$core_clock -min 0.0 $core_outputs
  set_input_delay {*}$ring_clock -max 20.0 [concat $ring_inputs $ring_scan_in]
  set_input_delay {*}$ring_clock -min 0.0 [concat $ring_inputs $ring_scan_in]
  set_output_delay {*}$ring_clock -max 20.0 [concat $ring_outputs $ring_scan_out]
  set_output_delay {*}$ring_clock -min 0.0 [concat $ring_outputs $ring_scan_out]
} else {
  set_input_delay {*}$core_clock -max 2.9 $samples
  set_input_delay {*}$core_clock -min 0.0 $samples
  set_output_delay {*}$core_clock -max 3.3 $results
  set_output_delay {*}$core_clock -min 0.0 $results
  set_input_delay {*}$ring_clock -max 20.0 $ring_inputs
  set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
  set_output_delay {*}$ring_clock -max 20.0 $ring_outputs
  set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

  # Scan ports carry no function here and are kept timed. The outputs of
  # chains 0 to 3 leave the far tiles and cross the block to the west edge,
  # so they get 1.0 ns outside: the chain's last flop still settles in a period.
  set_input_delay {*}$core_clock -max 3.6 $core_scan_in
  set_input_delay {*}$core_clock -min 0.0 $core_scan_in
  set_output_delay {*}$core_clock -max 1.0 $core_scan_out
  set_output_delay {*}$core_clock -min 0.0 $core_scan_out
  set_input_delay {*}$ring_clock -max 20.0 $ring_scan_in
  set_input_delay {*}$ring_clock -min 0.0 $ring_scan_in
  set_output_delay {*}$ring_clock -max 20.0 $ring_scan_out
  set_output_delay {*}$ring_clock -min 0.0 $ring_scan_out
}

if {$mode eq "flow"} {
  # scan_en switches only with the clocks stopped, and is timed here only so
  # that the shift paths get hold repair. At half a period its paths to the
  # ring's scan enables held setup repair at -1.09 ns (top_cts_3).
  set_input_delay {*}$core_clock -max 0.0 [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
  # The flow's own check wants a delay on every input; the bound below rules.
  set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
}

# RESET
if {$mode ne "shift"} {
  # rst_n is asynchronous and reaches only the two reset synchronisers, so
  # the bound only keeps its wire short.
  set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n]
  # no hold check on an asynchronous input
  set_false_path -hold -from [get_ports rst_n]
} else {
  # test_mode bypasses both synchronisers, and the tester changes rst_n only
  # while the clocks are stopped: rst_n is launched by no clock edge, and must
  # settle at every reset pin and at ring_out within one shift period of
  # the change. As a clocked input (20 ns against clk) its path through the
  # ring's output gate to ring_out spent both ports' 20 ns budgets
  # (top_eco_17: -7.47 ns at slow).
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
  # no hold check on an input that changes with the clocks stopped
  set_false_path -hold -from [get_ports rst_n]
}

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every crossing is a toggle into a
# two-stage synchroniser or data held stable until its toggle has crossed.
# One core period bounds the status snapshot into the ring.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# held data: no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# One core period bounds the shadow and the request toggle into the core.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# held data: no hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
