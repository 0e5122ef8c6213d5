source /opt/signoff/sdc.tcl

# MODE
# Sign-off sets func or shift. The flow sets flow: func timing with scan_en and
# test_mode left free, so that the shift paths get hold repair too.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "rsse_tile.sdc: unknown mode $mode"
}

# CLOCK
set period 7.27
if {$mode eq "shift"} {
  set period 40.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# CASE ANALYSIS
# Functional mode holds the scan enable and the test mode at 0.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# Shift mode holds both at 1.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
# Each port group is driven and loaded as the top drives and loads it
# (floorplan document, tile port loads). A shuffle or feedthrough port sees
# one hop across a channel and the neighbour's input buffer. A port that the
# top's column feeds or reads sees about 0.9 mm of Metal5 over the west tile.
set shuffle_in [get_ports {sti_h* sti_v* sti_d* fti_d*}]
set shuffle_out [get_ports {sto_h* sto_v* sto_d* fto_d*}]
set column_in [get_ports {bc_* rst_n scan_in}]
set column_out [get_ports {sv_rec* pm_out* scan_out}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $shuffle_in
set_driving_cell -lib_cell sg13g2_buf_1 -pin X $column_in
set_load 0.015 $shuffle_out
set_load 0.280 $column_out

set outside [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]

# SHIFT MODE PORTS
# Half the 40 ns period on each side of a port. A diagonal state crosses
# three tiles, so its 40 ns split in three: the sender has 15 ns to sto_d, the
# feedthrough fti_d to fto_d 10 ns, and the receiver 15 ns from sti_d
# (floorplan document, tile port budgets).
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 20.0 $data_inputs
  set_input_delay {*}$outside -min 0.0 $data_inputs
  set_output_delay {*}$outside -max 20.0 [all_outputs]
  set_output_delay {*}$outside -min 0.0 [all_outputs]
  set_output_delay {*}$outside -max 25.0 [get_ports sto_d*]
  set_input_delay {*}$outside -max 15.0 [get_ports fti_d*]
  set_output_delay {*}$outside -max 15.0 [get_ports fto_d*]
  set_input_delay {*}$outside -max 25.0 [get_ports sti_d*]
  return
}

# SHUFFLE
# Budgets from the floorplan document, section on tile port budgets. A
# diagonal state leaves sto_d earlier than the other shipped states, because
# it crosses the east neighbour's feedthrough (fti_d to fto_d, 0.35 ns) on
# its way to the receiver's sti_d.
set_input_delay {*}$outside -max 6.00 [get_ports {sti_h* sti_v* sti_d*}]
set_input_delay {*}$outside -min 0.0 [get_ports {sti_h* sti_v* sti_d*}]
set_output_delay {*}$outside -max 1.25 [get_ports {sto_h* sto_v*}]
set_output_delay {*}$outside -min 0.0 [get_ports {sto_h* sto_v*}]
set_output_delay {*}$outside -max 1.80 [get_ports sto_d*]
set_output_delay {*}$outside -min 0.0 [get_ports sto_d*]

# FEEDTHROUGH
set_input_delay {*}$outside -max 5.45 [get_ports fti_d*]
set_input_delay {*}$outside -min 0.0 [get_ports fti_d*]
set_output_delay {*}$outside -max 1.25 [get_ports fto_d*]
set_output_delay {*}$outside -min 0.0 [get_ports fto_d*]

# BROADCAST AND RESULTS
set broadcast [get_ports bc_*]
set results [get_ports {sv_rec* pm_out*}]
set_input_delay {*}$outside -max 4.50 $broadcast
set_input_delay {*}$outside -min 0.0 $broadcast
set_output_delay {*}$outside -max 4.50 $results
set_output_delay {*}$outside -min 0.0 $results

# RESET AND TILE NUMBER
set_input_delay {*}$outside -max 3.50 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$outside -max 0.50 [get_ports tile_id*]
set_input_delay {*}$outside -min 0.0 [get_ports tile_id*]

# SCAN AND TEST
set scan_inputs [get_ports scan_in]
if {$mode eq "flow"} {
  set scan_inputs [get_ports {scan_in scan_en test_mode}]
}
set_input_delay {*}$outside -max 3.60 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 3.60 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
