Barbados-RSSE integration notes
===============================

The block is the hard macro ``rsse_top``, 2,857.68 um x 1,905.12 um, drawn
in IHP SG13G2. It holds four ``rsse_tile`` partitions, whose layout is merged
into the block's GDS, and eight ``RM_IHPSG13_2P_256x32_c2_bm_bist`` SRAMs.
``FB_TAPS`` is 3 in every view. ``make handoff`` writes the views into
``build/handoff`` together with ``MANIFEST.txt``, which names the run and
commit behind each file.

The views described here are those of release 1.0, written by ``make
handoff`` in the release run ``release_3`` (``runs/2026-12-26_release_3.rst``)
from the final databases that the run rebuilt from a clean clone of
d39ad6d: the tile's is ``tile_eco_13``'s and the top's ``top_det_43``'s,
byte for byte. The block is **not signed off** (see Open at this release).

Instantiation and orientation
-----------------------------

The block must be placed in R0. Its sample and result pins face south, where
the cross-polar canceller and the soft demapper sit, and they run west to east
in the neighbours' port order. MX would put them on the north edge, and MY
would reverse their order. The west edge carries the clocks, reset, ring and
scan pins. The north and east edges carry no pin.

.. code-block:: systemverilog

   rsse_top u_rsse (
     .clk (core_clk), .rst_n (rsse_rst_n),
     .in_valid (xpc_valid), .in_pol (xpc_pol), .in_sof (xpc_sof), .in_pilot (xpc_pilot),
     .in_i (xpc_i), .in_q (xpc_q),
     .out_valid (rsse_valid), .out_pol (rsse_pol), .out_sof (rsse_sof), .out_pilot (rsse_pilot),
     .out_dec (rsse_dec), .out_i (rsse_i), .out_q (rsse_q),
     .ring_clk (ring_clk), .ring_in (ring_from_prev), .ring_upd (ring_upd), .ring_out (ring_to_next),
     .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in[7:0]), .scan_out (scan_out[7:0])
   );

Port meanings and widths are in ``doc/interface.rst`` (Block ports). The
abstract closes every layer from Metal1 to TopMetal2 over the whole block, so
no chip wire crosses it.

Pins
----

Pin positions are those of ``lef/rsse_top.lef`` from ``handoff_1``, with the
origin at the block's south-west corner.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer and shape
     - position
   * - south
     - 54: ``in_valid``, ``in_pol``, ``in_sof``, ``in_pilot``, ``in_i[0:9]``, ``in_q[0:9]``, then ``out_valid``, ``out_pol``, ``out_sof``, ``out_pilot``, ``out_dec[0:5]``, ``out_i[0:9]``, ``out_q[0:9]``
     - Metal4, 0.26 um x 1.0 um, 4.80 um pitch
     - x 320.99 um (``in_valid``) to 575.65 um (``out_q[9]``), centred under the SRAM column
   * - west
     - 18: ``scan_en``, ``test_mode``, ``scan_in[0:7]``, ``scan_out[0:7]``
     - Metal3, 1.0 um x 0.26 um, 2.52 um pitch
     - y 709.25 um to 752.09 um
   * - west
     - 2: ``rst_n``, ``clk``
     - Metal3, as above
     - y 945.29 um and 947.81 um
   * - west
     - 4: ``ring_clk``, ``ring_upd``, ``ring_in``, ``ring_out``
     - Metal3, as above
     - y 1,158.65 um to 1,166.21 um

The south order is frozen in ``flow/pins/rsse_top.south`` (one name a line,
west first), which ``make handoff`` copies to ``pins/rsse_top.south``.
``flow/scripts/check_pins.py`` holds the block's LEF, its three Liberty
views, its netlist and that file to the same 78 signal ports with the same
directions. It also requires every listed pin on the south edge in the listed
order, and every other pin on the west edge. ``make handoff`` runs it, then
runs it again on a copy of the LEF with ``in_valid`` and ``in_pol`` swapped,
where it must fail (``tests/handoff/swapped_pins.py``). Both passed in
``handoff_1``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - func
     - shift
     - source
   * - ``clk``
     - 137.5 MHz (7.27 ns)
     - 25 MHz (40 ns)
     - chip core clock, the same tree as the neighbours' registers
   * - ``ring_clk``
     - 25 MHz (40 ns), asynchronous to ``clk``
     - 25 MHz (40 ns)
     - configuration master of the register ring

The block has its own clock trees behind each pin, so the chip sees a
large insertion delay. The block's Liberty gives these clock tree paths from
the pin (``handoff_1``):

.. list-table::
   :header-rows: 1

   * - clock
     - slow, min to max
     - typical, min to max
     - fast, min to max
   * - ``clk``
     - 1.15 ns to 3.28 ns
     - 0.76 ns to 2.28 ns
     - 0.54 ns to 1.67 ns
   * - ``ring_clk``
     - 1.39 ns to 2.30 ns
     - 0.91 ns to 1.62 ns
     - 0.64 ns to 1.19 ns

