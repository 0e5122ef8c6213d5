# Barbados-RSSE

Barbados-RSSE is the reduced-state sequence estimation equalizer of a
dual-polarization 64-QAM satellite feeder-link demodulator, in IHP SG13G2 at
137.5 MHz (7.27 ns). Two interleaved polarization streams of 10-bit I/Q
samples enter at one sample per cycle. For each symbol the block returns a
6-bit decision and the sample with the ISI of the final decisions removed, 224
cycles later. Four identical `rsse_tile` partitions run the 16-state trellis
with per-survivor decision feedback. The top, `rsse_top`, holds the state
shuffle, the best-state search, traceback over six survivor SRAMs, two sample
delay SRAMs, the soft-sample recompute, a delayed LMS channel estimator with
five taps per polarization trained against a look-ahead Gold reference, and
a register ring.

![rsse_top at global route: SRAM column, top logic and the 2 x 2 tile cluster](doc/pictures/rsse_top_grt_15.png)

`rsse_top` at global route (`top_grt_15`, on the tile's early views): the
SRAM column on the west, the top's logic, the edge cells at the cluster's
west edge, and the four tiles with their 20 um channels. Drawn by
`flow/scripts/placement_picture.py`.

The design is **not signed off**. The fifth pass brought the cluster wiring
of the amended plan: a feedthrough in each tile for the diagonal shuffle, every
tile pin on a channel edge, tile ports loaded and driven as the top drives
them, five LMS taps, parasitic estimates at sign-off's RC scaling, and the
top's edge cells, reset tree and clock checks. The sixth pass routed the
tile to 123 violations (`tile_route_7`); its timing ECO read -1.95 ns on
sign-off's extraction and its detailed route did not converge
(`tile_eco_11`, stopped). The top, on the tile's early views, routed to 2
violations (`top_route_15`). Neither level of these passes has a whole
sign-off run. The last whole runs are those of the fourth pass (RTL of
8fe03f2): `tile_eco_10` and `top_eco_7`, both SIGNOFF OPEN. Figures name
their runs, and `runs/runs.csv` gives the commit of each
(`runs/2026-12-25_sixth_pass.rst`, `runs/2026-12-25_top_fix.rst`,
`runs/2026-12-25_fifth_pass.rst` and the earlier records in `runs/`). The
recompute change (`runs/2026-12-25_recompute.rst`) came after the fifth
pass's top runs; `top_route_15` has it. The tile's RTL is that of 8e3182f
in every run of both passes.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| throughput | 1 symbol per cycle | 100% | bench `workload`, `signoff --only bench` |
| latency, constant | at most 340 cycles | 224 cycles, every symbol | bench, all 11 runs |
| bit-exact to the model | every output bit, every cycle | 11 of 11 runs; 20 of 20 from random starts | `signoff --only bench`, `tests/random_start` (CI of this pass) |
| coverage | 90% lines and branches | top 100% lines, 99.7% branches; tile 100%, 100% | `signoff --only coverage` (CI of this pass) |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30, 20 of 20; tile 30 of 30 | `signoff --only mutants` (CI of this pass) |
| clock, tile | 7.27 ns at slow, 1.08 V, 125 C | setup -0.044 ns after the tree, -0.710 ns on stage 1 at global route (estimates at sign-off's RC scaling); routed, on sign-off's extraction: setup -1.95 ns (tap multiples), hold +0.02 ns; fourth pass, routed and signed off: setup -1.563 ns, hold +0.035 ns | `tile_cts_6`, `tile_route_6`, `tile_eco_11`, `tile_eco_10` |
| clock, top | 7.27 ns | fifth pass at global route: setup -1.875 ns, hold +0.056 ns at slow and -0.176 ns at fast, recovery +2.28 ns (estimates on the tile's early views); routed after the top fixes, nominal extraction, tile by its early views: setup -4.742 ns (south inputs +0.120 ns), hold -0.095 ns at slow and -0.243 ns at fast; at global route with the output registers beside their pins and the repair on routed nets: setup -2.501 ns, hold -0.180 ns at slow and -0.159 ns at fast; fourth pass at sign-off: setup -11.21 ns, recovery -10.72 ns | `top_grt_10`, `top_route_15`, `top_grt_16`, `top_eco_7` |
| tile outline | square, 58% starting utilization | 840.00 um x 840.00 um, 58.0% at the freeze; 55.9% with the feedthrough RTL | `tile_place_4`, CI floorplan check |
| block outline | 3:2 | 2,857.68 um x 1,905.12 um (5.44 mm2) | `top_grt_10` |
| channels between tiles | at most 20 um | 19.68 um across, 19.74 um along | top floorplan |
| size, tile | 18,000 cells (estimate) | 34,278 logic cells (1.9 times) | synthesis of `tile_cts_6` |
| size, top | 15,000 cells (estimate) | 25,367 logic cells (1.7 times) | synthesis of `top_grt_10` |
| static IR drop | 3% per rail, end to end | 0.524% (VDD), 0.368% (VSS) | `make ir-sum` on `tile_eco_10` and `top_eco_7` |
| power | reported | tile 58.96 mW, block 337.7 mW, on the bench's `workload` activity | sign-off `power` of `tile_eco_10` and `top_eco_7` |
| routing, DRC, LVS, antennas | clean | fifth and sixth passes: top global route 0 overflows, detailed route 54 violations after 20 iterations, 2 after the top fixes (one Metal4 short at an SRAM pin edge, `top_route_15`); tile global route 21 overflows, detailed route 123 violations after 30 iterations, passed to the ECO, whose own detailed route stood at 8,344 after five iterations (stopped); fourth pass at sign-off: tile clean, top 14 DRC markers, 9 LVS shorts, 24 antenna nets | `tile_route_7`, `tile_eco_11`, `top_route_10`, `top_route_15`, `tile_eco_10`, `top_eco_7` |
| flat recursion timing | positive slack | fourth pass: slow setup -3.442 ns (diagonal SE to NW, 0.610 ns of top wire); fast passes | `make flat-timing` on `tile_eco_10` and `top_eco_7` |

## Build and test

The test command, which CI runs:

    make ci

It runs the model's unit tests, the RTL at FB_TAPS 3, 4 and 6 against the
model, the four-state X check (300 cycles after each reset), the bench from
20 random starts, `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the tile through global placement with `signoff run --early`
and the floorplan and scan check (which asserts every port's edge and is
seen to fail on a moved pin), and the top's synthesis with
`signoff run --early` on its netlist. `.ci/run` on a clean clone of 77145ff
passed in 18.2 minutes on this machine, beside a detailed route of the tile
(18.8 minutes at 5d7355d, 21.7 at d6c2da0).

Stages, each saving its database under `build/` and rerun only when the
content of its inputs changes:

    make tile-synth tile-floorplan tile-place tile-cts tile-early-views tile-grt tile-route tile-final
    make tile-eco tile-abstract
    make top-views top-synth top-floorplan top-place top-cts top-grt top-route top-eco
    make signoff
    make handoff RUN=name

`tile-early-views` writes the tile's abstract and timing views after its
tree, with placement parasitics, so that the top can be placed and routed
globally while the tile routes (estimates). `tile-eco` repairs the routed
tile on parasitics extracted as sign-off extracts them, routes again the
nets of the cells it changed, then repairs antennas and fills (flow variant
`eco`, whose `6_final` files are the tile's). `top-eco` repairs the routed
top the same way, then destroys every signal wire and routes all nets
globally from scratch, so that no net detours, with antenna repair and a
before-and-after table of wire length and slack. `make signoff` builds every
level from a clean checkout, runs `signoff run --record` at each level, then
the chain flush (`tests/scan`), the flat recursion timing (`flow/flat`), the
end-to-end IR sum (`flow/scripts/ir_sum.py`) and the reset and request tests
(`tests/resets`).

`make handoff` writes the views for chip integration into `build/handoff`
from both levels' final databases: GDS, LEF, Liberty and SPEF at slow,
typical and fast, netlists, SDC of both modes, the south pin order and the
RTL with its model. It checks that the block's LEF, Liberty, netlist and pin
order agree (`flow/scripts/check_pins.py`, seen to fail on two swapped pins)
and writes `MANIFEST.txt` with the run and commit behind each view.
`doc/integration.rst` describes the views and what the chip must provide.

Tools the project needs, all on the machine image: the `signoff` command
(the project's sign-off), OpenROAD and ORFS (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit
(`$PDK_ROOT`). `.ci/run` installs pytest from PyPI.

## FB_TAPS

`FB_TAPS` (L) is the one size parameter. The first synthesis of the tile gave
these logic-cell counts (RTL of commit 1a3dfd5):

| FB_TAPS | 3 | 4 | 5 | 6 |
|---|---|---|---|---|
| tile logic cells | 28,693 | 33,624 | 35,213 | 41,840 |

L = 3 comes nearest the estimates, so `FB_TAPS = 3`. The LMS holds
max(5, L+1) taps, five at L = 3; the tiles take h_1 to h_L.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan and budgets, design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rsse_pkg.sv` holds FB_TAPS |
| `model/` | bit-exact reference model, vector generator, DR-3 run |
| `tb/` | the self-checking testbench |
| `tests/` | model unit tests, vectors (`tests/cases/`, generated), FB_TAPS test, X check, random-start test, reset and request benches, floorplan check test, hand-off pin check test, scan chain flush, unit benches and the tile bench |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | Tcl library, per-level setup, floorplan, grid, clock, reset, scan and ECO scripts, hand-off views, Python analysis |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table and run records |

## RTL freeze

- The RTL was frozen at commit 8fe03f2. Changes since, each with its reason:
  the tile feedthrough (the cluster centre's track shortage, review item
  R3-1 and the fourth pass), five LMS taps (R3-2), and the recompute's final
  add moved into the saturation stage (its global-route worst path,
  `runs/2026-12-25_recompute.rst`).
- Tile outline, frozen: 840.00 um x 840.00 um (705,600 um2), square, 58.0%
  starting utilization at the freeze.
- South pin order, frozen: `flow/pins/rsse_top.south` (54 pins).
- Block outline, frozen: 2,857.68 um x 1,905.12 um (5.44 mm2, 3:2). The
  outline scripts of both levels now keep the frozen sizes.

## Closed and open

Closed:
- Specification, interface (requests that meet, reset lengths and release
  edges, clock gating), integration notes and review table (`doc/`).
- Model and vectors; the bench passes bit-exact in every run, from zero and
  from random starts; five LMS taps at L = 3 (the four-tap RTL fails the new
  `training` vectors).
- Tile feedthrough, tile pins on the channel edges, port loads and drivers
  from the top's wires, with budgets derived in `doc/floorplan.rst`.
- Coverage and mutant bars at both levels.
- Reset and request benches (`tests/resets`): 15 of 17 runs pass; each of
  six broken inputs fails them.
- `make handoff` with its pin check, on the fourth pass's databases
  (`runs/2026-12-25_handoff.rst`).
- Scan chain flush, flat recursion timing script and IR sum script, each
  seen to fail on bad inputs (fourth pass).

Open (each in `signoff/pending` where sign-off judges it):
- Tile setup at slow: -1.95 ns on sign-off's extraction of the routed tile
  (738 endpoints, worst a tap multiple; `tile_eco_11`), before the ECO's
  repair. Stage 1 of the recursion is full at the tree: the
  post-tree repair asks 0.40 ns of margin and stops at -0.044 ns, global
  route reads -0.710 ns on stage 1 and -1.533 ns on the tap multiples, whose
  nets global route detours round the east pins (`tile_route_6`). Setup
  repair at global route recovered 1.05 ns but left 72 overflows
  (`tile_grt_r`). Four RTL restructurings of stage 1 each lost margin
  (`runs/2026-12-25_stage1.rst`), and the flow moves unrelated paths by
  about 0.4 ns between runs, so a gain must be larger than that to show.
  The fourth pass's routed tile signed off at -1.563 ns (`tile_eco_10`).
- Tile routing. All of the tile's traffic enters its south-east quadrant,
  and global route leaves 5 to 21 single Metal3 overflows there; four
  changes to spread it made it worse, the last the east pins spread over
  the whole edge (1,695 overflows, `tile_grt_p`; `doc/floorplan.rst`,
  Pins). Detailed routing ends at 123 violations after 30 iterations, all
  in one 40 um x 80 um patch beside the broadcast pins (`tile_route_7`).
  They pass to the timing ECO, which pads the cells near them and routes
  their nets again; but its repair changed 3,061 cells and routed 5,197
  nets again, and its detailed route stood at 8,344 violations after five
  iterations of up to 27 minutes (`tile_eco_11`, stopped). The violations
  are now cleared in a stage of their own before the timing ECO
  (`flow/rsse_tile/route_clean.tcl`). Its first run moved 497 cells and
  routed 671 nets again, and its detailed route fell from 7,434 to 1,273
  violations in five iterations, since the moved cells land under other
  nets' wires; it was stopped, and a second run, with the routing stage's
  guides read into the global router, fell from 7,447 to 274 violations in
  17 iterations and was still running at this landing
  (`tile_route_clean_7`; the routing stage stood at 310 after as many). Setup must also be repaired mostly
  at global route, before detailed routing
  (`runs/2026-12-25_sixth_pass.rst`).
- Tile feedthrough arc: -0.047 ns against its 0.35 ns share at global route;
  its one `sg13g2_buf_4` takes 0.25 ns.
- Top timing at global route on the tile's early views: setup -1.875 ns,
  hold -0.176 ns at fast, 55 slew and 27 capacitance pins (`top_grt_10`).
  The outline is frozen and the five-tap LMS fills 51.7% of the column's
  free area (46% when the outline was set). The strip between the SRAM
  column and the cluster carries all north-south traffic, and global route
  sends some top nets through the cluster's channels (`top_grt_8`).
- Top routing: 54 violations after 20 iterations, 42 of them Metal4 shorts
  with the supplies over the SRAM pairs (`top_route_10`). The repairs'
  incremental global routes had sent 10 nets across the SRAMs; the stage now
  routes every net again after its repairs and fails on a Metal4 guide
  across an SRAM, and `top_route_15` ended at 2 violations, one short at
  an SRAM pin edge. The south input registers stand beside their pins
  (-2.921 to +0.120 ns), and each clock gate's root buffer beside its gate
  (hold at slow -0.390 to -0.095 ns). Routed, `top_route_15` read setup
  -4.742 ns, 484 slew and 126 capacitance pins on nets that global route
  detours after placement, and the output ports at -0.901 ns
  (`runs/2026-12-25_top_fix.rst`, nominal extraction, tile by its early
  views). The output registers now stand beside their pins too, and slew
  and capacitance are repaired on global-route parasitics with the nets
  across the cluster held out and given a strong driver. At global route
  (`top_grt_16`) that gives setup -2.501 ns against -4.075 ns, 127 slew and
  45 capacitance pins against 362 and 105, and the output ports +1.573 ns
  on placement estimates; hold is -0.180 ns at slow and -0.159 ns at fast,
  and the input paths -0.024 ns (`runs/2026-12-25_top_out.rst`). Open:
  broadcast branches that the second route detours through the cluster
  (1.024 pF on `u_broadcast.bc_tap_q[7]`), and no detailed route of this
  flow yet. No ECO, GDS or sign-off of the fifth pass: they need the
  routed tile's views and GDS.
- Shift mode: `rst_n` to `ring_out` misses by 3.68 ns at placement (8.78
  ns at the fourth pass's sign-off). The path is combinational: the ring
  gates its output with its reset (`ring_out = chain[0] & rst_n` in
  `rtl/rsse_ring.sv`), and test mode bypasses the reset synchroniser, so
  the port's 20 ns input and 20 ns output budgets leave nothing between
  them. It has no exception, since none has a proof yet; the scan bench
  drives `rst_n` at random during shifts on purpose (memory enables).
- Flat recursion timing: not run on the fifth pass (no routed tile); the
  fourth pass read -3.442 ns at slow on the diagonal shuffle.
- Reset tests (`tests/resets`): 2 of 17 runs fail. A two-state simulation
  that starts with `rst_n` low keeps power-up values in the core's
  clock-gated banks, whose gates are disabled in reset.
- Hand-off views exist only from the fourth pass's databases, and no release
  run from a clean clone has been made.
- Sizes above the estimates (tile 34,278 logic cells, 1.9 times; top
  25,367, 1.7 times).

## Release

Release 1.0 is not cut: neither level is signed off, and no release run
from a clean clone has been made. `make signoff` from a clean clone is the
release run; it has not run on this pass.
