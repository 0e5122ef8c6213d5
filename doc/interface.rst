Barbados-RSSE interface
=======================

This note gives what is seen at the ports of ``rsse_top`` and ``rsse_tile`` and
in the register ring. The function behind them is in ``doc/specification.rst``.
Widths are for ``FB_TAPS = L = 3``; the formulas hold for 3 to 6.

Block ports (``rsse_top``)
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 137.5 MHz (7.27 ns)
   * - ``rst_n``
     - in
     - 1
     - west
     - reset, active low, asynchronous assertion
   * - ``in_valid``
     - in
     - 1
     - south
     - the slot's sample is valid (0: null slot)
   * - ``in_pol``
     - in
     - 1
     - south
     - polarization of the slot (0: X, 1: Y)
   * - ``in_sof``
     - in
     - 1
     - south
     - first symbol of a frame of this polarization
   * - ``in_pilot``
     - in
     - 1
     - south
     - pilot symbol
   * - ``in_i``, ``in_q``
     - in
     - 10 each
     - south
     - sample, two's complement
   * - ``out_valid``
     - out
     - 1
     - south
     - result of a symbol (0: null slot or not filled)
   * - ``out_pol``
     - out
     - 1
     - south
     - polarization of the result
   * - ``out_sof``, ``out_pilot``
     - out
     - 1 each
     - south
     - the symbol's flags
   * - ``out_dec``
     - out
     - 6
     - south
     - decision ``{iI[2:0], iQ[2:0]}``
   * - ``out_i``, ``out_q``
     - out
     - 10 each
     - south
     - sample with the ISI of the final decisions removed
   * - ``ring_clk``
     - in
     - 1
     - west
     - register ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_in``
     - in
     - 1
     - west
     - ring serial input
   * - ``ring_upd``
     - in
     - 1
     - west
     - ring update request
   * - ``ring_out``
     - out
     - 1
     - west
     - ring serial output
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - west
     - test mode: reset synchronisers bypassed
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - west
     - scan chain outputs

Inputs are sampled on the rising edge of ``clk``. Outputs change after the
rising edge of ``clk`` and come from registers. Every result leaves 224 cycles
after its slot entered. The specification's Reset section gives the minimum
reset length and the first slot and ring edge that the block takes after a
reset.

Scan chains: ``scan_in[3:0]`` and ``scan_out[3:0]`` are the chains of tiles
``u_tile0`` to ``u_tile3``; ``[6:4]`` are the top's ``clk`` chains; ``[7]`` is the
``ring_clk`` chain. In the RTL the scan outputs are tied to 0 and the chains are
inserted by the flow.

South pin order
~~~~~~~~~~~~~~~

The pins of the south edge follow the neighbours' port order, from west to
east. The soft demapper takes the results and the cross-polar canceller gives
the samples; both port lists start with the handshake, then the flags, then the
data from I to Q, LSB first. ``flow/pins/rsse_top.south`` holds the order that
the floorplan reads.

Register ring
-------------

The ring is a shift chain of ``N = C + S`` bits in the ``ring_clk`` domain:
a configuration field of ``C = 107 + 64*T`` bits (427) and a status field of
``S = 18 + 64*T`` bits (338), so ``N = 765`` at ``L = 3``. ``T = max(5, L+1)``
is the number of LMS taps per polarization (5 at ``L = 3``), and every one of
them has a preset and a status word, including ``h_4`` at ``L = 3``, which the
tiles do not use.

Transfer
~~~~~~~~

All events are on rising edges of ``ring_clk``.

* Shift: at each edge with ``ring_upd = 0`` outside the hold window,
  ``chain[i] <- chain[i+1]`` and ``chain[N-1] <- ring_in``. ``ring_out`` is
  ``chain[0]``.
* Update: an edge with ``ring_upd = 1`` outside the hold window copies
  ``chain[C-1:0]`` into the shadow register, sends a request to the core, and
  starts the hold window. The chain does not shift at that edge.
* Hold window: the four edges after the update edge. The chain does not shift,
  and ``ring_upd`` is ignored. At the fourth edge the chain loads the shadow
  into ``chain[C-1:0]`` (read-back) and the status snapshot into
  ``chain[N-1:C]``, once the acknowledgement has come (Crossing to the core).
