source flow/lib/scan.tcl

# SCAN CHAIN
# One chain through every register of the tile, ordered by place.
scan_stitch clk scan_in scan_out
