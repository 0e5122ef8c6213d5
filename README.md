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
check passes. The top's last whole sign-off run is that of its first routing
pass (`top_route_5`, 1,988 global-route overflows carried to GDS). Its third
pass (`top_route_6`, flow of 055e4a3) lowers the placement density and
reaches global route with 3 overflows; its detailed route was stopped at
168 violations in iteration 20 of 30, so it has no GDS or sign-off run yet. The RTL is that of 8fe03f2.
Figures come from the runs named below (`runs/runs.csv`,
`runs/2026-12-24_first_full_pass.rst`, `runs/2026-12-24_second_pass.rst`,
`runs/2026-12-24_third_pass.rst`); the tile's from `tile_eco_10` (flow of
7079e14), the top's sign-off figures from `top_route_5` (flow of 923d27d)
and its routing figures from `top_route_6`.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| throughput | 1 symbol per cycle | 100% | bench `workload`, `signoff --only bench` |
| latency, constant | at most 340 cycles | 224 cycles, every symbol | bench, all 11 runs |
| bit-exact to the model | every output bit, every cycle | 11 of 11 runs pass; 20 of 20 from random starts | `signoff --only bench`, `tests/random_start` |
| coverage | 90% lines and branches | top 100% lines, 99.7% branches; tile 100%, 100% | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30, 20 of 20; tile 30 of 30 (28 of 30 by the top's bench alone) | `signoff --only mutants` |
| clock, tile routed | 7.27 ns at slow, 1.08 V, 125 C | setup -1.563 ns (228 of 2,688 endpoints), recovery met; hold +0.035 ns | `tile_eco_10` |
| clock, top | 7.27 ns | -0.059 ns after the tree (placement parasitics); -2.562 ns at global route, hold -0.273 ns at slow after hold repair (global-route parasitics) | `top_route_6` |
| tile outline | square, 58% starting utilization | 840.00 um x 840.00 um (705,600 um2), 58.0% (394,259 um2 of cells with scan flip-flops) | `tile_place_4` |
| block outline | 3:2 | 2,857.68 um x 1,905.12 um (5.44 mm2) | `top_route_4` |
| channels between tiles | at most 20 um | 19.68 um across, 19.74 um along | top floorplan |
| size, tile | 18,000 cells (estimate) | 34,304 logic cells (1.9 times) | synthesis of `tile_place_4` |
| size, top | 15,000 cells (estimate) | 21,915 logic cells (1.5 times) | synthesis of `top_route_4` |
| static IR drop | 3% per rail, end to end | 0.524% (VDD, u_tile2: top 2.04 mV + tile 4.25 mV), 0.369% (VSS) | `make ir-sum` on `tile_eco_10` and `top_route_5` |
| routing, DRC, LVS, antennas | clean | tile: 0 router violations, 0 antenna nets, DRC and LVS pass; top first pass: 3,186 router violations, 323 DRC markers, 15 LVS shorts, 155 antenna nets; top third pass: 3 global-route overflows, 0 antenna violations at global route, detailed route not finished | `tile_eco_10`, `top_route_5`, `top_route_6` |
| flat recursion timing | positive slack | slow setup -2.960 ns (diagonal shuffle NE to SW, 0.590 ns of top wire); fast setup +3.416 ns, hold +0.321 ns | `make flat-timing` on `tile_eco_10` and `top_route_5` (`runs/excerpts/flat_recursion_*.txt`) |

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

`tile-eco` repairs the routed tile on parasitics extracted as sign-off
extracts them, routes again the nets of the cells it changed, then repairs
antennas and fills in a session of its own (flow variant `eco`, whose
`6_final` files are the tile's). `top-eco` does the same for the top from
its filled database, and first flips any cell whose orientation differs
from its row's (`flow/rsse_top/eco.tcl`); sign-off reads its `eco`
variant. `make signoff` builds every level from a
clean checkout, runs `signoff run --record` at each level, then the chain
flush (`tests/scan`), the flat recursion timing (`flow/flat`) and the
end-to-end IR sum (`flow/scripts/ir_sum.py`). The top's route stage lets up to 10
global-route overflows and 300 routing violations pass on to GDS and
sign-off (`TOP_MAX_OVERFLOW`, `TOP_MAX_VIOLATIONS` in
`flow/rsse_top/route.mk`): the cluster centre holds fewer track crossings
than the diagonal shuffle needs (`doc/floorplan.rst`). `top-grt` stops after global route, where floorplan and
placement changes are judged.

Tools the project needs, all on the machine image: the `signoff` command
(the project's sign-off), OpenROAD and ORFS (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit
(`$PDK_ROOT`). `.ci/run` installs pytest from PyPI.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan and budgets, design review table |
| `rtl/` | SystemVerilog, one module per file; `rsse_pkg.sv` holds FB_TAPS |
| `model/` | bit-exact reference model, vector generator, DR-3 run |
| `tb/` | the self-checking testbench |
| `tests/` | model unit tests, vectors (`tests/cases/`, generated), FB_TAPS test, X check, random-start test, scan chain flush, unit benches and the tile bench |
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
- Top, synthesis to GDS in a first routing pass (`top_route_5`), with a whole
  sign-off run on record (`runs/signoff.csv`, `runs/excerpts/rsse_top_signoff.txt`).
  Placement, structure, macros, grid, IR, power, equivalence, gate-level
  simulation, crossings, parasitics, corners and constraints pass.
- Scan chain flush on the final netlists of both levels (`tests/scan`): tile
  1,344 registers; top 8 chains, 10,445 registers, 8 SRAM macros.
- Flat recursion timing script (`make flat-timing`) and end-to-end IR sum
  (`make ir-sum`), each seen to fail on bad inputs. On the routed data the
  IR sum passes (0.524% worst) and the flat timing passes at fast.

Open (each in `signoff/pending`):
- Tile setup at slow: -1.563 ns (228 of 2,688 endpoints, stage 1 of the
  recursion), and five pins over the capacitance and slew limits. The routed
  tile misses its post-tree estimate by 1.5 ns. The ECO's repair upsizes
  438 cells in the densest rows, and legalising them moves cells up to
  175 um, so their nets grow up to fourfold. Locking the unchanged cells was
  worse (-9.124 ns, `tile_eco_9`).
- Top routing. The first pass (`top_route_5`) left 1,988 global-route
  overflows and 3,186 routing violations round the channel between SRAM
  pairs 0 and 1, and DRC, LVS, routing, antenna, slack, clocks and
  electrical fail in its sign-off run. That channel held its logic at about
  80%: the placement density of 0.75 was the cause, not the channel
  heights (`top_grt_a`, `top_grt_b`, `top_grt_c`). The third pass
  (`top_route_6`) places at 0.60 and leaves 3 overflows.
- Top cluster centre: each channel arm holds 82 vertical tracks for 96
  diagonal shuffle nets. The rest detour over the tiles on Metal5 to the
  margins, and 3 nets jog between Metal5 rows on Metal4, which the tiles
  close. A detailed-route probe with 7 such overflows held 111 Metal5 shorts
  on those nets (`top_grt_e`). Moving `sto_d` off the tile's east edge, or
  opening Metal4 at the tile's south-east corner, needs a new tile layout.
- Top third pass: its detailed route went from 16,974 to 168 violations in
  19 iterations, most of the last ones Metal5 shorts on diagonal shuffle
  nets, and was stopped at the session's landing. GDS and the whole
  sign-off run are still to run (`make signoff-top`).
- Tile placement: global placement raises its target density from 0.68 to
  0.935, and the ECO's legalisation then moves cells in the full south-west
  corner by up to 175 um. A cap of 0.85 (`tile_place_p`) lowered that
  corner's density from 1.04 to 0.73 of the bin area; its routed timing is
  not known.
- The east tiles' result outputs drive about 0.7 pF across the cluster from
  drivers sized for the tile SDC's 20 fF load (DR-14).
- Flat recursion timing at slow: -2.960 ns on the diagonal shuffle, and
  every stage-1 path at the tile's -1.563 ns.
- Sizes above the estimates (tile 34,304 logic cells, 1.9 times; top 21,915, 1.5 times).
