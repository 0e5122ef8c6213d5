# TILE NUMBER
# tile_id is tied to a constant at each tile in rsse_top (2'd0 to 2'd3), so no
# setup path starts from it. The flow times it as a 0.5 ns input; sign-off, the
# ECO and the timing views read this file as well. Its hold check stays.
set_false_path -setup -from [get_ports tile_id*]
