# TILE NUMBER
# tile_id is tied to a constant at each tile in rsse_top (2'd0 to 2'd3), so it
# never changes and a path from it may take any number of cycles: two are
# allowed for setup. The flow times it as a 0.5 ns input in one cycle; sign-off,
# the ECO and the timing views read this file as well.
set_multicycle_path -setup 2 -from [get_ports tile_id*]
set_multicycle_path -hold 1 -from [get_ports tile_id*]
