# PARASITICS OF THREE CORNERS
# As flow/rsse_tile/eco_extract.tcl, with the nominal rules for typical too,
# where sign-off judges the clock pins' slew.
read_db $::env(ECO_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(ECO_SPEF).$corner.spef
}
