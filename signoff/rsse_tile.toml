include = "signoff/rsse_tile.limits.toml"
design = "designs/rsse_tile.json"

# The flow's work folder, as make's TILE_WORK.
[vars]
work = "build/rsse_tile"

[files]
synth = "$work/results/ihp-sg13g2/rsse_tile/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/rsse_tile/eco/6_final.odb"
gds = "$work/results/ihp-sg13g2/rsse_tile/eco/6_final.gds"

# The tile is tested where it stands, in the top's bench, which holds the SRAMs.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# A bench of the tile alone, whose neighbours come from the model's vectors.
[[extra_bench]]
top = "rsse_tile_tb"
files = ["tests/unit/tile_tb.sv"]
plusargs = ["+test=tile"]

[[mode]]
name = "func"
sdc = ["constraints/rsse_tile.sdc", "constraints/rsse_tile_static.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsse_tile.sdc", "constraints/rsse_tile_static.sdc"]

# PORT BUDGETS
# Derived in the floorplan document, sections on tile port budgets and port
# loads. Drivers and loads are those of the top's wires and cells.
[[timing.port]]                # shuffle in: sender's stage 2 and one hop
name = ["sti_*"]
modes = ["func"]
input_ns = [0.0, 6.00]
driver = "sg13g2_buf_2"
load_ff = 15.0

[[timing.port]]                # feedthrough in: diagonal sender's stage 2 and one hop
name = ["fti_d*"]
modes = ["func"]
input_ns = [0.0, 5.45]
driver = "sg13g2_buf_2"
load_ff = 15.0

[[timing.port]]                # shuffle out to the horizontal and vertical neighbours
name = ["sto_h*", "sto_v*"]
modes = ["func"]
output_ns = [0.0, 1.25]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]                # diagonal out: two hops and the neighbour's feedthrough
name = ["sto_d*"]
modes = ["func"]
output_ns = [0.0, 1.80]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]                # feedthrough out: one hop and the receiver's capture
name = ["fto_d*"]
modes = ["func"]
output_ns = [0.0, 1.25]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]                # broadcast from the top's register, over the west tile
name = ["bc_*"]
modes = ["func"]
input_ns = [0.0, 4.50]
driver = "sg13g2_buf_1"
load_ff = 15.0

[[timing.port]]                # decision records and path metrics to the top's registers
name = ["sv_rec*", "pm_out*"]
modes = ["func"]
output_ns = [0.0, 4.50]
driver = "sg13g2_buf_4"
load_ff = 280.0

[[timing.port]]                # reset from the top's reset tree
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 3.50]
driver = "sg13g2_buf_1"
load_ff = 15.0

[[timing.port]]                # tile number, tied in the top
name = ["tile_id*"]
modes = ["func"]
input_ns = [0.0, 0.50]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]                # scan chain ends, half the period in functional mode
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 3.60]
output_ns = [0.0, 3.60]
driver = "sg13g2_buf_1"
load_ff = 280.0

[[timing.port]]                # every other port in functional mode: clock, scan enable and test mode
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]                # scan shift at 25 MHz: horizontal and vertical shuffle inputs
name = ["sti_h*", "sti_v*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 15.0

# The diagonal chain crosses three tiles, so its 40 ns splits in three:
# sender 15 ns to sto_d, feedthrough fti_d to fto_d 10 ns, receiver 15 ns
# from sti_d (floorplan document, tile port budgets).
[[timing.port]]                # scan shift at 25 MHz: diagonal input, after the feedthrough
name = ["sti_d*"]
modes = ["shift"]
input_ns = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 15.0

[[timing.port]]                # scan shift at 25 MHz: feedthrough input
name = ["fti_d*"]
modes = ["shift"]
input_ns = [0.0, 15.0]
driver = "sg13g2_buf_2"
load_ff = 15.0

[[timing.port]]                # scan shift at 25 MHz: diagonal output, before the feedthrough
name = ["sto_d*"]
modes = ["shift"]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]                # scan shift at 25 MHz: feedthrough output
name = ["fto_d*"]
modes = ["shift"]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]                # scan shift at 25 MHz: inputs from the top's column
name = ["bc_*", "rst_n", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_1"
load_ff = 15.0

[[timing.port]]                # scan shift at 25 MHz: outputs to the top's column
name = ["sv_rec*", "pm_out*", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 280.0

[[timing.port]]                # scan shift at 25 MHz: every other port
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin after the floorplan and stitches the chain after placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["sti_h[14]", "sti_h[15]", "sti_h[24]", "sti_h[25]", "sti_v[14]", "sti_v[15]", "sti_v[24]", "sti_v[25]",
         "sti_d[14]", "sti_d[15]", "sti_d[24]", "sti_d[25]"]
reason = "bits 1:0 of a received state's corrected samples z_i and z_q reach no output, so synthesis removes their registers; the tile's equivalence with its RTL holds"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no clock gate, the only reader of test_mode; the port keeps the tile's scan interface the same as the top's"
