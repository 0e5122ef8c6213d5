source flow/lib/scan.tcl

# SCAN CHAINS
# Three core chains and one ring chain, each ordered by place. Chains 0 to 3
# run inside the tiles.
scan_stitch clk {scan_in[4] scan_in[5] scan_in[6]} {scan_out[4] scan_out[5] scan_out[6]}
scan_stitch ring_clk {scan_in[7]} {scan_out[7]}
