# Barbados-RSSE block top (level rsse_top): the specification's limits.
# Source: the requirements, sections "Function", "Clocks and modes", "Physical targets", "Size estimates".
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                  # ceiling: twice the top's own estimate of 15,000 cells

[limits]
ir_drop_pct = 3                # static IR drop per rail

[routing]
top_layer = "Metal5"           # top signals use up to Metal5
top_supply_layer = "TopMetal2" # TopMetal1 and TopMetal2 carry power

[[timing.clock]]               # core clock, functional mode: 137.5 MHz at slow, 1.08 V, 125 C
name = ["clk"]
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]  # hold, setup

[[timing.clock]]               # register-ring clock, asynchronous to the core
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]               # scan shift at 25 MHz, every clock
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]                # sample inputs from the cross-polar canceller (south edge)
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]                # decision and sample outputs to the soft demapper (south edge)
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]                # configuration and status ring (west edge), against ring_clk
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]                # every other port in functional mode: clocks, reset, scan and test pins
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]                # scan shift at 25 MHz: every port, with the ring's budget at the same rate
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]                       # one symbol per cycle, measured by the bench in steady state
figure = "bench_throughput_pct"
min = 100.0

[[goal]]                       # constant sample-to-output latency, at most 340 cycles
figure = "bench_latency_cycles"
max = 340.0

[[goal]]                       # block outline, frozen at RTL freeze: 3:2, 2,857.68 x 1,905.12 um
figure = "die_area_um2"
min = 5444222.0
max = 5444225.0
