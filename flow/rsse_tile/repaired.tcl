source flow/lib/repair.tcl

# BUFFER CHAINS
remove_buffer_chains
