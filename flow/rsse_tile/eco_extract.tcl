# PARASITICS AS AT SIGN-OFF
# The kit's OpenRCX rules are nominal. Sign-off times slow with their
# capacitance times 1.12 and fast times 0.88, so the repair sees the same.
# Each adjust_rc scales the extracted values, not the last adjustment.
read_db $::env(ECO_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_input
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $spef.slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $spef.fast.spef