Every port budget counts from the mean arrival of ``clk`` at the block's
registers, which sign-off measured at 2.72 ns (slow), 1.75 ns (typical) and
1.20 ns (fast) behind the pin (``top_eco_7``). The chip's tree must therefore
reach the block's ``clk`` pin that much earlier than the neighbours'
registers. Any difference comes straight off the sample and result budgets
below. No timing relation between ``clk`` and ``ring_clk`` is needed, since
every crossing is inside the block.

Port budgets
------------

The budgets are those of ``constraints/rsse_top.sdc`` and the specification's
limits in ``signoff/rsse_top.limits.toml``. Every minimum delay is 0 ns. They
assume that an ``sg13g2_buf_4`` drives each input and that each output sees
20 fF. A weaker driver or a heavier load must be timed with the block's
Liberty.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget outside the block
     - against
   * - ``in_*``
     - func
     - 2.9 ns input delay
     - ``clk``
   * - ``out_*``
     - func
     - 3.3 ns output delay
     - ``clk``
   * - ``ring_in``, ``ring_upd``, ``ring_out``
     - func
     - 20 ns
     - ``ring_clk``
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - func
     - 3.6 ns in, 1.0 ns out
     - ``clk``
   * - ``scan_in[7]``, ``scan_out[7]``
     - func
     - 20 ns
     - ``ring_clk``
   * - ``rst_n``
     - func
     - at most 4.0 ns from the pin to the two reset synchronisers, no hold check
     - none
   * - every port
     - shift
     - 20 ns in and out
     - the clock of its chain

``scan_en`` and ``test_mode`` are static in each mode, held at 0 in func and
at 1 in shift. The 1.0 ns on ``scan_out[3:0]`` in func mode is short because
those chains end in the far tiles and cross the block to the west edge.

We timed the worst path through each south port group on the ``handoff_1``
views (the top's final netlist and parasitics with the tiles by their
Liberty), with the budgets above:

.. list-table::
   :header-rows: 1

   * - ports
     - setup slack, slow
     - setup slack, fast
     - hold slack, fast
   * - ``in_valid``
     - -5.759 ns
     - 0.932 ns
     - 0.586 ns
   * - ``in_q``
     - -1.696 ns
     - 1.977 ns
     - 0.366 ns
   * - ``in_pol``, ``in_sof``, ``in_pilot``, ``in_i``
     - 1.214 ns or more
     - 3.028 ns or more
     - 0.303 ns or more
   * - ``out_*``
     - 0.543 ns or more
     - 2.655 ns or more
     - 0.329 ns or more
   * - ``ring_*``
     - 14.067 ns or more
     - 16.812 ns or more
     - 0.274 ns or more

``in_valid`` misses at slow on a path where an ``sg13g2_buf_1`` takes 3.27 ns
to drive a long net to the input register's logic. It belongs to the top's
open setup (README, Closed and open).

Reset
-----

``rst_n`` is the only reset. It is active low, asserted asynchronously, and
released through a two-stage synchroniser in each of the ``clk`` and
``ring_clk`` domains, so neither domain is ever reset alone. Outputs go to 0
as soon as ``rst_n`` falls. The edge from which the core accepts its first
slot, the wait before the ring master's first transfer and the minimum
length of every reset are given in the specification, section Reset. Each
synchroniser needs its own clock's edges to let its domain out of reset.
``clk`` may be stopped across the release. The ring then leaves reset first,
and the ring master must not start a transfer until ``clk`` runs
(specification, Reset).

In shift mode ``test_mode`` bypasses both synchronisers and ``rst_n`` drives
the internal resets directly. The tester changes ``rst_n`` only while the
clocks are stopped.

Supplies and layers
-------------------

.. list-table::
   :header-rows: 1

   * - layer
     - use in the block
   * - Metal1 to Metal4
     - signals (tiles route Metal2 to Metal4), Metal1 followpins, SRAM supply pins on Metal4
   * - Metal5
     - top-level signals, the only layer that crosses a tile, and straps over the SRAMs
   * - TopMetal1
     - upright supply straps, 2.2 um at a 75.6 um pitch, and the tiles' own supply pins
   * - TopMetal2
     - the block's supply pins ``VDD`` and ``VSS``

The supply pins are horizontal TopMetal2 straps, 2.2 um wide, one of each
net every 37.8 um, that run the full width of the block from x 0.78 um to
2,856.66 um. The one exception is the ``VSS`` strap at y 948.9 um, which
starts at x 1,088.18 um. A 5 um ring rail of each net runs along the north and south
edges. The LEF gives 51 shapes for ``VDD`` and 53 for ``VSS``. TopMetal2 is
the kit's top metal, so the chip's grid must meet these straps at the block's
west and east edges on TopMetal2.

The static IR limit is 3% per rail, from the block's supply pins to every
cell, with the top's drop at each tile's pins added to the tile's own drop
(``flow/scripts/ir_sum.py``). On ``tile_eco_10`` and ``top_eco_7`` the sum is
0.524% on ``VDD`` (2.04 mV in the top at ``u_tile2`` and ``u_tile3``, then
4.25 mV in the tile) and 0.368% on ``VSS``. That leaves 2.476% of ``VDD``
unused inside the block. The analysis feeds each rail over the whole length
of its TopMetal2 pin shapes. The drop along those straps when they are fed
from the two edges is not in the figure, and no run has measured it. It
belongs to the chip's share.