* A read and write cycle: the master pulses ``ring_upd`` at edge 0, reads bit
  ``i`` of the chain on ``ring_out`` after edge ``4 + i``, and shifts the next
  configuration in, bit 0 first, at edges 5 to ``N + 4``. Its next
  ``ring_upd`` (edge ``N + 5`` or later) applies that configuration.
* After reset the chain is 0 and the shadow holds the reset configuration.

Crossing to the core
~~~~~~~~~~~~~~~~~~~~

The request and its acknowledgement are toggles, each through a two-stage
synchroniser. For an update at ring edge U, let A1 be the first rising edge of
``clk`` after U:

* The core samples the request at A1 and A2. In the cycle after A2, the
  arrival, the input register holds slot A2.
* The shadow enters the pending register at A3. The first frame-start slot of
  X at or after A3 that does not re-lock applies it, for both polarizations
  from that slot on.
* The status snapshot is written at A4 with the state at slot A2. It holds the
  re-lock counter and reference-valid flags after every slot up to A2, and
  both tap sets in force at slot A2 (the tap registers after A3).
* The acknowledgement toggles at A4, at most 29.1 ns after U. The ring samples
  it at U+1 and U+2, so the chain loads at U+4 with two edges to spare. A chain
  whose acknowledgement has not come by U+4 is not loaded. That happens only
  while ``clk`` is stopped with the core in reset (specification, Reset).

In silicon a toggle that changes within the setup time of the first
synchroniser flop can miss A1, and every core edge above is then one later.
The simulations always take A1.

Configuration field
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - reset
     - meaning
   * - 0
     - ``tap_load``
     - 0
     - load the preset taps of both polarizations when applied
   * - 1
     - ``lms_enable``
     - 1
     - LMS updates enabled
   * - 6:2
     - ``mu``
     - 8
     - step size 2^-mu; values outside 4 to 15 are clamped to that range
   * - 31:7
     - ``seed_u_x``
     - ``25'h0F3A5C1``
     - X, first m-sequence, ``seed[i] = u[i]``
   * - 56:32
     - ``seed_v_x``
     - ``25'h1C6B2E9``
     - X, second m-sequence
   * - 81:57
     - ``seed_u_y``
     - ``25'h12D4B87``
     - Y, first m-sequence
   * - 106:82
     - ``seed_v_y``
     - ``25'h0A93F56``
     - Y, second m-sequence
   * - 107 + 32*k + 15 : 107 + 32*k
     - ``preset_x[k].i``
     - 0
     - X preset tap ``k`` (``k = 0 .. T-1``), I part, 16 bits
   * - 107 + 32*k + 31 : 107 + 32*k + 16
     - ``preset_x[k].q``
     - 0
     - X preset tap ``k``, Q part
   * - 107 + 32*T + 32*k + 31 : ...
     - ``preset_y[k]``
     - 0
     - Y preset tap ``k``, I then Q, as for X

Status field
~~~~~~~~~~~~

Offsets from bit ``C``.

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 15:0
     - ``relock_count``
     - parity re-locks since reset, saturating
   * - 16
     - ``ref_valid_x``
     - X reference-valid flag
   * - 17
     - ``ref_valid_y``
     - Y reference-valid flag
   * - 18 + 32*k + 31 : 18 + 32*k
     - ``tap_x[k]``
     - X tap ``k`` (``k = 0 .. T-1``) in force, I in the low 16 bits, Q in the high 16 bits
   * - 18 + 32*T + 32*k + 31 : ...
     - ``tap_y[k]``
     - Y tap ``k`` in force, as for X

Requests that meet
~~~~~~~~~~~~~~~~~~

