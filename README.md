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

![rsse_top after its closing ECO: SRAM column, top logic and the 2 x 2 tile cluster](doc/pictures/rsse_top_det_43.png)

`rsse_top` after its closing ECO in rounds on the placement that the flow
now repeats (`top_det_43`): the SRAM column on the west, the top's logic,
and the four tiles with their channels. Drawn by
`flow/scripts/placement_picture.py`.

The design is **not signed off**. Figures name the runs that made them
(`runs/runs.csv`, `runs/2026-12-27_new_machine.rst`, `runs/2026-12-26_top_repeat.rst`,
`runs/2026-12-26_release_2.rst`, `runs/2026-12-26_top_closing_rounds.rst`,
`runs/2026-12-26_top_final_eco.rst` and the earlier records in `runs/`).
The layout flow on main is that of d39ad6d; `make handoff` has written
`figures.txt` since 1a2e2e6, which release 1.0 predates. Release 1.0 (`VERSION`) comes from
the release run `release_3` of d39ad6d (`runs/2026-12-26_release_3.rst`),
which rebuilt both levels byte for byte as `tile_eco_13` and `top_det_43`;
each figure names its run, and `runs/runs.csv` gives each run's commit.

- `rsse_tile` (`tile_eco_13`, seventh pass, rebuilt byte for byte from a
  clean clone by `release_1` and `release_2`): SIGNOFF OPEN. Setup at slow
  is -0.854 ns (251 endpoints, stage 1 of the recursion) and `sto_v[12]`
  misses its output budget by 0.047 ns; these are the one class open. DRC,
  LVS, routing, antennas, electrical, IR, gate simulation, equivalence and
  power pass. This target stays missed after three different attempts
  (flow and floorplan, stage-1 RTL, ECO on the routed tile; `signoff/pending`).
  Layout: `doc/pictures/rsse_tile_eco_13.png`.
- `rsse_top` (`release_3`, d39ad6d, recorded in `runs/signoff.csv`):
  SIGNOFF OPEN, 29 checks passed, only `levels` open, on the tile. Every
  class of the top's own passes: setup +0.0265 ns at slow, hold +0.0116 ns
  at fast, clocks, port skew, electrical, DRC, LVS, routing, antennas, IR,
  gate simulation and equivalence. The top now repeats from a clean clone:
  its run-to-run changes came from an order of database handles, which
  sorted by address (`runs/2026-12-26_top_repeat.rst`); the release run's
  final database is `top_det_43`'s byte for byte. Excerpts:
  `runs/excerpts/rsse_top_release_3_signoff.txt`.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| throughput | 1 symbol per cycle | 100% | bench `workload`, `signoff --only bench` |
| latency, constant | at most 340 cycles | 224 cycles, every symbol | bench, all 11 runs |
| bit-exact to the model | every output bit, every cycle | 11 of 11 runs; 20 of 20 from random starts | `signoff --only bench`, `tests/random_start` (CI of this pass) |
| coverage | 90% lines and branches | top 100% lines, 99.7% branches; tile 100%, 100% | `signoff --only coverage` (CI of this pass) |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30, 20 of 20; tile 30 of 30 | `signoff --only mutants` (CI of this pass) |
| clock, tile | 7.27 ns at slow, 1.08 V, 125 C | seventh pass, at sign-off: setup -0.854 ns (251 endpoints), hold +0.023 ns, after the ECO sized the worst path; without it -1.314 ns (1.56 ns of it one `sg13g2_inv_1` on 340.6 fF after the route clean-up); routed before the clean-up, on sign-off's extraction: -0.41 ns; at global route with setup repaired there: -0.79 ns (stage 1, 40 gates); fourth pass at sign-off: -1.563 ns | `tile_eco_13`, `tile_eco_12`, `tile_route_8`, `tile_eco_10` |
| clock, top | 7.27 ns | at sign-off: setup +0.0265 ns at slow, hold +0.0116 ns at fast, clocks and port skew met, no slew or capacitance pin; earlier placements, which the flow no longer gives: +0.0336 ns (`release_1`'s), -0.331 ns (`release_2`'s, with the closing ECO of cbf16ec) | `release_3` (= `top_det_43`), `top_final_36`, `release_2` |
| tile outline | square, 58% starting utilization | 840.00 um x 840.00 um, 58.0% at the freeze; 55.9% with the feedthrough RTL | `tile_place_4`, CI floorplan check |
| block outline | 3:2 | 2,857.68 um x 1,905.12 um (5.44 mm2) | `top_grt_10` |
| channels between tiles | at most 20 um | 19.68 um across, 19.74 um along | top floorplan |
| size, tile | 18,000 cells (estimate) | 34,278 logic cells (1.9 times) | synthesis of `tile_cts_6` |
| size, top | 15,000 cells (estimate) | 25,367 logic cells (1.7 times) | synthesis of `top_grt_10` |
| static IR drop | 3% per rail, end to end | worst 5.00 mV, 0.417% (VSS), 0.384% (VDD); both levels' IR checks pass | `flow/scripts/ir_sum.py` in `release_3` |
| power | reported | block 344.33 mW, with each tile at 59.77 mW, on the bench's `workload` activity | sign-off `power` of `top_det_43` and `tile_eco_13` |
| routing, DRC, LVS, antennas | clean | tile clean (`tile_eco_13`); top clean (`top_det_43`) | `tile_eco_13`, `top_det_43` |
| flat recursion timing | positive slack | slow FAIL on the tiles' own stage 1 (-0.854 ns); the shuffle between tiles +0.413 ns setup (diagonal +0.651 ns) and +1.193 ns hold; fast PASS | `make flat-timing` on `tile_eco_13` and `top_det_43` |

