Barbados-RSSE specification
===================================

Barbados-RSSE is the reduced-state sequence estimation (RSSE) equalizer of a
dual-polarization 64-QAM demodulator. It takes two interleaved polarization
streams of 10-bit I/Q samples, one sample per cycle, removes post-cursor
intersymbol interference (ISI) with a 16-state trellis and per-survivor
decision feedback, and delivers for each symbol a 6-bit decision and a 10-bit
I/Q sample with the ISI of the final decisions removed, at a constant latency.
A delayed LMS estimator trains the channel taps on pilot blocks against a
Gold-sequence reference.

This document defines the function bit by bit. The reference model
(``model/rsse_model.py``) and the RTL (``rtl/``) both follow it, and results are
bit-exact between them. Ports, the register ring and the integration rules are
in ``doc/interface.rst``.

Notation
--------

* ``L`` is the parameter ``FB_TAPS``, the number of feedback taps per survivor.
  It is 3 (chosen from the first synthesis counts), and 3 to 6 are supported. Every width below that
  depends on ``L`` gives its formula.
* ``T = max(5, L+1)`` is the number of LMS taps per polarization: 5 at
  ``L = 3`` and 4, ``L+1`` at ``L = 5`` and 6.
* ``>>>`` is an arithmetic right shift that truncates toward minus infinity.
* ``satN(x)`` clamps the integer ``x`` to the signed N-bit range
  ``[-2^(N-1), 2^(N-1)-1]``.
* Complex values are pairs (I, Q) of integers. A complex product ``h * a`` is
  ``(hI*aI - hQ*aQ, hI*aQ + hQ*aI)`` and ``conj(a) = (aI, -aQ)``.
* Every multi-term sum is computed exactly at full width and saturated once at
  its output, so that any adder order or carry-save form gives the same bits.
  Path metrics are the only sums that wrap (modulo 2^14).
* Polarization X is ``in_pol = 0`` and Y is ``in_pol = 1``.

Cycles, slots and the stream
----------------------------

One sample slot is presented per cycle of ``clk``. The slot presented at the
input pins and sampled by rising edge ``c`` of ``clk`` is called slot ``c``.
Cycle numbers count rising edges.

* After reset the block waits for the first slot with ``in_valid = 1``. That
  slot locks the slot parity to its ``in_pol`` and is stream slot 0. Slots
  before it are ignored and produce no output.
* From stream slot 0 on, every cycle is a stream slot, and the polarizations
  strictly alternate: stream slot ``k`` belongs to polarization
  ``pol0 XOR (k mod 2)``, where ``pol0`` is the ``in_pol`` of stream slot 0.
* A stream slot with ``in_valid = 1`` carries a sample. Its ``in_pol`` must
  equal the locked parity.
* A stream slot with ``in_valid = 0`` is a null slot. Its ``in_i``, ``in_q``,
  ``in_sof`` and ``in_pilot`` are don't-care: the input stage forces the sample
  to 0 and both flags to 0 before any other use (broadcast, LMS, delay memory,
  recompute). A null slot is still a symbol of its polarization for the
  trellis, the memories and the latency.
* A null slot stands for one symbol period of its polarization whose sample
  is missing, never for a gap between adjacent symbols.
* Symbol ``n`` of polarization ``p`` is the ``n``-th stream slot of ``p``,
  counted from 0 at the stream start. Null slots count.
* The pilot flag of a slot is ``in_valid AND in_pilot``. Its frame-start flag
  is ``in_valid AND in_sof``.

Parity re-lock
~~~~~~~~~~~~~~

A slot with ``in_valid = 1`` whose ``in_pol`` differs from the locked parity
re-locks the block. That slot becomes stream slot 0 of a new stream with
``pol0 = in_pol``. At the re-lock:

* The recursion, path metrics, survivor histories, symbol counters, traceback,
  decision reorder, recompute history and output fill of both polarizations
  restart from their reset state.
* Every LMS error computed from a slot before the re-lock is discarded, and the
  reference-valid flags of both polarizations are cleared.
* Configuration and taps are kept.
* The re-lock counter in status increments (16 bits, saturating).
* Outputs of slots before the re-lock that have not left the block are lost.
  The output after edge ``c_r`` still carries the result of slot ``c_r - 224``;
  from edge ``c_r + 1`` every ``out_*`` pin is 0 until the result of the new
  stream slot 0 leaves at edge ``c_r + 224`` (see Output fill).
* A re-lock slot that is also a frame start clears the reference-valid flags
  and then sets the flag of its own polarization.

Constellation and set partition
-------------------------------

A 64-QAM point has coordinate indices ``(iI, iQ)``, each 0 to 7. Its
coordinates are ``aI = 2*iI - 7`` and ``aQ = 2*iQ - 7`` in coordinate units
(odd values -7 to +7). One coordinate unit is 32 sample LSB, so the outer points
lie at +-224 of the 10-bit sample range.

