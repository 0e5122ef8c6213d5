# DESIGN
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner slow $::env(TILE_VIEWS)/rsse_tile_slow.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_liberty -corner fast $::env(TILE_VIEWS)/rsse_tile_fast.lib
read_db $::env(TIMING_ODB)
# After the tree the clocks are propagated and port budgets follow its mean arrival.
if {[info exists ::env(TIMING_PROPAGATED)]} {
  set ::clock_tree_built 1
}
read_sdc constraints/rsse_top.sdc
source $platform/setRC.tcl
if {[info exists ::env(TIMING_SPEF)]} {
  read_spef $::env(TIMING_SPEF)
} else {
  estimate_parasitics -placement
}

# SUMMARY
source flow/rsse_top/summary.tcl
top_summary

# RESET
# Recovery at slow and removal at fast, into the top's registers and the tiles' rst_n.
report_checks -path_group asynchronous -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_group asynchronous -path_delay min -scenes fast -fields {slew cap fanout} -digits 3
report_checks -path_delay max -scenes slow -to [get_pins u_tile*/rst_n] -format end -digits 3

# TILE CLOCK
# With the tree built, latency includes each tile's own insertion delay from
# its view, and a path through a tile shows both clock paths.
if {[info exists ::env(TIMING_PROPAGATED)]} {
  foreach corner {slow fast} {
    report_clock_latency -include_internal_latency -scenes $corner -digits 3
  }
  puts "\nTILE CLOCK: top register into a tile"
  report_checks -path_delay max -scenes slow -to [get_cells u_tile*] -format full_clock_expanded -digits 3
}

# NAMED PATHS
proc worst_path {title from to} {
  puts "\n$title"
  if {![llength $from] || ![llength $to]} {
    puts "no such cells"
    return
  }
  report_checks -path_delay max -scenes slow -from $from -to $to -fields {fanout cap slew} -digits 3
}

set tiles [get_cells u_tile*]
set macros [get_cells *.u_macro]
worst_path "BROADCAST: broadcast register to the tiles" [get_cells u_broadcast.*] $tiles
worst_path "SHUFFLE: tile to tile across the top" $tiles $tiles
worst_path "TILE RESULTS: tiles to the top's registers" $tiles [get_cells -quiet {u_survivor_* u_best_state.*}]
worst_path "BEST STATE: 16-way search" [get_cells u_best_state.*] [get_cells u_best_state.*]
worst_path "BEST STATE: search to traceback" [get_cells u_best_state.*] [get_cells u_survivor_*]
worst_path "TRACEBACK: row register to trace state" [get_cells {u_survivor_*.row_* u_survivor_*.trace_*}] [get_cells u_survivor_*.trace_*]
worst_path "SRAM READ: macro to registers" $macros [get_cells -quiet *]
worst_path "SRAM WRITE: registers to macro" [get_cells -quiet *] $macros
worst_path "LMS: inside the estimator" [get_cells u_lms.*] [get_cells u_lms.*]
worst_path "LMS: taps to the broadcast" [get_cells u_lms.*] [get_cells u_broadcast.*]
worst_path "RECOMPUTE" [get_cells u_recompute.*] [get_cells {u_recompute.* u_output.*}]

# WORST PATHS
puts "\nWORST SETUP PATHS, SLOW"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 3
puts "\nWORST HOLD PATHS, FAST"
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 3
