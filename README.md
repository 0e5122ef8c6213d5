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

![rsse_top after placement](doc/pictures/rsse_top_placed.png)

The design is **not signed off**. Both levels are placed at 7.27 ns within 5%
of the period. The tile does not route yet, and no GDS or whole sign-off run
exists. Figures are from commit 06c78d0 unless a run names another.

## Targets and results

Figures come from the runs named in `runs/runs.csv`. The RTL is at the commit
that this README lands with unless a run names another.

| target | limit | result | run |
|---|---|---|---|
| throughput | 1 symbol per cycle | 100% | bench `workload`, `signoff --only bench` |
| latency, constant | at most 340 cycles | 224 cycles, every symbol | bench, all 10 runs |
| bit-exact to the model | every output bit, every cycle | 10 of 10 runs pass | `signoff --only bench` |
| coverage | 90% lines and branches | 100% lines, 99.7% branches | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff --only mutants` |
| clock, placed | 7.27 ns at slow, 1.08 V, 125 C; placed WNS at least -0.36 ns | tile -0.087 ns, top -0.066 ns (setup); hold repaired after the tree | `tile_place_3`, `top_place_2` |
| clock, after the tree | 7.27 ns | tile -0.795 ns before post-tree repair (RTL of 3742f38) | `tile_cts_1` |
| tile outline | square, 58% starting utilization | 850.08 um x 850.08 um at 58% | `tile_place_3` |
| block outline | 3:2 | 2,755.62 um x 1,837.08 um (5.06 mm2) | `top_place_2` |
| channels between tiles | at most 20 um | 20 um | top floorplan |
| size, tile | 18,000 cells (estimate) | 36,010 logic cells | synthesis of `tile_place_3` |
| size, top | 15,000 cells (estimate) | 21,841 logic cells | synthesis of `top_place_2` |
| static IR drop | 3% per rail, end to end | not measured | |
| routing, DRC, LVS, antennas | clean | tile detailed route stopped at 15,935 violations (iteration 1); top not routed | `tile_route_1` |
| flat recursion timing | positive slack | not run | |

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
model, the four-state X check, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the tile through global placement with `signoff run --early`
and the floorplan and scan check, and the top's synthesis with
`signoff run --early` on its netlist.

Stages, each saving its database under `build/`:

    make tile-synth tile-floorplan tile-place tile-cts
    make top-views top-synth top-floorplan top-place
    make signoff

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
| `tests/` | model unit tests, vectors (`tests/cases/`, generated), FB_TAPS test, X check, unit benches |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | Tcl library, per-level setup, floorplan, grid, clock and scan scripts, Python analysis |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table and run records |

## Closed and open

Closed:
- Specification, interface and review table (`doc/`).
- Model and vectors; the bench passes bit-exact in every run.
- Full RTL at full size, FB_TAPS = 3 chosen from the counts.
- Coverage and mutant bars.
- Both levels placed on designed floorplans at 7.27 ns: tile -0.087 ns, top -0.066 ns at slow (`runs/excerpts/`).
- `signoff run --early` on both placed databases: SIGNOFF PARTIAL with sdc, constrained and exceptions clean.
- Floorplan and scan targets: 0 missed at both levels (`make tile-check`, `make top-check`).

Open (each in `signoff/pending` where sign-off judges it):
- Tile routing: 75% utilization after placement (fanout buffering) does not route on Metal2 to Metal4; detailed route stopped at 15,935 violations.
- Tile clock tree: -0.795 ns at slow before post-tree repair; the top's clock tree is not built, so hold (-0.659 ns before the tree) is not repaired.
- GDS, views from a routed tile, whole sign-off runs, flat recursion timing, IR sum (DR-17), shift-mode gate-level run (DR-10).
- Mutant survivors without a better test yet: top 29 (a carry-save bit of the corrected sample), tile 7 (saturation constant bit 1 in `rsse_acs`, likely equivalent as for 511 and 509 the slicer gives the same point and metric), tile 15 (start metric constant, uniform over the states, seen only on the tile's internal `pm_out`).
- The metric-spread assertion in `rsse_best_state` has no reset qualifier and fires in RTL simulation from a random start (not in the bench, which starts from zeros).
- Sizes above the estimates (tile 36,010 logic cells, 2.0 times and just over the limits file's `cells = 36000`, within the size check's 1.5 times that; top 1.5 times); the tile has no clock gate, since no tile bank holds.
- Outlines and the south pin order are not frozen (RTL freeze not declared).
- The four-state X check (Icarus) takes about 20 minutes since the tile's select rework; CI takes about 40 minutes in all.
- The tile's tile_id selects were rewritten on flat vectors for Icarus after 06c78d0 (bench and unit bench pass); the placed figures are from 06c78d0.