## Build and test

The test command, which CI runs:

    make ci

It runs the model's unit tests, the RTL at FB_TAPS 3, 4 and 6 against the
model, the four-state X check (300 cycles after each reset), the bench from
20 random starts, `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the tile through global placement with `signoff run --early`
and the floorplan and scan check (which asserts every port's edge and is
seen to fail on a moved pin), and the top's synthesis with
`signoff run --early` on its netlist. `.ci/run` on a clean clone of f225c0b
(release 1.0) passed in 20.5 minutes with an empty HOME; on a new machine
(`runs/2026-12-27_new_machine.rst`), 67e5135 passed in 27.2 minutes beside
a tile rebuild and cff8816 in 16.9 minutes alone.

Stages, each saving its database under `build/` and rerun only when the
content of its inputs changes:

    make tile-synth tile-floorplan tile-place tile-cts tile-early-views tile-grt tile-route tile-final
    make tile-eco tile-abstract
    make top-views top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-eco-fix top-eco-final
    make signoff
    make handoff RUN=name

`tile-early-views` writes the tile's abstract and timing views after its
tree, with placement parasitics, so that the top can be placed and routed
globally while the tile routes (estimates). The tile's setup is repaired at
global route, and every net is then routed again from scratch. After
detailed routing, the route clean-up pads the cells near the router's last
violations and routes their nets again, with every net over their new
places. `tile-eco` reads parasitics extracted as sign-off extracts them and
sizes the worst setup path (`ECO_SETUP_REPAIR=1` repairs every setup and hold endpoint), then it
repairs antennas and fills (flow variant `eco`, whose `6_final` files are
the tile's). `top-eco` takes out rebuffer cells that the repair after the tree
strung in series, sizes cells and swaps pins for setup on the parasitics
extracted from the routed top, inserts hold buffers, then
destroys every signal wire, routes all nets globally from scratch, repairs
slew and capacitance on that route with 50% margins
(`flow/rsse_top/routed_repair.tcl`, which the routing stage runs with 20%
on its last route), repairs antennas and routes in detail, with a
before-and-after table of wire length and slack.
`top-eco-fix` routes the nets of the ECO's last routing violations again on
their own guides. `top-eco-final` fixes what sign-off still finds, each miss
at its cell or net, on parasitics extracted from that database, and routes
again only the nets of the cells that it changes
(`flow/rsse_top/eco_final.tcl`): it sizes for setup, puts a buffer beside
each weak driver on a failing path, clocks a clock gate's bank later or
earlier where one side of the bank has room, moves a register that stands
across the SRAM column from its logic onto its route, moves a late port
register to a nearby leaf of its own clock tree, buffers SRAM pins and far
clock sinks, sizes drivers over their limits, and puts delay cells on
inputs short of hold at any corner. It times each corner in a session of
its own, as sign-off does (`eco_final_corner.tcl`), counts the misses, and
runs again while any remain, up to three rounds
(`runs/2026-12-26_top_closing_rounds.rst`). `make signoff` builds every
level from a clean checkout and runs `signoff run --record` at each level,
the tile first, each followed by its chain flush (`tests/scan`). The top's
flat recursion timing (`flow/flat`) and end-to-end IR sum
(`flow/scripts/ir_sum.py`), the reset and request tests (`tests/resets`)
and `make handoff` follow. Every step runs even where one before it fails,
and the target fails at the end, naming each failed step.

`make handoff` writes the views for chip integration into `build/handoff`
from both levels' final databases: GDS, LEF, Liberty and SPEF at slow,
typical and fast, netlists, SDC of both modes, the south pin order and the
RTL with its model. It checks that the block's LEF, Liberty, netlist and pin
order agree (`flow/scripts/check_pins.py`, seen to fail on two swapped pins)
and writes `MANIFEST.txt` with the run and commit behind each view, and
`figures.txt` with the figures that the chip needs from the views: each
pin's layer, size and position, the supply pins' shapes, the clock tree
paths, each clock's mean arrival at the registers and the worst slack of
each port group at each corner (`flow/handoff/figures.tcl`,
`flow/scripts/handoff_figures.py`; it fails where a view lacks a figure).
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
  from random starts; five LMS taps at L = 3.
- Tile feedthrough, tile pins on the channel edges, port loads and drivers
  from the top's wires, with budgets derived in `doc/floorplan.rst`.
- Coverage and mutant bars at both levels.
- Tile routing: setup is repaired at global route on a placement whose
  density is capped, every net is routed again from scratch after the
  repairs, and the detailed route ends at 5 violations (`tile_route_8`),
  which the route clean-up clears (`tile_route_clean_8b`). The tile's
  sign-off DRC, LVS, routing, antenna and electrical checks pass
  (`tile_eco_13`).
- Tile chain flush on `tile_eco_13`'s netlist: 1,344 registers, pass.
- Reset and request benches (`tests/resets`): 15 of 17 runs pass; each of
  six broken inputs fails them. Their clock generators stand once
  (`tests/resets/bench_clocks.sv`).
- Top on the tile's final abstract, with nets named apart from cells: the
  edge faults and shorts of the early abstract are gone, every net has
  parasitics, and sign-off's rtl, structure, equivalence, crossings, gate
  simulation, power, IR, macros, antenna and grid checks pass. The
  broadcast branches are buffered at the registers.
- Top routing, LVS and DRC (`release_3`, `top_det_43`): clean. The two west-pin Metal3
  markers are gone with the west pins one wire wide.
- Top timing, clocks and electrical limits at sign-off (`top_det_43`):
  setup, hold, recovery and removal met in both modes and at every corner,
  clock pins under 150 ps at typical, port skew met, no pin over a slew or
  capacitance limit. Setup stands at +0.0265 ns on `u_lms.p6_step_q[29]`
  from `u_lms.p5_scaled_q[1]`.
- Top closing ECO in rounds (`runs/2026-12-26_top_closing_rounds.rst`): on
  `release_1`'s placement, whose old closing ECO left setup -0.416 ns, hold
  -0.030 ns and port skew 0.525 ns, every sign-off class passes but
  `levels` (open on the tile) and `record` (`top_final_36`; a recorded run
  sets the count of endpoints under exceptions that `record` compares).
  Excerpts: `runs/excerpts/rsse_top_final_36_signoff.txt`; the release
  run's: `runs/excerpts/rsse_top_release_2_signoff.txt`.
- The top's global placement repeats (a7cdbfe): the broadcast branch
  buffers went in the order of their registers' database handles, which
  sorted by address; ordered by name, the placement stage gives one
  database in checkouts of different path lengths and environments
  (`runs/2026-12-26_top_repeat.rst`).
- The closing ECO closes that placement (`top_det_43`, d39ad6d): Metal5 is
  closed along the SRAMs' edge rows during its global routes (the shorts
  of `top_final_38`), a driver with no larger size gets a buffer for slew,
  antenna rounds repeat and a macro input that breaks the antenna rule gets
  a buffer beside it, and early port registers get clock buffers. Misses
  64, 7, 3, then 0 over three rounds.
- Top recovery, removal and port skew (`top_eco_25`): met. The tree is
  built without the tree builder's moves to the macro edges, which had
  hung `u_survivor_y` registers on leaves 1,400 um away.
- Top routing room: Metal2 at 0.45 for the placer, the router and the
  ECO (`flow/rsse_top/route_layers.tcl`); the global route takes 30 s
  instead of 15 minutes and the detours over the tiles are gone.
- Shift mode: `rst_n` is bounded by one shift period with no hold check,
  as the tester changes it only with the clocks stopped
  (`doc/integration.rst`); the path to `ring_out` no longer fails. The
  scan bench's phase with `rst_n` at random checks memory enables only.
- Top chain flush (`make scan-top` in `release_3`): pass, 8 chains.
  End-to-end IR in `release_3`: 0.417% worst, pass.
- `make handoff` with its pin check and swap test, in `release_3` on its
  final databases (`runs/2026-12-26_release_3.rst`).
- Scan chain flush, flat recursion timing script and IR sum script, each
  seen to fail on bad inputs (fourth pass).
- Tile shift-mode budgets (e694152): the diagonal chain's 40 ns is split
  in three (sender 15 ns to `sto_d`, feedthrough `fti_d` to `fto_d` 10 ns,
  receiver 15 ns from `sti_d`), where each port had 20 ns and the
  feedthrough none. On `tile_eco_13`'s databases, `signoff --only slack`
  gives the feedthrough +9.454 ns of setup at slow and +0.023 ns of hold at
  fast in `shift` (`tile_shift_check`); the flow's constraints are
  unchanged.

Open (each in `signoff/pending` where sign-off judges it):
- Tile setup at slow: -0.854 ns at sign-off, 251 of 2,688 endpoints, worst
  `state_register[182]` to `stage2_scaled_i[208]` (`tile_eco_13`). Stage 1
  of the recursion is the limit: at global route, after the repair there,
  its worst path runs through 40 gates at -0.79 ns (`tile_route_8`). The
  ECO sizes the worst path alone; its full repair (`ECO_SETUP_REPAIR=1`) changes
  thousands of cells under routed wires (`tile_eco_11`). On the extracted
  wires, sizing and pin swaps stop at -0.90 ns, because one-size gates
  (`nand4_1`, `xnor2_1`) drive long wires to buffers that placement left
  beside their loads; an ECO that moves those buffers to their drivers was
  estimated at -0.165 to -0.34 ns before routing, but none of its runs has
  been routed to the end (`tile_eco_14` to `tile_eco_16`, branch `tile14`,
  `runs/2026-12-26_tile_eco_sizing.rst`). Output budget: `sto_v[12]`
  -0.047 ns in `func`. The flat recursion timing fails on the stage-1
  paths.
- Reset tests (`tests/resets`): 2 of 17 runs fail. A two-state simulation
  that starts with `rst_n` low keeps power-up values in the core's
  clock-gated banks, whose gates are disabled in reset.
- The closing ECO's incremental global routes count no usage of the nets
  they keep; the SRAM closures keep them off the SRAMs, and elsewhere the
  detailed router absorbs what the plan misses.
- Sizes above the estimates (tile 34,278 logic cells, 1.9 times; top
  25,367, 1.7 times).
- The pending rows are keyed by item (`rsse_tile:slack:setup/func/slow_1p08V_125C`,
  `rsse_tile:slack:output_setup/func/slow_1p08V_125C`, `rsse_top:levels:rsse_tile`),
  so any other slack or levels miss fails. No sign-off run has read them
  yet: the tile's final database could not be rebuilt on this session's
  machine (`runs/2026-12-27_new_machine.rst`).
- `make handoff`'s `figures.txt` has run only on a probe top placed on the
  tile's early views, never on final databases, so the integration notes
  quote none of its figures.

## Release

Release 1.0 (`VERSION`) is cut from the release run `release_3`
(`runs/2026-12-26_release_3.rst`), and its figures come from d39ad6d. The
block is **not signed off**: the tile misses setup at slow by 0.854 ns on
stage 1 of the recursion, a target missed after three different attempts
(`signoff/pending`), so its sign-off is OPEN and the top's `levels` class
is open with it. Issue 12's rule cuts the release from the best routed
databases in that case, and `release_3`'s are those.

`release_3` ran `make signoff` from a clean clone in one make call,
6 hours 17 minutes; the clone was brought from a7cdbfe to d39ad6d while the
tile's stages ran (closing-ECO scripts only), before any top stage. On a new machine (`rebuild_tile_1`,
`runs/2026-12-27_new_machine.rst`) the tile's detailed route repeated the
release's violation counts up to its 28th iteration but ran past the
Makefile's 3-hour guard, which stopped it; the guard is now 5 hours. At
that machine's pace, `make signoff` would take about 10 hours (an
estimate), more than a working session.

- `rsse_tile`: byte for byte `tile_eco_13`; SIGNOFF OPEN, 27 passed, setup
  -0.854 ns open; every shift item passes; chain flush passes.
- `rsse_top`: byte for byte `top_det_43`; SIGNOFF OPEN, 29 passed, only
  `levels` open; setup +0.0265 ns, hold +0.0116 ns, power 344.33 mW; chain
  flush passes (8 chains).
- IR sum passes (0.417% worst end to end). The flat recursion timing fails
  at slow on the tile's stage 1 and passes at fast. Reset tests: 15 of 17
  (two listed misses). `make handoff`: pin check and swap test pass; its
  manifest names the checkout `d39ad6d-dirty`, since the recorded sign-off
  runs wrote `runs/signoff.csv`, committed after the run.
- `signoff run --release` was not run: neither level passes.

Stays pending, and why: the tile's setup (three attempts, best -0.854 ns,
limited by one-size cells in stage 1 and no skew room across the two-cycle
loop), the top's `levels` (follows the tile), the flat recursion timing
(the same paths), and the two reset-test misses (a two-state simulation
starting in reset keeps the core's gated banks' power-up values).

Earlier release runs: `release_1` and `release_2`
(`runs/2026-12-26_release_1.rst`, `runs/2026-12-26_release_2.rst`) had the
same tile and tops of their own placements, which failed setup with the
closing ECO of their time.
