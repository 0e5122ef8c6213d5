# SCAN CHAIN FLUSH
# Shift-mode runs on the final netlists (the top's after its timing ECO). The top runs with the tile's own
# netlist in each tile position.
SCAN_TILE_NETLIST ?= $(TILE_FINAL)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_FINAL)/6_final.v

.PHONY: scan-tile scan-top scan-broken
scan-tile:
	bash tests/scan/run.sh rsse_tile $(SCAN_TILE_NETLIST)

scan-top:
	bash tests/scan/run.sh rsse_top $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)

# The test must fail on copies with a chain cut or swapped and, at the top,
# with an SRAM enabled in shift.
scan-broken:
	bash tests/scan/broken.sh rsse_tile $(SCAN_TILE_NETLIST)
	bash tests/scan/broken.sh rsse_top $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) -- 'scan_out[4]'
