# Barbados-RSSE

Barbados-RSSE is the reduced-state sequence estimation equalizer of a
dual-polarization 64-QAM satellite feeder-link demodulator, in IHP SG13G2 at
137.5 MHz (7.27 ns). Two interleaved polarization streams of 10-bit I/Q
samples enter at one sample per cycle. For each symbol the block returns a
6-bit decision and the sample with the ISI of the final decisions removed, 224
cycles later. Four identical `rsse_tile` partitions run the 16-state trellis
with per-survivor decision feedback. The top, `rsse_top`, holds the state
shuffle, the best-state search, traceback over six survivor SRAMs, two sample
delay SRAMs, the soft-sample recompute, a delayed LMS channel estimator
trained against a look-ahead Gold reference, and a register ring.

![rsse_tile after routing](doc/pictures/rsse_tile_routed.png)

The design is **not signed off**. The tile is routed to GDS, and its whole
sign-off run is open on setup at slow and five electrical pins; every other
check passes. The top's fourth pass (`top_route_7`, flow of 07b448f) routes
with 0 global-route overflows and 105 routing violations; its timing ECO
(`top_eco_7`, flow of d4c739d) reaches GDS and a whole sign-off run, SIGNOFF
OPEN, with routing, DRC, LVS, antenna, slack, clocks and electrical open.
The RTL is that of 8fe03f2. Figures come from the runs named below
(`runs/runs.csv`, `runs/2026-12-24_first_full_pass.rst`,
`runs/2026-12-24_second_pass.rst`, `runs/2026-12-24_third_pass.rst`,
`runs/2026-12-24_fourth_pass.rst`); the tile's from `tile_eco_10` (flow of
7079e14), the top's from `top_route_7` and `top_eco_7`.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| throughput | 1 symbol per cycle | 100% | bench `workload`, `signoff --only bench` |
| latency, constant | at most 340 cycles | 224 cycles, every symbol | bench, all 11 runs |
| bit-exact to the model | every output bit, every cycle | 11 of 11 runs pass; 20 of 20 from random starts | `signoff --only bench`, `tests/random_start` |
| coverage | 90% lines and branches | top 100% lines, 99.7% branches; tile 100%, 100% | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30, 20 of 20; tile 30 of 30 (28 of 30 by the top's bench alone) | `signoff --only mutants` |
| clock, tile routed | 7.27 ns at slow, 1.08 V, 125 C | setup -1.563 ns (228 of 2,688 endpoints), recovery met; hold +0.035 ns | `tile_eco_10` |
| clock, top | 7.27 ns | sign-off setup at slow -11.21 ns (574 of 11,561 endpoints), recovery -10.72 ns, hold -0.063 ns at slow, -0.055 ns at fast; before the ECO, on the same extraction, setup -7.07 ns, hold -0.31 ns | `top_eco_7`, `top_route_7` |
| tile outline | square, 58% starting utilization | 840.00 um x 840.00 um (705,600 um2), 58.0% (394,259 um2 of cells with scan flip-flops) | `tile_place_4` |
| block outline | 3:2 | 2,857.68 um x 1,905.12 um (5.44 mm2) | `top_route_4` |
| channels between tiles | at most 20 um | 19.68 um across, 19.74 um along | top floorplan |
| size, tile | 18,000 cells (estimate) | 34,304 logic cells (1.9 times) | synthesis of `tile_place_4` |
| size, top | 15,000 cells (estimate) | 21,915 logic cells (1.5 times) | synthesis of `top_route_4` |
| static IR drop | 3% per rail, end to end | 0.524% (VDD, u_tile2 and u_tile3: top 2.04 mV + tile 4.25 mV), 0.368% (VSS) | `make ir-sum` on `tile_eco_10` and `top_eco_7` |
| routing, DRC, LVS, antennas | clean | tile: 0 router violations, 0 antenna nets, DRC and LVS pass; top: 0 global-route overflows and 105 router violations before the ECO, 217 after it; sign-off 14 DRC markers, 9 LVS shorts, 24 antenna nets (first pass: 3,186, 323, 15 and 155) | `tile_eco_10`, `top_route_7`, `top_eco_7`, `top_route_5` |
| flat recursion timing | positive slack | slow setup -3.442 ns (diagonal shuffle SE to NW, 0.610 ns of top wire), hold +0.908 ns; fast setup +3.241 ns, hold +0.321 ns | `make flat-timing` on `tile_eco_10` and `top_eco_7` (`runs/excerpts/flat_recursion_*.txt`) |

## FB_TAPS

`FB_TAPS` (L) is the one size parameter. The first synthesis of the tile gave
these logic-cell counts (buffers and ties aside, ORFS synthesis with the area
script, RTL of commit 1a3dfd5):

| FB_TAPS | 3 | 4 | 5 | 6 |
|---|---|---|---|---|
| tile logic cells | 28,693 | 33,624 | 35,213 | 41,840 |

L = 3 comes nearest the estimates (tile 18,000, top 15,000, 87,000 in all),
so `FB_TAPS = 3`. The top's first synthesis at L = 3 gave 21,454 logic cells.
All sizes stay above the estimates; the tile's stage-1 rework for timing
raised it to 32,951.

## Build and test

The test command, which CI runs:

    make ci

It runs the model's unit tests, the RTL at FB_TAPS 3, 4 and 6 against the
model, the four-state X check, the bench from ten random starts,
`signoff run --only lock,design,bench,coverage,mutants`
at both levels, the tile through global placement with `signoff run --early`
and the floorplan and scan check, and the top's synthesis with
`signoff run --early` on its netlist.

Stages, each saving its database under `build/` and rerun only when the
content of its inputs changes:

    make tile-synth tile-floorplan tile-place tile-cts tile-route tile-final
    make tile-eco tile-abstract
    make top-views top-synth top-floorplan top-place top-cts top-grt top-route top-eco
    make signoff
    make handoff RUN=name

`tile-eco` repairs the routed tile on parasitics extracted as sign-off
extracts them, routes again the nets of the cells it changed, then repairs
antennas and fills in a session of its own (flow variant `eco`, whose
`6_final` files are the tile's). `top-eco` does the same for the top from
its filled database, and first flips any cell whose orientation differs
from its row's (`flow/rsse_top/eco.tcl`); sign-off reads its `eco`
variant. `make signoff` builds every level from a
clean checkout, runs `signoff run --record` at each level, then the chain
flush (`tests/scan`), the flat recursion timing (`flow/flat`) and the
end-to-end IR sum (`flow/scripts/ir_sum.py`), and last the reset and
request tests (`tests/resets`, `make reset-tests`). The top's route stage lets up to 10
global-route overflows and 300 routing violations pass on to GDS and
sign-off (`TOP_MAX_OVERFLOW`, `TOP_MAX_VIOLATIONS` in
`flow/rsse_top/route.mk`): the cluster centre holds fewer track crossings
than the diagonal shuffle needs (`doc/floorplan.rst`). `top-grt` stops after global route, where floorplan and
placement changes are judged.

`make handoff` writes the views for chip integration into `build/handoff`
from both levels' final databases: GDS, LEF, Liberty and SPEF at slow,
typical and fast, netlists, SDC of both modes, the south pin order and the
RTL with its model. It checks that the block's LEF, Liberty, netlist and pin
order agree (`flow/scripts/check_pins.py`) and writes `MANIFEST.txt` with
the run and commit behind each view. `doc/integration.rst` describes the
views and what the chip must provide.

Tools the project needs, all on the machine image: the `signoff` command
(the project's sign-off), OpenROAD and ORFS (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit
(`$PDK_ROOT`). `.ci/run` installs pytest from PyPI.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan and budgets, design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rsse_pkg.sv` holds FB_TAPS |
| `model/` | bit-exact reference model, vector generator, DR-3 run |
| `tb/` | the self-checking testbench |
| `tests/` | model unit tests, vectors (`tests/cases/`, generated), FB_TAPS test, X check, random-start test, reset and request benches, scan chain flush, unit benches and the tile bench |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | Tcl library, per-level setup, floorplan, grid, clock and scan scripts, Python analysis |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table and run records |

## RTL freeze

- The RTL is frozen at commit 8fe03f2. Later RTL changes need a reason from a
  report, a review or a failing test.
- Tile outline, frozen: 840.00 um x 840.00 um (705,600 um2), square, 58.0%
  starting utilization (394,259 um2 of cells with scan flip-flops, from
  `flow/scripts/tile_outline.py` on the synthesis of `tile_place_4`).
- South pin order, frozen: `flow/pins/rsse_top.south` (54 pins, sample inputs
  then decision and sample outputs).
- Block outline, frozen: 2,857.68 um x 1,905.12 um (5.44 mm2, 3:2), from
  `flow/rsse_top/outline.py` on the synthesis of `top_route_4`: the tile
  cluster's height with 30 um margins sets the height, and the SRAM column
  with its 80 um routing street and 46% of its free area for cells sets the
  rest.

## Closed and open

Closed:
- Specification, interface and review table (`doc/`).
- Model and vectors; the bench passes bit-exact in every run, from zero and from random starts.
- Full RTL at full size, FB_TAPS = 3 chosen from the counts; RTL freeze.
- Coverage and mutant bars at both levels; no mutant survives.
- Tile, synthesis to GDS with the committed flow (`tile_eco_10`): routed with
  0 router violations, timing ECO, antenna repair, GDS, LEF and Liberty for
  slow, typical and fast (one session each). Whole sign-off run SIGNOFF OPEN:
  DRC, LVS, routing, antenna, grid, IR (0.35%), power (59.0 mW),
  equivalence, gate-level simulation, crossings, clocks and constraints pass.
- Top, synthesis to GDS with the committed flow (`top_route_7`, then its
  timing ECO `top_eco_7`), with a whole sign-off run on record
  (`runs/signoff.csv`, `runs/excerpts/rsse_top_signoff.txt`). Global route
  ends with 0 overflows. Placement, structure, macros, grid, IR, power,
  equivalence, gate-level simulation, crossings, parasitics, corners,
  constraints, SDC and exceptions pass.
- Scan chain flush on the final netlists of both levels (`tests/scan`): tile
  1,344 registers; top 8 chains, 10,445 registers, 8 SRAM macros.
- Flat recursion timing script (`make flat-timing`) and end-to-end IR sum
  (`make ir-sum`), each seen to fail on bad inputs. On `tile_eco_10` and
  `top_eco_7` the IR sum passes (0.524% worst) and the flat timing passes at
  fast.

Open (each in `signoff/pending`):
- Tile setup at slow: -1.563 ns (228 of 2,688 endpoints, stage 1 of the
  recursion), and five pins over the capacitance and slew limits. The routed
  tile misses its post-tree estimate by 1.5 ns. The ECO's repair upsizes
  438 cells in the densest rows, and legalising them moves cells up to
  175 um, so their nets grow up to fourfold. Locking the unchanged cells was
  worse (-9.124 ns, `tile_eco_9`).
- Top timing ECO. It starts its incremental global route in a fresh
  session, where the router sees no other net's wires, so the 2,489 nets it
  rerouted took detours: signal wire 3,636,582 -> 3,878,704 um, the core
  reset net 906 -> 2,848 um. Sign-off then reads setup -11.21 ns and
  recovery -10.72 ns (3,857 of 5,069 endpoints, the core reset through the
  buf_1 fanout buffers that the ECO added), against -7.07 ns setup on the
  same extraction before the ECO. The global router leaves out, and counts
  no usage of, every net that has wires (a full global route in the ECO's
  session routed 0 nets). The ECO now destroys every signal wire after the
  repair and routes all nets globally from scratch, and the core reset is a
  dont_touch tree built after placement (`doc/floorplan.rst`, Top cells at
  the cluster edge); neither has been through an ECO run yet.
- Top routing: 105 violations after the routing stage, 217 after the ECO,
  mostly Metal5 shorts. The cluster centre holds 352 track crossings for
  the 384 of the 192 diagonal shuffle nets, so at least 16 must leave it
  (`doc/floorplan.rst`, Cluster centre). Those nets run over the tiles on
  Metal5 rows beside the horizontal channel, where the south tiles'
  broadcast inputs also run, and the router draws their row changes as
  upright Metal5 jogs that cross them. The channel limit (20 um) and the
  rule that top signals cross tiles on Metal5 only leave no pin plan that
  meets the budget.
- The east tiles' result outputs: `u_tile3/sv_rec[14]` drives
  `records[86]` 9,042 um to both survivors' record registers, north and
  south, at 13.4 ns slew (DR-14; 712 pins over the slew limit at slow).
  Loading the tile's result outputs with 0.5 pF gives them `sg13g2_buf_8`
  and `sg13g2_buf_4` for 27 ps of setup after the tile's tree, and its route
  reads -0.738 ns before any ECO (`tile_load_p`, a probe of the constraints
  alone; its ECO stopped on RSZ-0074). With the new tile pin plan the flow
  puts one repeater for each result at the cluster's west edge, so the tile
  drives the span over the west tile alone (`top_grt_8`, global route only).
- Tile setup at slow: -1.563 ns (228 of 2,688 endpoints, stage 1 of the
  recursion), and five pins over the capacitance and slew limits. The routed
  tile misses its post-tree estimate by 1.5 ns. The ECO's repair upsizes
  438 cells in the densest rows, and legalising them moves cells up to
  175 um, so their nets grow up to fourfold. Locking the unchanged cells was
  worse (-9.124 ns, `tile_eco_9`). A placement density cap of 0.85
  (`tile_place_p`) lowered the densest corner from 1.04 to 0.73 of the bin
  area, but its detailed route reached only 71 violations in the 2-hour
  limit.
- The centre clock buffer stood in R0 on an MX row (`top_route_7`'s final
  report stopped on its supply, PSM-0069). `flow/rsse_top/cts_post.tcl` now
  places it in its row's orientation and fails on any cell out of its row's
  orientation (`top_grt_8`); no routed run has it yet.
- Flat recursion timing at slow: -3.442 ns on the diagonal shuffle, and
  every stage-1 path at the tile's -1.563 ns.
- Reset tests (`tests/resets`): 2 of 17 runs fail. A two-state simulation
  that starts with `rst_n` low keeps power-up values in the core's clock-gated
  banks, whose gates are disabled in reset (silicon clears them on the level).
- `flow/rsse_top/eco.tcl` repeats 40 lines of `flow/rsse_tile/eco.tcl` (the
  nets to route again), as `duplicates` reports.
- Sizes above the estimates (tile 34,304 logic cells, 1.9 times; top 21,915, 1.5 times).