* Subset: ``sub = {iI[0], iQ[0]}`` (2 bits, ``iI[0]`` the high bit).
* Point within the subset: ``pt = {iI[2:1], iQ[2:1]}`` (4 bits, ``iI[2:1]`` high).
  Each subset holds 16 points on a 4 x 4 grid, 128 LSB apart per dimension.
* Decision output: ``out_dec = {iI[2:0], iQ[2:0]}``.

Slicer
~~~~~~

For a complex value ``z`` (10-bit I and Q) and subset ``j = {bI, bQ}``, the
nearest point of subset ``j`` is found per dimension. For a dimension with
subset bit ``b`` and value ``x``:

* ``o = 32*(2*b - 7)`` (the subset's lowest coordinate in LSB: -224 or -160);
* ``k = clamp((x - o + 64) >>> 7, 0, 3)``;
* index ``i = b + 2*k``, point value ``v = o + 128*k``, distance ``d = x - v``.

A value exactly half-way between two points of the subset goes to the upper
point. The slicer gives ``pt = {kI, kQ}`` and the distances ``dI``, ``dQ``.

Branch metric
~~~~~~~~~~~~~

``BM = min(511, (dI >>> 2)^2 + (dQ >>> 2)^2)``, 9 bits unsigned. Inside the
range the distance is at most 64 LSB per dimension. For a null slot all four
branch metrics of every state are 0.

Trellis and feedback
--------------------

State
~~~~~

A state is ``s = (c1, c2)``, the subsets of the last and the second-last
symbols, with index ``s = 4*c1 + c2``. Each polarization has its own 16 states.
Each state ``s`` holds:

* ``PM(s)``: 14-bit path metric, modulo 2^14;
* ``z(s)``: the feedback-corrected sample of the next symbol (complex, 10 bits
  per dimension);
* the survivor history: the last ``L-1`` decided symbols of its survivor,
  ``a_{n-1} .. a_{n-L+1}``, each 6 bits ``{sub, pt}``.

Feedback taps
~~~~~~~~~~~~~

The tiles use the broadcast taps ``b_k = h_k >>> 4`` (12 bits signed, value
``b_k / 2^10``) for ``k = 1 .. L``, where ``h_k`` is the 16-bit LMS tap (value
``h_k / 2^14``). For symbol ``n`` (counted from the stream start), ``b_k`` is
replaced by 0 for every ``k > n``: positions before the stream start add no ISI.

The tap set used for the symbol of slot ``c`` is the set in force at slot
``c`` (see Tap timing).

Feedback-corrected sample
~~~~~~~~~~~~~~~~~~~~~~~~~

For symbol ``n`` with sample ``r_n`` and survivor symbols ``a_{n-k}``
(coordinates in units):

``S = sum over k = 1 .. L of b_k * a_{n-k}`` (complex, exact)

``z_n = sat10((32*r_n - S) >>> 5)`` per dimension.

``S`` needs 18 bits signed per dimension for ``L <= 4`` and 19 bits for
``L = 5, 6`` (``|S| <= L * 2 * 2048 * 7``). The full sum ``32*r - S`` needs one
bit more.

Recursion step
~~~~~~~~~~~~~~

For symbol ``n`` of one polarization, from the state set at ``n``:

1. For each state ``P = (t, x)`` and each subset ``j``: slice ``z(P)`` to subset
   ``j``, giving point ``pt_j(P)`` and ``BM_j(P)`` (0 in a null slot). The
   branch symbol is ``a^j(P) = {j, pt_j(P)}``.
2. For each new state ``(j, t)`` the four predecessors are ``(t, x)``,
   ``x = 0 .. 3``. Candidate metric ``M_x = (PM(t, x) + BM_j(t, x)) mod 2^14``.
3. Add-compare-select, with modulo comparison ``A < B`` if and only if
   ``(A - B) mod 2^14 >= 2^13``:

   * ``w01 = 1`` if ``M_1 < M_0`` else ``0`` (winner index ``0`` or ``1``);
   * ``w23 = 3`` if ``M_3 < M_2`` else ``2``;
   * ``x* = w23`` if ``M_w23 < M_w01`` else ``w01``.

   So ties go to the lower predecessor index. Within the metric spread bound
   below this is the true minimum.
4. New state ``(j, t)``:

   * ``PM = M_{x*}``;
   * history = ``a^j(t, x*)`` followed by the first ``L-2`` symbols of the
     history of ``(t, x*)``;
   * ``z = sat10((32*r_{n+1} - S') >>> 5)`` with
     ``S' = b_1 * a^j(t, x*) + sum over k = 2 .. L of b_k * a_{n+1-k}``, where
     ``a_{n+1-k}`` for ``k >= 2`` is symbol ``k - 2`` of the history of
     ``(t, x*)`` and the taps are those for symbol ``n+1``.

5. The decision record of new state ``(j, t)`` for symbol ``n`` is
   ``pred = x*`` (2 bits, the absolute index ``c2`` of the predecessor) and
   ``pt = pt_j(t, x*)`` (4 bits).

Shuffle
~~~~~~~

Tile ``t`` (0 NW, 1 NE, 2 SW, 3 SE) holds the states ``(t, x)``, ``x = 0 .. 3``,
of both polarizations. It computes the new states ``(j, t)`` and ships each to
tile ``j``, which holds it. The tile keeps ``(t, t)`` and ships ``(t XOR 1, t)``
to its horizontal neighbour, ``(t XOR 2, t)`` to its vertical neighbour and
``(t XOR 3, t)`` to the diagonal one.

The diagonal state does not cross the centre of the tile cluster. It leaves
the sender on ``sto_d``, passes through the sender's horizontal neighbour
``t XOR 1`` from ``fti_d`` to ``fto_d`` on wire and buffers only, and enters
tile ``t XOR 3`` on ``sti_d``.

.. list-table::
   :header-rows: 1

   * - sender
     - passes through
     - receiver
   * - NW (0)
     - NE (1)
     - SE (3)
   * - NE (1)
     - NW (0)
     - SW (2)
   * - SW (2)
     - SE (3)
     - NE (1)
   * - SE (3)
     - SW (2)
     - NW (0)

Every shipped state leaves stage 2 of its sender without a register and is
captured in the receiver's state register in the same cycle, whichever way it
travels. The route adds no cycle and changes no result.

Stream start
~~~~~~~~~~~~

At the stream start (reset or re-lock) all 16 states of each polarization have
``PM = 0``, ``z = r_0`` (the sample of symbol 0, 0 for a null slot) and an
empty history (all its taps are 0 by the rule above).

Metric spread
~~~~~~~~~~~~~

Branch metrics are at most 511 and every state reaches every other in two
steps, so the true spread of the 16 path metrics is at most ``2 * 511 = 1022``
after every step, far below ``2^13``. The bound is reached (the ``ring`` run
reaches 1022). An assertion in the RTL checks it on the tiles' metric outputs.

Survivor memory and traceback
-----------------------------

Row layout
~~~~~~~~~~

Each polarization writes one 96-bit row per symbol, at address ``n mod 256``,
into three 256 x 32 macros:

* macro 0, bits ``[2s+1:2s]``: ``pred`` of new state ``s``, ``s = 0 .. 15``;
* macro 1, bits ``[4s+3:4s]``: ``pt`` of new state ``s``, ``s = 0 .. 7``;
* macro 2, bits ``[4(s-8)+3:4(s-8)]``: ``pt`` of new state ``s``, ``s = 8 .. 15``.

Block traceback
~~~~~~~~~~~~~~~

Symbols form blocks of 32 per polarization (block ``b`` holds symbols
``32b .. 32b+31``). When block ``b+1`` has been written:

1. Best state: ``s*`` is the index of the smallest of the 16 path metrics
   after the step of symbol ``32b+63``, with modulo comparison and ties to the
   lower index. The search is a tree: pairs ``(0,1), (2,3), ...`` compare first
   as in the ACS rule, the lower index winning ties, then winners pairwise in
   the same way.
2. From ``s_N = s*`` at row ``N = 32b+63``, each row ``m`` gives the decision of
   symbol ``m``, ``{sub = s_m[3:2], pt = pt_m(s_m)}``, and the state at the row
   before, ``s_{m-1} = {s_m[1:0], pred_m(s_m)}``.
3. Rows ``32b+63 .. 32b+32`` are the merge depth (32 steps). Rows
   ``32b+31 .. 32b`` give the final decisions of block ``b``, newest first.
4. A reorder buffer of 2 x 32 entries per polarization returns the decisions to
   symbol order.

The port A of each macro writes, the port B reads. No cycle reads and writes
one address on the two ports. Macro contents are never used before they are
written after the stream start.

Soft-sample recompute
---------------------

For each symbol ``n`` with final decisions ``â``, the output sample is

``out = sat10((32*r_n - sum over k = 1 .. T-1 of b_k * â_{n-k}) >>> 5)``

per dimension, with ``b_k = h_k >>> 4`` for every post-cursor tap, the same
masking of ``b_k`` for ``k > n``, and the tap set in force at slot ``c + 216``,
where ``c`` is the slot of symbol ``n``. The sum runs to ``T-1``, not ``L``: at
``L = 3`` the recompute also removes ``h_4``, which the tiles do not use. The
sum needs 18 bits per dimension for ``T-1 <= 4`` and 19 bits for ``T-1 = 5, 6``,
as ``S`` does. The decision history of the recompute holds the last ``T-1``
final decisions of each polarization, null slots included, and restarts empty
at the stream start.

Output
------

Latency
~~~~~~~

The result of slot ``c`` is driven on ``out_*`` from rising edge ``c + 224``
(so it is sampled by the next block at edge ``c + 225``). The latency is 224
cycles for every slot, against the limit of 340.

Output word
~~~~~~~~~~~

For the stream slot ``c`` of polarization ``p``, once the output is filled:

* ``out_pol = p``;
* ``out_valid`` = the slot's ``in_valid``;
* for a symbol: ``out_sof`` and ``out_pilot`` as the slot's flags,
  ``out_dec`` the final decision, ``out_i`` and ``out_q`` the recomputed sample;
* for a null slot: ``out_sof``, ``out_pilot``, ``out_dec``, ``out_i`` and
  ``out_q`` are 0.

Output fill
~~~~~~~~~~~

After reset and after each re-lock, every ``out_*`` pin is 0 until the result
of the new stream slot 0 leaves, 224 cycles after it entered. So out_valid,
out_sof, out_pilot, out_pol, out_dec, out_i and out_q never depend on unwritten
memory. A reset-cleared fill counter holds them at 0.

Gold reference
--------------

Each polarization has two binary m-sequences ``u`` and ``v`` of degree 25, with
the polynomials of the Gold code in *Low-power LFSR Kernel Architecture in
Mobile Transmitter and Receiver Protocols and Software Defined Radios*
(section III, Table II):

* ``u[m] = u[m-3] XOR u[m-25]``  (``f1(x) = 1 + x^3 + x^25``);
* ``v[m] = v[m-1] XOR v[m-2] XOR v[m-3] XOR v[m-25]``  (``f2(x) = 1 + x + x^2 + x^3 + x^25``).

The Gold sequence is ``g[m] = u[m] XOR v[m]``.

Look-ahead form
~~~~~~~~~~~~~~~

Two bits are produced per pilot symbol. Each generator runs the term-preserving
square of its polynomial, as in *Design of Efficient Linear Feedback Shift
Register for BCH Encoder* (section "Term Preserving Look Ahead
Transformation"): ``f(x)^2 = f(x^2)``, so

* ``u[m] = u[m-6] XOR u[m-50]``;
* ``v[m] = v[m-2] XOR v[m-4] XOR v[m-6] XOR v[m-50]``.

The lowest tap is 2 or more, so both bits of a step come from the 50-bit
register with no feedback inside the step. A 50-bit register must hold 50
consecutive bits of the degree-25 sequence; a sequence that satisfies only the
squared recurrence is wrong.

Seeds and reload
~~~~~~~~~~~~~~~~

* A seed is 25 bits: ``seed[i] = u[i]`` (or ``v[i]``) for ``i = 0 .. 24``.
* At a frame-start slot of polarization ``p`` the generators of ``p`` reload
  from the seeds in force. A fixed XOR network expands each seed to
  ``u[0 .. 49]`` with the degree-25 recurrence.
* Pilot symbol ``q`` of the frame (``q = 0, 1, ...``, counting the pilot slots
  of ``p`` from the frame start, the frame-start slot included when it is a
  pilot) uses ``g[2q]`` and ``g[2q+1]``. The frame-start slot's bits come from
  the seeds directly.
* Reference symbol: ``aI = g[2q] ? -7 : +7``, ``aQ = g[2q+1] ? -7 : +7``
  (QPSK on the outer corners).

Reference-valid flag
~~~~~~~~~~~~~~~~~~~~

Each polarization has a reference-valid flag, cleared by reset and by a
re-lock, and set by that polarization's frame-start slot. No LMS error is
computed while it is clear.

LMS estimator
-------------

Taps
~~~~

Each polarization holds ``T = max(5, L+1)`` complex taps ``h_0 .. h_{T-1}``,
16 bits per dimension, value ``h / 2^14``. At ``L = 3`` these are five taps,
one more than the tiles use. Every tap is trained, presettable and read in
status. Where each tap enters:

.. list-table::
   :header-rows: 1

   * - taps
     - LMS error
     - tiles (broadcast ``b_k``)
     - recompute
   * - ``h_0`` (cursor)
     - yes
     - no
     - no
   * - ``h_1 .. h_L``
     - yes
     - yes
     - yes
   * - ``h_{L+1} .. h_{T-1}`` (``h_4`` at ``L = 3``, none at ``L >= 4``)
     - yes
     - no
     - yes

At reset ``h_0 = (16384, 0)`` and the other taps are 0. A re-lock keeps the
taps.

Pilot blocks
~~~~~~~~~~~~

A pilot block of polarization ``p`` is a run of consecutive symbols of ``p``
that are all pilots. A frame-start slot, a non-pilot symbol or a null slot of
``p``, the stream start and a re-lock end the run; a frame-start pilot starts a
new one.
``run(n)`` counts the pilots of the current block up to and including symbol
``n``.

Error
~~~~~

The error of the pilot symbol ``n`` of ``p`` (in slot ``c``) is computed when
all of these hold: ``run(n) >= T``; the reference-valid flag of ``p`` is set;
``lms_enable`` is 1 at slot ``c``. Then, with the Gold symbols ``a_{n-k}`` of
the block and the taps ``h_k`` in force at slot ``c``:

``E = 512*r_n - sum over k = 0 .. T-1 of h_k * a_{n-k}`` (complex, exact)

``e = sat16(E >>> 5)`` per dimension (units of 1/16 LSB).

A pilot block shorter than ``T`` symbols (five at ``L = 3``) trains nothing.

Update
~~~~~~

For ``k = 0 .. T-1``: ``g_k = e * conj(a_{n-k})`` (exact) and
``h_k <- sat16(h_k + (g_k >>> mu))`` per dimension, where ``mu`` is the value in
force at slot ``c``, clamped to 4 .. 15.

Tap timing
~~~~~~~~~~

This is the delayed LMS, with delay ``D = 3`` symbols of the same polarization.

* A tap set is the ``T`` taps of one polarization. The set in force at slot
  ``c`` is the set that the symbol of slot ``c`` uses in the tiles
  (``h_1 .. h_L``) and in its LMS error (``h_0 .. h_{T-1}``).
* The update from the error of slot ``c`` changes all ``T`` taps at once. It is
  in force from slot ``c + 6`` on, and not before. Updates of one polarization
  land on its own slots, so two never meet.
* A tap preset applied at slot ``c_a`` (see Configuration) is in force from
  ``c_a`` on. Every error of a slot before ``c_a`` is then discarded.
* A re-lock at slot ``c_r`` discards every error of a slot before ``c_r``,
  the update due at ``c_r`` included.
* The recompute of slot ``c`` uses ``h_1 .. h_{T-1}`` of the set in force at
  slot ``c + 216``.

Configuration and status
------------------------

The register ring (``doc/interface.rst``) writes a shadow register in the
``ring_clk`` domain. The core takes the shadow into a pending register on the
synchronised request, and applies the pending configuration at the next
frame-start slot of polarization X (``in_valid = 1``, ``in_sof = 1``,
``in_pol = 0``, no re-lock). The whole configuration is in force from that
slot ``c_a`` on, for both polarizations:

* ``mu`` and ``lms_enable`` for errors of slots ``>= c_a``;
* the seeds for frame starts at slots ``>= c_a`` (X reloads at ``c_a`` itself);
* when ``tap_load`` is 1, the preset taps of both polarizations are in force
  from ``c_a`` (and the LMS errors of earlier slots are discarded).

A second request before the pending configuration is applied replaces it.

On the same synchronised request the core takes a status snapshot: the
re-lock counter, both reference-valid flags and both tap sets in force at the
slot in the input stage at that cycle. The snapshot is held until the next
request. The ring loads it into the chain a fixed 4 ``ring_clk`` cycles after
the ``ring_upd`` edge, by which time the snapshot is stable.

Reset
-----

``rst_n`` is the only reset pin. It is active low, asserted asynchronously and
released through a two-stage synchroniser in each clock domain:
``u_reset_core`` gives ``core_rst_n`` on ``clk`` and ``u_reset_ring`` gives
``ring_rst_n`` on ``ring_clk``. Both domains share the pin, so the block has
no reset of one domain alone. Every assertion resets both domains at once, and
only their releases differ.

Assertion
~~~~~~~~~

Every register of both domains has an asynchronous clear, so the whole block is
in its reset state while ``rst_n`` is low, with no clock edge needed. This
covers the core and tile pipelines, the ring, both synchronisers and the
request and acknowledge toggles of the ring handshake. ``out_*`` and
``ring_out`` go to 0 as soon as ``rst_n`` falls. Two kinds of state have no
clear:

* the SRAM arrays, which are never read before they are written after the
  stream start,
* the latches of the clock gates, which follow their enables while the clock
  is low. In reset every core gate is disabled and both ring gates are enabled.

Reset values: configuration as in the ring map, taps as above, path metrics
and histories 0, every flag, counter and toggle 0, outputs 0. A reset in
mid-stream drops every slot in flight. A reset in the middle of a ring transfer
aborts it: the chain is 0, the shadow and the core's configuration hold the
reset configuration, and both toggles are 0.

Minimum length
~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 6 ``clk`` periods (43.62 ns, 1.09
``ring_clk`` periods).

* The block itself needs little. ``rst_n`` reaches only the four flops of the
  two synchronisers, whose clear needs a pulse of 0.17 to 4.14 ns at the slow
  corner (``RESET_B`` minimum pulse width of ``sg13g2_dfrbp_1`` and
  ``sg13g2_sdfrbp_1``, 0.02 to 2.5 ns of slew). The synchronisers then hold
  ``core_rst_n`` low until E2 and ``ring_rst_n`` until R2 (see Release), so
  each internal reset lasts at least one period of its own clock, whatever the
  pulse at the pin. The synchroniser depth sets when each domain leaves reset,
  not the minimum length.
* The ring transfer sets the length. A reset clears the chain, the shadow and
  both toggles, and the ring master must see it to drop its transfer and start
  again. The master samples ``rst_n`` on ``ring_clk``, so the pulse must cover
  one rising edge of ``ring_clk`` with the setup and hold of the master's
  sampling register. Six ``clk`` periods leave 3.62 ns for them beyond the
  40 ns period. A pulse of five periods (36.35 ns) can fall between two
  ``ring_clk`` edges, and the master then shifts on into a chain that was
  cleared.
* The sample ports need no length of their own, because the core takes the
  first valid slot after the release as stream slot 0.

Release
~~~~~~~

Let E1 be the first rising edge of ``clk`` after ``rst_n`` rises, and R1 the
first rising edge of ``ring_clk``. ``core_rst_n`` rises after E2 and
``ring_rst_n`` after R2. No port accepts a transfer while the logic behind it
is in reset:

* Slots sampled while ``rst_n`` is low and at E1 and E2 are ignored. The slot
  sampled at E3 is the first that the core can take.
* ``ring_in`` and ``ring_upd`` are ignored while ``rst_n`` is low and at R1 and
  R2. R3 is the first edge that shifts the chain or takes an update.
* ``out_*`` stay 0 until the first result of the stream leaves (Output fill),
  and ``ring_out`` shows the chain, which is 0 after reset.

Every unit of the core is cleared by ``core_rst_n`` and leaves reset after E2.
With a valid slot at E3 (stream slot 0, ``c0 = E3``) the units take it at the
edges of the timing contract:

.. list-table::
   :header-rows: 1

   * - unit
     - leaves reset
     - first edge with stream slot 0
   * - ``rsse_input``
     - after E2
     - ``c0``: input register
   * - ``rsse_gold``, ``rsse_lms``
     - after E2
     - ``c0 + 1``: flags, generators and LMS stage 1
   * - ``rsse_broadcast``
     - after E2
     - ``c0 + 1``: slot pipeline; ``c0 + 2``: start word
   * - ``rsse_tile``
     - after E2
     - ``c0 + 3``: broadcast edge register; results of step 0 after ``c0 + 9``
   * - ``rsse_survivor``
     - after E2
     - ``c0 + 11``: row 0 written
   * - ``rsse_sample_delay``
     - after E2
     - ``c0 + 1``: slot ``c0`` written
   * - ``rsse_recompute``
     - after E2
     - ``c0 + 1``: stream age; ``c0 + 218``: slot ``c0`` taken
   * - ``rsse_output``
     - after E2
     - ``c0 + 1``: fill counter; ``c0 + 224``: first result
   * - ``rsse_config``
     - after E2
     - E3: the request synchroniser's first sample
   * - ``rsse_ring``
     - after R2
     - R3: first shift or update

In silicon E1 and R1 can each move one edge later when ``rst_n`` rises within
the recovery time of a synchroniser's first flop (up to 0.8 ns at slow). The
first slot taken is then E4, and the first ring edge R4, so the ring master
starts its first transfer 4 ``ring_clk`` cycles or more after ``rst_n`` rises.

When both clocks run, the core leaves reset first: E2 comes 7.27 to 14.54 ns
after ``rst_n`` rises and R2 40 to 80 ns after it. In between, the core runs
while the ring is held. The request toggle and the shadow keep their reset
values, so the core sees no request and keeps the reset configuration.

The ring leaves reset first only when ``clk`` is stopped during the release.
The ring then takes a transfer from R3, but its request waits in the core's
synchroniser, which the core reset holds at 0. No acknowledgement comes, so
the chain does not load at hold edge 4, and the read-back returns the
configuration followed by the bits that the master shifted in after it instead
of the status. When ``clk`` runs, the core leaves reset after its own E2, its
synchroniser takes the toggle at E3 and E4, and the configuration is pending
from E5 and applied at the next frame-start slot of X. The ring master must
not start a transfer while ``clk`` is stopped.

With ``test_mode = 1`` the synchronisers are bypassed, and ``rst_n`` drives the
internal resets directly.

Simulation from a random start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In silicon the clear acts on the level, so a power-up with ``rst_n`` low clears
every register. A two-state simulation clears a register only on a falling
edge of its reset or on a clock edge while the reset is low, and a register
behind a clock gate then needs its gate open.

* The ring's two gates are enabled while ``ring_rst_n`` is low. The shadow, the
  request toggle and the chain therefore clear at the next ``ring_clk`` edge,
  R1 at the latest, whatever state the ring synchroniser starts in. Until then
  ``ring_out`` is held at 0 by ``ring_rst_n``.
* The core's gates are disabled in reset. Their banks clear only on a falling
  edge of ``core_rst_n``, which a simulation sees only if the core
  synchroniser's output was high before, that is after two ``clk`` edges with
  ``rst_n`` high. Benches start that way. Started with ``rst_n`` low, 2 of 3
  random starts keep power-up values in some of the tap registers, the applied
  configuration, the re-lock counter and the status snapshot. This is a listed
  miss (``reset-tests`` in ``signoff/pending``). Enabling the core's gates in
  reset, as the ring's are, would remove it.

Reset tests
~~~~~~~~~~~

``make reset-tests`` runs ``tests/resets/run.sh``, and ``make signoff`` runs it
too. Every run starts from a random power-up state
(``+verilator+rand+reset+2``). The reset bench (``reset_tb``) resets the block
for the minimum length beside a twin that is reset longer and released in the
same instant. From the release on, every output and ``ring_out`` must equal the
twin's. Every output must be 0 in reset and until the first result, and that
result must be the slot sampled at E3, 224 cycles later. The bench's ring
master learns of a reset only at ``ring_clk`` edges. It drives ``ring_upd`` at
random in reset and in every hold window and at R2, starts the next transfer
at R3, and checks every bit read back, including the status of the first
transfer after each reset. A checker bound into every ``rsse_sram`` flags a
cycle that reads and writes one row. ``make reset-broken``
(``tests/resets/broken.sh``) shows every case failing on a broken copy of the
RTL or with a reset one period short.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - result
   * - reset with only the core busy (with one reset pin, "alone" means one domain busy)
     - ``traffic_core_alone``: 41 resets at random points, 10 of them in the pipeline fill and 10 around the first result
     - passes
   * - reset with only a ring transfer busy
     - ``transfer_ring_alone``: 28 resets across a transfer, null slots only
     - passes
   * - reset with both busy
     - ``transfer_a``, ``transfer_b``: 28 resets each, with frames, pilots and re-locks
     - pass
   * - access in the first cycle after each reset
     - every run: a symbol at E3 and its result at E3 + 224; ``transfer_*`` and ``ring_first``: first shift at R3, ``ring_upd`` at R2 ignored
     - passes
   * - minimum length in each ``clk`` cycle of a transfer between the clocks
     - ``transfer_a``, ``transfer_b``: resets from 2 ``clk`` edges before the update edge to 25 after it (the load at hold edge 4 comes about 22 after), two ring phases
     - pass
   * - minimum length from a random start
     - ``power_up_high2_s6`` to ``_s8``: ``rst_n`` high for two ``clk`` edges first
     - pass
   * - minimum length from a random start, ``rst_n`` low from the first edge
     - ``power_up_high0_s1``, ``_s5``, ``_s6``
     - 2 of 3 fail (listed miss)
   * - ring released first
     - ``ring_first``: ``clk`` stopped through the release and one transfer
     - passes
   * - reset one ``clk`` period short
     - ``make reset-broken``, mode ``short``
     - the ``transfer_*`` runs fail, as they must
   * - resets of 11 and 12 periods, mid-frame, during the output fill, at six phases of a ring transfer
     - main bench, run ``reset``
     - passes

DFT
---

* Every flop is a scan flop. Chains are per clock domain and stitched by
  location. Each tile has one chain of its own (``scan_in``/``scan_out`` of the
  tile). The top has three ``clk`` chains and one ``ring_clk`` chain. No chain
  ends on the first stage of a synchroniser.
* Clock gates are ``sg13g2_slgcp_1`` behind ``rsse_clock_gate``, with
  ``SCE = scan_en`` (see Clock gating).
* ``scan_en = 1`` holds every SRAM memory enable (``A_MEN``, ``B_MEN``) at 0, so
  shift never reads or writes a macro.
* ``test_mode = 1`` bypasses the reset synchronisers.
* Modes: ``func`` (``scan_en = 0``, ``test_mode = 0``) and ``shift``
  (``scan_en = 1``, ``test_mode = 1``, every clock at 40 ns).

Clock gating
------------

Every register bank of the top that loads only on an enable has a clock gate
of its own, 155 gates in all:

.. list-table::
   :header-rows: 1

   * - unit
     - gated bank
     - clock enabled when
   * - ``rsse_input``
     - re-lock counter
     - a slot re-locks and the counter is below 65,535
   * - ``rsse_config``
     - pending configuration
     - a request arrives
   * - ``rsse_config``
     - applied configuration
     - a configuration is applied
   * - ``rsse_config``
     - status snapshot
     - a request arrived in the cycle before
   * - ``rsse_ring``
     - shadow and request toggle
     - an update is taken, or ``ring_rst_n`` is low
   * - ``rsse_ring``
     - chain
     - the chain shifts or loads, or ``ring_rst_n`` is low
   * - ``rsse_lms``
     - stages 2 to 6, a gate each
     - the stage before holds a valid error
   * - ``rsse_lms``
     - taps of X, taps of Y, a gate each
     - a preset is applied, or an update of that polarization is written
   * - ``rsse_gold``
     - generators of X and of Y, a gate each
     - the slot is a frame start or pilot of that polarization
   * - ``rsse_survivor`` (2)
     - record register
     - the tiles hold a step of its polarization
   * - ``rsse_survivor`` (2)
     - read data register
     - a macro read is returned
   * - ``rsse_best_state``
     - input register
     - a search starts
   * - ``rsse_best_state``
     - middle register
     - the search's first levels are valid
   * - ``rsse_reorder`` (2)
     - each of the 64 entries
     - that entry is written
   * - ``rsse_reorder`` (2)
     - read register
     - the recompute reads its polarization
   * - ``rsse_recompute``
     - decision history of X and of Y, a gate each
     - the recompute takes a slot of that polarization
   * - ``rsse_sample_delay`` (2)
     - read data register
     - the macro was read in the cycle before

Control registers of up to 16 bits with an enable (stream and fill counters,
memory pointers, valid flags, the best-state index, the ring's hold counter)
keep a hold multiplexer instead of a gate. Registers that load every cycle
(input register, broadcast, LMS stage 1, recompute pipeline, output register)
have no enable to gate.

The tile has no clock gate, because each of its registers loads every cycle.
The two polarizations take alternate cycles, so the broadcast edge and step
registers, the tap multiples, the state register, the stage-2 register and the
result outputs hold one polarization's step in one cycle and the other's in the
next. Null slots still step the trellis. No tile register keeps its content
from one cycle to the next, so a gate could only stop the tiles while no
stream is locked, which does not happen at one symbol per cycle. It would cost
a gate cell per bank and an enable net from the top to each tile, for no saving
in operation.

Top units and pipeline timing
-----------------------------

The top is built from these units, one module per file. Cycle ``c`` is the
edge that samples slot ``c``.

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``rsse_top``
     - integration, tile instances and the shuffle wiring, tie-offs
   * - ``rsse_input``
     - input register, null forcing, parity lock and re-lock, stream counters
   * - ``rsse_gold``
     - Gold generators and reference-valid flags of both polarizations
   * - ``rsse_lms``
     - tap registers, presets, time-shared delayed LMS datapath
   * - ``rsse_broadcast``
     - broadcast word of each step, tap masking, broadcast register
   * - ``rsse_ring``
     - ``ring_clk`` domain: chain, shadow, request toggle, hold window
   * - ``rsse_config``
     - ``clk`` domain: pending and applied configuration, status snapshot
   * - ``rsse_survivor``
     - one polarization: row write, three macros, block traceback
   * - ``rsse_best_state``
     - pipelined 16-way modulo minimum
   * - ``rsse_reorder``
     - 2 x 32 decision reorder buffer of one polarization
   * - ``rsse_sample_delay``
     - one polarization's sample delay macro
   * - ``rsse_recompute``
     - decision history, ISI sum and saturation, time-shared
   * - ``rsse_output``
     - output fill counter and output register
   * - ``rsse_sram``
     - wrapper of ``RM_IHPSG13_2P_256x32_c2_bm_bist``: BIST tie-offs, ``A_DLY`` and ``B_DLY`` at 1, enables gated by ``scan_en``
   * - ``rsse_clock_gate``
     - wrapper of ``sg13g2_slgcp_1``
   * - ``rsse_sync``
     - two-stage synchroniser
   * - ``rsse_reset_sync``
     - reset synchroniser with ``test_mode`` bypass

Timing contract between the units:

* ``rsse_input`` holds slot ``c`` in its output register after edge ``c``.
* The tap set in force at slot ``c`` is the content of the tap registers in
  the cycle after edge ``c + 1``. An update from the error of slot ``c`` is
  written at edge ``c + 7``, so that it is first in force at slot ``c + 6``.
  A preset applied at slot ``c_a`` is written at edge ``c_a + 1``.
* ``rsse_broadcast`` registers the broadcast word of step ``n`` at edge
  ``c_n + 4``, built from slot ``c_{n+1} = c_n + 2`` and the taps in force for
  it; the tile samples it at edge ``c_n + 5``.
* Tile results of step ``n`` are valid after edge ``c_n + 9``; the top registers
  them at edge ``c_n + 10`` and writes row ``n`` with that edge's address and
  data at edge ``c_n + 11``.
* The recompute of slot ``c`` uses the tap registers' content in the cycle after
  edge ``c + 217`` (the set in force at slot ``c + 216``).
* The output register is loaded at edge ``c + 224``.

The contract is the same at every ``L``. At ``L = 3`` the fifth tap gives the
LMS error sum three pair sums in place of two, and the recompute's carry-save
sum nine terms per dimension in place of seven, as at ``L = 4``. Neither adds a
pipeline stage.
