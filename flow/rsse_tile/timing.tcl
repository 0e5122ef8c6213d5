# RECURSION REGISTERS
# R1 holds the states; R2 everything that stage 2 needs. Synthesis names the
# sample bits of R1 after the slot's sample_i and sample_q.
set state_registers {state_register* gen_stage1*sample_*}
set stage_registers {stage2_*}

# DESIGN
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_db $::env(TIMING_ODB)
# After the tree the clocks are propagated and port budgets follow its mean arrival.
if {[info exists ::env(TIMING_PROPAGATED)]} {
  set ::clock_tree_built 1
}
read_sdc constraints/rsse_tile.sdc
set ::env(PLATFORM_DIR) $platform
source flow/lib/rc.tcl
if {[info exists ::env(TIMING_SPEF)]} {
  read_spef $::env(TIMING_SPEF)
} else {
  estimate_parasitics -placement
}

# SUMMARY
foreach corner {slow fast} {
  set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
  set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
  set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]
  puts [format "TIMING %s setup WNS %.3f ns TNS %.3f ns hold WNS %.3f ns" $corner \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $total] [sta::time_sta_ui $hold]]
}

# RECURSION STAGES
set state [get_cells $state_registers]
set stage [get_cells $stage_registers]
puts "\nSTAGE 1: R1 to R2"
report_checks -path_delay max -scenes slow -from $state -to $stage -fields {fanout cap slew} -digits 3
puts "\nSTAGE 2: R2 to R1 inside the tile"
report_checks -path_delay max -scenes slow -from $stage -to $state -fields {fanout cap slew} -digits 3
puts "\nSTAGE 2: R2 to the shuffle outputs"
report_checks -path_delay max -scenes slow -from $stage -to [get_ports {sto_h* sto_v* sto_d*}] -fields {fanout cap slew} -digits 3
puts "\nSTAGE 2: shuffle inputs to R1"
report_checks -path_delay max -scenes slow -from [get_ports {sti_h* sti_v* sti_d*}] -to $state -fields {fanout cap slew} -digits 3

# WORST PATHS
puts "\nWORST SETUP PATHS, SLOW"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3
puts "\nWORST HOLD PATHS, FAST"
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 3
