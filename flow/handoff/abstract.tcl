# Every layer that the block uses is closed over the whole outline except at
# its pins: the chip routes nothing across the block.
read_db $::env(HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