Where two requests can meet on one register, memory or unit, the outcome is
as follows. Edges are named as in Crossing to the core.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
     - run
   * - ``ring_upd`` inside the hold window (U+1 to U+4)
     - ignored
     - main bench ``ring``, and ``reset_tb`` at random in every hold window
   * - a second configuration before the first is applied
     - the second is pending from its A3 and replaces the first, which is never applied
     - ``frame_start``, variant 1, offsets 0 to 3
   * - a configuration and a frame-start slot of X
     - a frame start at A3 or later applies it. A frame start at A2 or earlier applies the configuration pending before, if there is one, and the new one waits for the next frame start of X
     - ``frame_start``, frame start at A3 - 4 to A3 + 3, with and without an older one pending
   * - a pending configuration and a frame-start slot of X that re-locks
     - the re-lock takes effect, nothing is applied, and the configuration waits for the next frame start of X
     - ``frame_start``, variant 2
   * - a status request and a parity re-lock
     - a re-lock at slot A2 or earlier is counted and has cleared both reference-valid flags. A later one is not in the snapshot
     - ``relock``, re-lock at A2 - 3 to A2 + 3
   * - a status request during training
     - both tap sets as the tap registers hold them after A3. An update written at A3 is in the snapshot, one written at A4 is not. Each polarization's set is written whole at one edge, so a set is never mixed
     - ``training``, 8 reads, each beside a tap write
   * - a tap preset and an LMS update in one cycle
     - the preset is written and the update is dropped, since its error came from a slot before the preset
     - not forced by a test. A preset drops every error in the LMS pipeline, the update of that cycle included
   * - ``ring_upd`` or ``ring_in`` during a reset
     - ignored while ``rst_n`` is low and at R1 and R2. Both domains share ``rst_n``, so while ``clk`` runs a core reset is always a ring reset too and the core leaves reset first
     - ``reset_tb``: ``ring_upd`` at random in reset and at R2, first shift at R3
   * - a reset and a ring transfer in flight
     - the transfer is aborted on both sides, in every cycle of the crossing (specification, Reset)
     - ``reset_tb``, ``transfer_*``
   * - a read and a write of one row of a survivor or delay macro
     - never in one cycle, as below
     - checker bound into every ``rsse_sram`` in ``tests/resets``

The two polarizations never meet on the shared LMS datapath, best-state search
or recompute: each serves the polarization of the slot in hand, and the slots
alternate.

Port A of each macro writes and port B reads, and no cycle reads and writes
one row:

* A survivor macro is read during a traceback, which starts at the edge that
  writes row ``32b+63`` and reads rows ``32b+63`` down to ``32b``, one per
  cycle. Its polarization writes every second cycle, upward from ``32b+64``.
  A read cycle ``k`` (1 to 64) that also writes has the written row
  ``3k/2 - 1`` rows above the one read, 2 to 95 rows, never 0 modulo 256. A stream restart stops the
  traceback before row 0 of the new stream is written.
* A delay macro reads, in every cycle that writes, the row 108 below the one
  written (modulo 256). 108 is ``RECOMPUTE_TAP_SLOT / 2``.

In ``transfer_a`` the checker saw 1,523,304 cycles with both ports of one macro
enabled and none on one row.

State tile ports (``rsse_tile``)
--------------------------------

The tile is drawn for the north-west position. ``W = 6*L + 28`` (46) is the
width of a shipped state.

Edges are the tile's own. The top mirrors the tile into the other positions
(NE ``MY``, SW ``MX``, SE ``R180``), so the local east edge always faces the
horizontal neighbour and the local south edge the vertical one. On the east
edge the port groups run from the south-east corner in the order of the table; on
the south edge ``clk`` comes first from that corner, then ``sti_d`` and
``fto_d``, then ``sto_v`` and ``sti_v``.