Scan
----

Shift runs at 25 MHz on both clocks with ``scan_en`` and ``test_mode`` at 1.
``scan_en`` holds every SRAM's memory enables at 0, so shift never reads or
writes a macro. Every register is a scan register, and no chain ends on the
first stage of a synchroniser.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - registers
   * - 0 to 3
     - ``scan_in[3:0]`` to ``scan_out[3:0]``
     - ``clk``
     - 1,344 each, through ``u_tile0`` to ``u_tile3``
   * - 4
     - ``scan_in[4]`` to ``scan_out[4]``
     - ``clk``
     - 1,354
   * - 5
     - ``scan_in[5]`` to ``scan_out[5]``
     - ``clk``
     - 1,354
   * - 6
     - ``scan_in[6]`` to ``scan_out[6]``
     - ``clk``
     - 1,353
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - ``ring_clk``
     - 1,008

The 10,445 registers are those that ``tests/scan/chains.py`` traces in the
final netlists of ``top_eco_7`` and ``tile_eco_10``. The chain flush on the
same netlists passed (``make scan-top``, ``runs/2026-12-24_fourth_pass.rst``).
A full load takes 1,354 shift cycles, 54.2 us at 40 ns.

Register ring
-------------

Configuration and status use a daisy-chained shift ring on ``ring_clk``:
``ring_in`` enters the block's chain of ``N`` = 765 bits at ``FB_TAPS`` = 3
(``doc/interface.rst``, Register ring), ``ring_out`` leaves it, and
``ring_upd`` updates the shadow and reloads the chain with its status. The
protocol, the bit map and the outcome of requests that meet are in
``doc/interface.rst``, section Register ring.

Views and corners
-----------------

.. list-table::
   :header-rows: 1

   * - view
     - files in ``build/handoff``
     - corners or modes
   * - layout
     - ``gds/rsse_top.gds`` (tile layout merged), ``gds/rsse_tile.gds``
     - none
   * - abstract
     - ``lef/rsse_top.lef``, ``lef/rsse_tile.lef``
     - none
   * - timing
     - ``lib/rsse_top_CORNER.lib``, ``lib/rsse_tile_CORNER.lib``
     - slow, typ, fast
   * - netlist
     - ``netlist/rsse_top.v``, ``netlist/rsse_tile.v``
     - none
   * - parasitics
     - ``spef/rsse_top_CORNER.spef``, ``spef/rsse_tile_CORNER.spef``
     - slow, typ, fast
   * - constraints
     - ``sdc/rsse_top_MODE.sdc``, ``sdc/rsse_tile_MODE.sdc``
     - func, shift
   * - pin order
     - ``pins/rsse_top.south``
     - none
   * - RTL and model
     - ``rtl/rsse_rtl.tar.gz``
     - none

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C, with the SRAM's fast view at -55 C). Parasitics come from
the kit's OpenRCX rules with capacitance times 1.12 at slow, 1.00 at typical
and 0.88 at fast, as sign-off scales them.

* Each Liberty view is written in a session with one corner loaded, in func
  mode and without port drivers. The supply pins are ``pg_pin`` groups.
* The block's Liberty is an estimate, because the tiles enter it through
  ``rsse_tile_CORNER.lib`` and not through their netlists.
* The SDC views are the project's constraints as read at slow, with drivers
  and loads. Port delays refer to the register clock pin nearest the mean
  arrival.
* ``lef/rsse_tile.lef`` is the abstract that the top was built with. It
  leaves out the tile's Metal4 obstructions, which the top's floorplan
  closes itself, so it serves only inside ``rsse_top``.
* The GDS and netlists are copies of the final databases. The RTL archive is
  the RTL and model at the commit that the top's database was built from.

Open at this release
--------------------

Everything listed as open in the README (Closed and open) holds for these
views. For the chip these weigh most:

* Neither level is signed off. The top's sign-off is open on setup, recovery
  and hold, routing, DRC (14 markers), LVS (9 shorts, one of them ``VDD`` to
  ``VSS``), antennas, clock slew and electrical rules. The tile's is open on
  setup and five electrical pins.
* ``in_valid`` and ``in_q`` miss their input budget at slow (Port budgets).
* The checked-out RTL adds a diagonal feedthrough to the tile (``fti_d``,
  ``fto_d``) that no database holds yet. The block's ports do not change with
  it, but the tile's do, so a later hand-off will bring a new tile LEF,
  Liberty and netlist.
* The minimum reset lengths are kept in the specification and are not
  repeated here.
* The drop along the block's TopMetal2 straps from the edges is not measured.

``handoff_1`` ran ``make handoff`` on databases that were already built. A
``make handoff`` from a clean checkout, which first rebuilds both levels, has
not been run, and no chip-level tool has read these views yet.
