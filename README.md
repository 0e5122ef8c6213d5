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

![rsse_top after its timing ECO: SRAM column, top logic and the 2 x 2 tile cluster](doc/pictures/rsse_top_eco_17.png)

`rsse_top` after its timing ECO (`top_eco_17`): the SRAM column on the
west, the top's logic, and the four tiles with their channels. Drawn by
`flow/scripts/placement_picture.py`.

The design is **not signed off**. Figures name the runs that made them
(`runs/runs.csv`, `runs/2026-12-25_seventh_pass.rst` and the earlier
records in `runs/`). The seventh pass's figures come from the flow of
ddec0a4 and the tile ECO of 368a434 (merged in 386efee): the tile's
databases (`tile_eco_13`) and the top's ECO (`top_eco_17`, flow of
6a71d36) were made with them. The top's sign-off read the tile's views and
GDS of `tile_eco_12`, before the tile ECO's sizing. The net-name fix of
1e5cd97 has not run. The seventh pass has whole sign-off
runs at both levels:

- `rsse_tile` (`tile_eco_13`): SIGNOFF OPEN. Setup at slow is -0.854 ns
  (251 endpoints, stage 1 of the recursion), and it is the one class open;
  DRC, LVS, routing, antennas, electrical, IR, gate simulation,
  equivalence and power pass. Layout:
  `doc/pictures/rsse_tile_eco_13.png`.
