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

``make handoff`` also writes ``figures.txt``, which gives from the views the
figures that the chip needs and that this document does not repeat: every
pin's layer, size and position, the supply pins' shapes, the clock tree
paths that the block's Liberty gives, the mean arrival of each clock at the
registers and the worst setup and hold slack through each port group, at
each corner (``flow/handoff/figures.tcl``, ``flow/scripts/handoff_figures.py``;
the make fails where a view lacks a figure). The release run predates that
file, and its views are not committed, so the figures below are only those
that the release's records give.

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

``flow/rsse_top/pins.tcl`` places the pins with the origin at the block's
south-west corner: the south pins centred under the SRAM column, the west
pins centred in the logic channels between SRAM pairs. The positions are
those of ``lef/rsse_top.lef`` (``figures.txt``).

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layer and shape
   * - south
     - 54: ``in_valid``, ``in_pol``, ``in_sof``, ``in_pilot``, ``in_i[0:9]``, ``in_q[0:9]``, then ``out_valid``, ``out_pol``, ``out_sof``, ``out_pilot``, ``out_dec[0:5]``, ``out_i[0:9]``, ``out_q[0:9]``, west to east
     - Metal4, 0.26 um x 1.0 um, ten Metal4 tracks (4.80 um) apart
   * - west, channel below the middle one
     - 18: ``scan_en``, ``test_mode``, ``scan_in[0:7]``, ``scan_out[0:7]``, south to north
     - Metal3, 1.0 um x 0.20 um, six Metal3 tracks (2.52 um) apart
   * - west, middle channel
     - 2: ``rst_n``, ``clk``
     - Metal3, as above
   * - west, channel above the middle one
     - 4: ``ring_clk``, ``ring_upd``, ``ring_in``, ``ring_out``
     - Metal3, as above

The south order is frozen in ``flow/pins/rsse_top.south`` (one name a line,
west first), which ``make handoff`` copies to ``pins/rsse_top.south``.
``flow/scripts/check_pins.py`` holds the block's LEF, its three Liberty
views, its netlist and that file to the same 78 signal ports with the same
directions. It also requires every listed pin on the south edge in the listed
order, and every other pin on the west edge. ``make handoff`` runs it, then
runs it again on a copy of the LEF with ``in_valid`` and ``in_pol`` swapped,
where it must fail (``tests/handoff/swapped_pins.py``). Both passed in
``release_3``.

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
large insertion delay. The block's Liberty gives the clock tree paths from
each pin (``min_clock_tree_path`` and ``max_clock_tree_path``) at each corner.

Every port budget counts from the mean arrival of ``clk`` at the block's
registers behind the pin, which ``figures.txt`` gives for each corner. The
chip's tree must therefore reach the block's ``clk`` pin that much earlier
than the neighbours' registers. Any difference comes straight off the
sample and result budgets below. No timing relation between ``clk`` and
``ring_clk`` is needed, since every crossing is inside the block.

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

At the top's sign-off in ``release_3`` (recorded in ``runs/signoff.csv``),
every port path of the block meets these budgets at every corner in both
modes, since its ``slack`` class passes. The run's recorded worst slacks
over all of the block's paths are +0.0265 ns of setup at slow and
+0.0116 ns of hold at fast. ``figures.txt`` gives the worst slack of each
port group on the hand-off views.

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

The supply pins are the grid's horizontal TopMetal2 straps
(``flow/rsse_top/pdn.tcl``): 2.2 um wide, one of each net every 37.8 um,
across the block, with a 5 um ring rail of each net along the north and
south edges. ``figures.txt`` lists their shapes from the LEF, among them
any strap that does not span the full width. TopMetal2 is the kit's top
metal, so the chip's grid must meet these straps at the block's west and
east edges on TopMetal2.

The static IR limit is 3% per rail, from the block's supply pins to every
cell, with the top's drop at each tile's pins added to the tile's own drop
(``flow/scripts/ir_sum.py``). In ``release_3`` the worst sum is 5.00 mV,
0.417% of the supply, on ``VSS``. The analysis feeds each rail over the
whole length of its TopMetal2 pin shapes. The drop along those straps when
they are fed from the two edges is not in the figure, and no run has
measured it. It belongs to the chip's share.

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
     - one through each of ``u_tile0`` to ``u_tile3``
   * - 4 to 6
     - ``scan_in[6:4]`` to ``scan_out[6:4]``
     - ``clk``
     - the top's ``clk`` registers
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - ``ring_clk``
     - the top's ``ring_clk`` registers

In ``release_3`` the tile's own chain holds 1,344 registers, and the chain
flush passed at both levels on the final netlists (``make scan-tile``: one
chain, 5,426 bits compared; ``make scan-top``: eight chains, 51,108 bits
compared; ``runs/2026-12-26_release_3.rst``). ``tests/scan/chains.py``,
which ``make scan-top`` runs, prints the length of each chain; the longest
sets the shift cycles of a full load. The release's records do not give the
top's chain lengths.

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
   * - figures
     - ``figures.txt``
     - slow, typ, fast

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

* Neither level is signed off. The tile's sign-off is open on two slack
  items at slow in func: setup, -0.854 ns on stage 1 of the recursion, and
  the output budget of ``sto_v[12]``, -0.047 ns. The top's own classes all
  pass, and its ``levels`` class is open on the tile (``release_3``,
  ``signoff/pending``).
* The flat recursion timing fails at slow on the tiles' own stage-1 paths,
  by the tile's figure; the shuffle between the tiles meets setup and hold.
* The block's Liberty and ``figures.txt`` are estimates in so far as the
  tiles enter them through their Liberty views.
* The minimum reset lengths are kept in the specification and are not
  repeated here.
* The drop along the block's TopMetal2 straps from the edges is not measured.
* No chip-level tool has read these views.
