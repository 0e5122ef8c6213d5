source flow/lib/checks.tcl

check_placed_design $::env(LEVEL_SDC)
