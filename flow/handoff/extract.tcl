# The kit's OpenRCX rules are nominal. Slow takes their capacitance times
# 1.12 and fast times 0.88, as sign-off does; typical takes them as they are.
read_db $::env(HANDOFF_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Each adjust_rc scales the extracted values, not the last adjusted ones.
set prefix $::env(HANDOFF_SPEF)
write_spef ${prefix}_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef ${prefix}_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef ${prefix}_fast.spef
