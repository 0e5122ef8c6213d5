include = "signoff/rsse_top.limits.toml"
design = "designs/rsse_top.json"
patience = 3                   # a 5.4 mm2 top with four tiles and eight SRAMs: DRC and extraction take longest

[vars]
results = "build/rsse_top/results/ihp-sg13g2/rsse_top/eco"      # the routed top after its closing ECO (make top-eco-final)
synthesis = "build/rsse_top/results/ihp-sg13g2/rsse_top/base"
tile_views = "build/rsse_top/tile_views"
tile_results = "build/rsse_tile/results/ihp-sg13g2/rsse_tile/eco"
sram_views = "build/rsse_top/sram"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MACROS
[[macro]]                      # the layout's LEF: the kit's, with its Metal4 obstructions made the top's own (flow/scripts/sram_lef.py)
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lef = "$sram_views/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"

[[macro]]
name = "rsse_tile"
lef = "$tile_views/rsse_tile.lef"
gds = "$tile_results/6_final.gds"
lib = { slow = "$tile_views/rsse_tile_slow.lib", typical = "$tile_views/rsse_tile_typ.lib", fast = "$tile_views/rsse_tile_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rsse_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsse_top.sdc"]

# PORT BUDGETS
[[timing.port]]                # scan chains in functional mode: held by scan_en, inputs timed at half the core period
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]                # scan outputs in functional mode: 1.0 ns outside, chains 0 to 3 cross the block
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin after the floorplan and stitches chains 4 to 7 after placement; chains 0 to 3 run inside the tiles"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_request"]
reason = "request toggle from the ring into the core's two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.ring_acknowledge"]
reason = "acknowledge toggle from the core into the ring's two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_shadow"]
reason = "the shadow holds still from its update edge until the next request; the core's pending register loads it through a clock gate that the synchronised request enables"

[[crossing]]
scheme = "qualified"
from = ["u_config.status"]
reason = "the status snapshot holds still until the next request; the ring loads it only once the acknowledge toggle has crossed back"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through a two-stage synchroniser in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronisers; the tester changes rst_n only while the clocks are stopped"
