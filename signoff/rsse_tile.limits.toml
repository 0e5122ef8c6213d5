# Barbados-RSSE state tile (level rsse_tile): the specification's limits.
# Source: the requirements, sections "Clocks and modes", "Physical targets", "Size estimates".
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                  # ceiling: twice the tile's estimate of 18,000 cells

[limits]
ir_drop_pct = 3                # static IR drop per rail

[routing]
top_layer = "Metal4"           # tiles route Metal1 to Metal4
top_supply_layer = "TopMetal1" # tile power pins; TopMetal2 belongs to the top

[[timing.clock]]               # core clock, functional mode: 137.5 MHz at slow, 1.08 V, 125 C
name = ["clk"]
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]  # hold, setup

[[timing.clock]]               # scan shift at 25 MHz, every clock
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[goal]]                       # tile outline, frozen at RTL freeze: square, 840.00 x 840.00 um at 58% starting utilization
figure = "die_area_um2"
min = 705599.0
max = 705601.0