- `rsse_top` (`top_eco_17`, on the tile's early views): SIGNOFF FAIL. The
  netlist named a clock-split buffer and its net alike, which stopped every
  check that reads it; the top was routed on the tile's early abstract,
  whose edge obstructions differ from the final LEF's, which gives LVS
  faults and DRC markers at the tiles' edges; setup -3.497 ns, hold -0.594
  ns at fast, 252 slew pins. The net names are fixed in the flow; no run
  has the fix yet.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| throughput | 1 symbol per cycle | 100% | bench `workload`, `signoff --only bench` |
| latency, constant | at most 340 cycles | 224 cycles, every symbol | bench, all 11 runs |
| bit-exact to the model | every output bit, every cycle | 11 of 11 runs; 20 of 20 from random starts | `signoff --only bench`, `tests/random_start` (CI of this pass) |
| coverage | 90% lines and branches | top 100% lines, 99.7% branches; tile 100%, 100% | `signoff --only coverage` (CI of this pass) |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30, 20 of 20; tile 30 of 30 | `signoff --only mutants` (CI of this pass) |
| clock, tile | 7.27 ns at slow, 1.08 V, 125 C | seventh pass, at sign-off: setup -0.854 ns (251 endpoints), hold +0.023 ns, after the ECO sized the worst path; without it -1.314 ns (1.56 ns of it one `sg13g2_inv_1` on 340.6 fF after the route clean-up); routed before the clean-up, on sign-off's extraction: -0.41 ns; at global route with setup repaired there: -0.79 ns (stage 1, 40 gates); fourth pass at sign-off: -1.563 ns | `tile_eco_13`, `tile_eco_12`, `tile_route_8`, `tile_eco_10` |
| clock, top | 7.27 ns | seventh pass at sign-off, repaired on the tile's early views and timed on its final ones: setup -3.497 ns, hold -0.372 ns at slow and -0.594 ns at fast, shift `rst_n` to `ring_out` -7.47 ns; fourth pass at sign-off: setup -11.21 ns, recovery -10.72 ns | `top_eco_17`, `top_eco_7` |
| tile outline | square, 58% starting utilization | 840.00 um x 840.00 um, 58.0% at the freeze; 55.9% with the feedthrough RTL | `tile_place_4`, CI floorplan check |
| block outline | 3:2 | 2,857.68 um x 1,905.12 um (5.44 mm2) | `top_grt_10` |
| channels between tiles | at most 20 um | 19.68 um across, 19.74 um along | top floorplan |
| size, tile | 18,000 cells (estimate) | 34,278 logic cells (1.9 times) | synthesis of `tile_cts_6` |
| size, top | 15,000 cells (estimate) | 25,367 logic cells (1.7 times) | synthesis of `top_grt_10` |
| static IR drop | 3% per rail, end to end | seventh pass: tile IR check passes (`tile_eco_13`); the top's did not run (netlist refused), so no end-to-end sum; fourth pass: 0.524% (VDD), 0.368% (VSS) | `tile_eco_12`, `make ir-sum` on `tile_eco_10` and `top_eco_7` |
| power | reported | tile 59.77 mW on the bench's `workload` activity (seventh pass, `tile_eco_13`); block: the top's power check did not run (netlist refused); fourth pass: block 337.7 mW | sign-off `power` of `tile_eco_12`, `top_eco_7` |
| routing, DRC, LVS, antennas | clean | seventh pass at sign-off: tile DRC, LVS, routing and antennas clean (`tile_eco_13`; 1 antenna net in `tile_eco_12`); top routing and antennas clean, 90 DRC markers (Metal2 and Metal3 spacing) and 19 LVS faults and 42 shorts at the tiles' edges, since the top was routed on the tile's early abstract | `tile_eco_12`, `top_eco_17` |
| flat recursion timing | positive slack | seventh pass: no verdict (the top's netlist names a cell and a net alike, and the parasitic annotation stopped the script); fourth pass: slow setup -3.442 ns (diagonal SE to NW) | `make flat-timing` on `tile_eco_12` and `top_eco_17`; `tile_eco_10` and `top_eco_7` |

## Build and test

The test command, which CI runs:

    make ci

It runs the model's unit tests, the RTL at FB_TAPS 3, 4 and 6 against the
model, the four-state X check (300 cycles after each reset), the bench from
20 random starts, `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the tile through global placement with `signoff run --early`
and the floorplan and scan check (which asserts every port's edge and is
seen to fail on a moved pin), and the top's synthesis with
`signoff run --early` on its netlist. `.ci/run` on a clean clone of dfe9d02
passed in 16.9 minutes on this machine, beside the sign-off runs of
this pass (18.2 minutes at 77145ff). The commits after dfe9d02 change the
records, the README, the pending list and the tile's ECO script, which CI
does not run.

Stages, each saving its database under `build/` and rerun only when the
content of its inputs changes:

    make tile-synth tile-floorplan tile-place tile-cts tile-early-views tile-grt tile-route tile-final
    make tile-eco tile-abstract
    make top-views top-synth top-floorplan top-place top-cts top-grt top-route top-eco
    make signoff
    make handoff RUN=name

`tile-early-views` writes the tile's abstract and timing views after its
tree, with placement parasitics, so that the top can be placed and routed
globally while the tile routes (estimates). The tile's setup is repaired at
global route, and every net is then routed again from scratch. After
detailed routing, the route clean-up pads the cells near the router's last
violations and routes their nets again, with every net over their new
places. `tile-eco` reads parasitics extracted as sign-off extracts them; in
this pass it repairs nothing (`ECO_REPAIR=1` runs its repairs), then it
repairs antennas and fills (flow variant `eco`, whose `6_final` files are
the tile's). `top-eco` repairs the routed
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
- `make handoff` with its pin check, on the fourth pass's databases
  (`runs/2026-12-25_handoff.rst`).
- Scan chain flush, flat recursion timing script and IR sum script, each
  seen to fail on bad inputs (fourth pass).

Open (each in `signoff/pending` where sign-off judges it):
- Tile setup at slow: -0.854 ns at sign-off, 251 of 2,688 endpoints, worst
  `state_register[182]` to `stage2_scaled_i[208]` (`tile_eco_13`). Stage 1
  of the recursion is the limit: at global route, after the repair there,
  its worst path runs through 40 gates at -0.79 ns (`tile_route_8`). The
  ECO sizes the worst path alone; its full repair (`ECO_REPAIR=1`) changes
  thousands of cells under routed wires (`tile_eco_11`). Output budgets:
  `sto_v[12]` -0.047 ns in `func`; `fti_d` to `fto_d` -0.546 ns in
  `shift`.
- Top netlist: `clock_split_N` and `reset_root` named a cell and its net,
  so sign-off's Yosys refused `top_eco_17`'s netlist. Its rtl, structure,
  equivalence, crossings, power, IR and final gate simulation checks ended
  in ERROR, 130 nets read no parasitics, and the chain flush, flat
  recursion timing and IR sum stopped on it. `cts_post.tcl` and
  `reset_tree.tcl` now name the nets apart and the ECO mends older
  databases (1e5cd97); no run has that yet.
- Top on the tile's early abstract: placed and routed on it, the top's
  wires meet the final tile's Metal2 at the tiles' edges: 19 LVS faults,
  42 shorts between pins of `u_tile0`, 46 Metal2 and 44 Metal3 spacing
  markers, and sign-off's macros check finds the LEF changed. The ECO's
  route from scratch keeps the tile master that the database was
  floorplanned with. The top must be placed and routed on the final
  abstract.
- Top timing (`top_eco_17`): setup -3.497 ns at slow, hold -0.594 ns at
  fast (the repair read the early views), 252 slew and 79 capacitance pins,
  worst on the broadcast branches that the global route detours
  (`cluster_driver_151/A` 8.06 ns, `u_broadcast.bc_tap_q[25]` 1.247 pF),
  and 20 clock pins at 446 ps slew at typical.
- Shift mode: `rst_n` to `ring_out` misses by 7.47 ns at sign-off. The path
  is combinational: the ring gates its output with its reset
  (`ring_out = chain[0] & rst_n` in `rtl/rsse_ring.sv`), and test mode
  bypasses the reset synchroniser, so the port's 20 ns input and 20 ns
  output budgets leave nothing between them. It has no exception, since
  none has a proof yet; the scan bench drives `rst_n` at random during
  shifts on purpose (memory enables).
- Flat recursion timing: no verdict on the seventh pass (the top's netlist
  above); the fourth pass read -3.442 ns at slow on the diagonal shuffle.
- Reset tests (`tests/resets`): 2 of 17 runs fail. A two-state simulation
  that starts with `rst_n` low keeps power-up values in the core's
  clock-gated banks, whose gates are disabled in reset.
- Hand-off views exist only from the fourth pass's databases, and no release
  run from a clean clone has been made.
- Sizes above the estimates (tile 34,278 logic cells, 1.9 times; top
  25,367, 1.7 times).

## Release

Release 1.0 is not cut: neither level is signed off, the top's sign-off run
of this pass stopped on its netlist, and no release run from a clean clone
has been made. `make signoff` from a clean clone is the release run; it has
not run on this pass.