A budget is the maximum input or output delay in functional mode, counted
from the mean clock arrival at the tile's registers. Every minimum delay is
0 ns. The budgets are derived in the floorplan note, section Tile port
budgets.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - budget (ns)
     - meaning
   * - ``sto_d``
     - out
     - W
     - east
     - 1.80
     - new state ``(t XOR 3, t)`` for the diagonal neighbour, to ``fti_d`` of the horizontal neighbour
   * - ``fti_d``
     - in
     - W
     - east
     - 5.45
     - diagonal state that the horizontal neighbour ships, passing through
   * - ``sto_h``
     - out
     - W
     - east
     - 1.25
     - new state ``(t XOR 1, t)`` for the horizontal neighbour
   * - ``sti_h``
     - in
     - W
     - east
     - 6.00
     - new state ``(t, t XOR 1)`` from the horizontal neighbour
   * - ``bc_start``
     - in
     - 1
     - east
     - 4.50
     - this step is the stream start of its polarization
   * - ``bc_null``
     - in
     - 1
     - east
     - 4.50
     - the step's symbol is a null slot
   * - ``bc_r_i``, ``bc_r_q``
     - in
     - 10 each
     - east
     - 4.50
     - sample of the next symbol ``r_{n+1}``
   * - ``bc_tap_i``, ``bc_tap_q``
     - in
     - ``12*L`` each
     - east
     - 4.50
     - broadcast taps ``b_1 .. b_L`` for symbol ``n+1``, tap ``k`` at bits ``[12k-1 : 12(k-1)]``
   * - ``sv_rec``
     - out
     - 24
     - east
     - 4.50
     - decision records of states ``4t + x``, ``{pred, pt}`` at bits ``[6x+5 : 6x]``
   * - ``pm_out``
     - out
     - 56
     - east
     - 4.50
     - path metrics of states ``4t + x`` at bits ``[14x+13 : 14x]``
   * - ``rst_n``
     - in
     - 1
     - east
     - 3.50
     - reset from the top's synchroniser
   * - ``tile_id``
     - in
     - 2
     - east
     - 0.50
     - static tile number ``t`` (0 NW, 1 NE, 2 SW, 3 SE)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 1 each
     - east
     - 3.60
     - the tile's scan chain (``scan_out`` tied to 0 in the RTL)
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - east
     - held at 0
     - as at the top
   * - ``clk``
     - in
     - 1
     - south
     - clock
     - core clock
   * - ``sti_d``
     - in
     - W
     - south
     - 6.00
     - new state ``(t, t XOR 3)`` from the diagonal neighbour, from ``fto_d`` of the vertical neighbour
   * - ``fto_d``
     - out
     - W
     - south
     - 1.25
     - ``fti_d`` passed through, to ``sti_d`` of the vertical neighbour
   * - ``sto_v``
     - out
     - W
     - south
     - 1.25
     - new state ``(t XOR 2, t)`` for the vertical neighbour
   * - ``sti_v``
     - in
     - W
     - south
     - 6.00
     - new state ``(t, t XOR 2)`` from the vertical neighbour

``fto_d`` equals ``fti_d`` at all times. The path between them holds wire and
buffers only, with no register, and does not depend on ``rst_n``, ``scan_en``
or ``test_mode``. It has 0.35 ns of the cycle: 7.27 ns less 0.22 ns of setup
uncertainty, 5.45 ns before ``fti_d`` and 1.25 ns after ``fto_d``.

A shipped state is ``{pred[1:0], hist_old[6(L-2)-1:0], pt_new[3:0], z_q[9:0], z_i[9:0], pm[13:0]}``.
The history is ``a_{n-1}`` (the newest) then older symbols, each ``{sub[1:0], pt[3:0]}``.
The subset of ``a_{n-1}`` is not shipped: it is the receiving tile's number
``t``, and the receiver inserts it.

Tile timing
~~~~~~~~~~~

For the recursion step of symbol ``n`` of one polarization, whose slot entered
the block at edge ``c_n``:

* the top presents the broadcast word of step ``n`` (``bc_*``) so that the tile
  samples it at edge ``c_n + 5``. The word for the virtual step before symbol 0
  has ``bc_start = 1``, ``bc_null = 1``, ``bc_r = r_0`` and all taps 0, and is
  sampled at edge ``c_0 + 3``;
* ``sto_*`` leave stage 2 of step ``n`` without a register, and ``sti_*`` are
  captured in the receiving tile's state register at edge ``c_n + 8``;
* ``sv_rec`` and ``pm_out`` of step ``n`` (the new states after symbol ``n``)
  are registered at the tile edge and valid after edge ``c_n + 9``.

The two polarizations use alternate cycles. Every step takes exactly two
cycles from state register to state register.
