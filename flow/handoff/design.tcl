# LIBRARIES
# One corner per session: with several loaded, write_timing_model gives every
# view the slow corner's clock-to-output.
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib

# The SRAM's fast view is characterised at -55 C, the cells' at -40 C.
if {$level eq "rsse_top"} {
  set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
  read_liberty ${sram}_[dict get $sram_corners $corner].lib
  read_liberty $::env(HANDOFF_TILE_LIB)
}

read_db $::env(HANDOFF_ODB)
