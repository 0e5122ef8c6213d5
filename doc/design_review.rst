Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each row gives the failing case, its severity, the
fix now in the specification, and the test or run that covers it. The state
column says what has run at the commit of the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - DR-1
     - Feedback sum, slicers and squared distance in one stage take 10.3 to 10.8 ns at slow against about 6.0 ns per stage.
     - serious
     - Feedback precomputed across the loop: stage 1 slices the shipped z and forms ``32 r_{n+1}`` minus the ``k >= 2`` terms; stage 2 subtracts ``b_1 a`` beside add-compare.
     - placed slow-corner timing of both stages; bench bit-exact
     - bench passes; the tile's sign-off misses setup at slow by 0.854 ns on stage 1 (``release_3``, as ``tile_eco_13``): open (``signoff/pending``)
   * - DR-2
     - Undelayed LMS loop (taps, error, update) needs about 13.5 ns against 12.0 ns.
     - serious
     - Delayed LMS, D = 3 symbols, one time-shared datapath.
     - placed timing of the LMS; ``training`` and ``workload`` runs
     - met at the top's sign-off, whose worst setup path is the LMS's ``u_lms.p5_scaled_q[1]`` to ``u_lms.p6_step_q[29]`` at +0.0265 ns (``release_3``); runs pass
   * - DR-3
     - Plain squared distance in LSB^2 saturates 511 on 31% of correct-subset metrics at Es/N0 = 20 dB.
     - serious
     - ``BM = min(511, (dI >>> 2)^2 + (dQ >>> 2)^2)``.
     - ``model/branch_metric_run.py`` (``runs/dr3_branch_metric.rst``)
     - run: correct subset at 511 on 0.000%; SER 0.052 against 0.047 unquantised
   * - DR-4
     - An ordered saturating feedback sum differs from a carry-save one; 18 bits wrap at L = 6.
     - serious
     - Every multi-term sum exact at full width and saturated once; ISI 18 bits at L <= 4, 19 at L = 5, 6.
     - ``fullscale`` run; ``tests/fb_taps/run.sh`` at L = 3, 4, 6
     - passes (fullscale; L = 3, 4, 6)
   * - DR-5
     - A 25-bit seed loaded into the 50-bit squared register with zeros above breaks the sequence from about pilot 12.
     - serious
     - XOR network expands each seed to 50 consecutive sequence bits; the frame-start slot uses the seed bits.
     - ``ring`` run with random seeds over two frames (the model uses a plain degree-25 LFSR); ``tests/test_model.py``; Gold unit bench
     - passes
   * - DR-6
     - Delay macros return unwritten rows after power-up and after a reset in mid-traffic.
     - serious
     - Fill counter holds every output at 0 until the first result of the stream leaves; recompute history restarts empty.
     - ``reset`` run; gate-level runs from random starts
     - reset run passes; from random starts 20 of 20 pass at RTL (``tests/random_start``); sign-off's gate-level runs pass at both levels (``release_3``)
   * - DR-7
     - A synchronised configuration lands on an undefined slot; a status read tears.
     - serious
     - Pending register applied at the next X frame start for both polarizations; status snapshot held until the next request.
     - ``ring`` runs at two ring_clk phases, status checked against the model
     - passes at three phases
   * - DR-8
     - A slipped slot leaves the block on the wrong polarization until reset.
     - serious
     - A disagreeing valid slot re-locks the parity and restarts the stream, keeping configuration and taps; status counts it.
     - ``slip`` run
     - passes
   * - DR-9
     - The taps of a symbol's recompute are undefined when training runs between entry and recompute.
     - serious
     - The recompute uses the taps in force at slot ``c + 216``.
     - ``training`` run
     - passes
   * - DR-10
     - In shift, random enables reach both ports of every macro.
     - serious
     - Memory enables gated by ``scan_en``.
     - shift-mode gate-level run; enable gating in ``rsse_sram``
     - ``tests/scan`` shift run passes on the final netlists of ``release_3``: the tile's chain of 1,344 registers and the top's 8 chains, with the SRAMs' enables checked in shift
   * - DR-11
     - R1 holds the other polarization during stage 2.
     - rule
     - R2 carries BMs, decisions, y, PMs, histories and b_1.
     - tile unit bench; ``workload`` run
     - passes
   * - DR-12
     - The predecessor field depends on tile orientation.
     - rule
     - The field is the absolute index x.
     - tile unit bench; traceback in every run
     - passes
   * - DR-13
     - Broadcast pins are 600 um or more from the recursion.
     - rule
     - Second tap register near the recursion.
     - placed tile timing
     - in the RTL; tile placed
   * - DR-14
     - NE and SE broadcast and result nets cross about 1,340 um of tile on Metal5 unbuffered.
     - rule
     - Meet slew and capacitance unbuffered, or move the pins to the channel edges.
     - top electrical check after routing
     - every tile pin faces the vertical channel, the tile's result outputs are driven by ``sg13g2_buf_4`` and ``sg13g2_buf_8`` cells, and the top buffers each broadcast net per tile row and each result at the cluster's west edge; the top's sign-off ``electrical`` check passes, no pin over a slew or capacitance limit (``release_3``)
   * - DR-15
     - SRAM DIN and address hold is about 1.0 ns at slow.
     - rule
     - Hold buffers at the macro inputs.
     - top hold timing at both corners
     - met at the top's sign-off: hold +0.0218 ns at slow, +0.0116 ns at fast (``release_3``)
   * - DR-16
     - Channels between tiles must stay plain.
     - rule
     - Placement blocked in the channels; the diagonal shuffle on Metal5.
     - floorplan check in CI; global route at the cluster centre
     - floorplan check passes; the diagonal shuffle runs through the east neighbour's feedthrough, so no signal net enters the centre square and each shuffle wire is one hop across a channel; the top's global route has no overflow, and its routing, DRC and LVS checks pass (``release_3``)
   * - DR-17
     - IR drop is measured per level, the limit is end to end.
     - rule
     - Own script adds the top's drop at the tile pins to the tile's own.
     - IR sum script after sign-off
     - ``make ir-sum`` in ``release_3``: worst 5.00 mV, 0.417% (VSS): passes
   * - DR-18
     - A null slot's decision enters the feedback history.
     - rule
     - Stated in the specification; null samples forced to 0 (see R2-2).
     - ``gaps`` run
     - passes
   * - DR-19
     - mu range and short pilot blocks.
     - rule
     - mu clamped to 4 .. 15; a pilot block shorter than the tap count T = max(5, L+1) trains nothing.
     - ``ring`` and ``training`` runs
     - passes
   * - DR-20
     - Ring start after reset and decision reorder storage.
     - rule
     - Master waits 4 ring_clk cycles; 2 x 32-entry reorder buffer.
     - ``ring`` and ``reset`` runs
     - passes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - R2-1
     - After a re-lock or a reset released mid-frame, pilots before the next frame start train the taps against a generator that is not aligned.
     - serious
     - Reference-valid flag per polarization, cleared by reset and re-lock, set by that polarization's frame start; no LMS error while it is clear.
     - ``slip`` and ``refvalid`` runs
     - fixed; passes
   * - R2-2
     - Undefined bus data in a null slot changes the null decision and so later valid results.
     - serious
     - The input stage forces the sample and flags of a null slot to 0 before any use; the bench drives random data in gaps.
     - ``gaps`` run
     - fixed; passes
   * - R2-3
     - The chain loads status on the ``ring_upd`` edge, before the request has reached the core, so a read returns the previous snapshot.
     - serious
     - The core takes the snapshot on the synchronised request; the chain loads it 4 ring_clk cycles after ``ring_upd``, gated by the acknowledgement.
     - ``ring`` runs (status after re-locks and during training)
     - fixed; passes

Third review: cluster wiring
----------------------------

The floorplan was amended after the first full pass (diagonal shuffle through
a neighbour's feedthrough, every tile pin facing a channel, port budgets from
the top's wires, buffered crossing nets, a planned reset distribution, a
shallow tile tree) and reviewed again against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - R3-1
     - The amendment put ``rst_n``, ``tile_id``, scan and test on the local south edge. For NE and SE that edge faces the east half of the horizontal channel, closed by the tiles, the centre and the block edge, so 14 nets have no legal route.
     - serious
     - Every pin that the top's column feeds stands on the local east edge after ``pm_out``; the local south edge holds only ``clk``, the shuffle and the feedthrough.
     - floorplan check in CI asserts every port's edge (``tests/floorplan/wrong_edge.py`` fails it with ``rst_n`` moved); top global route with 0 overflow
     - floorplan check passes in CI and fails with ``rst_n`` moved to the north edge; the top's global route has no overflow, and its routing, DRC and LVS checks pass (``release_3``)
   * - R3-2
     - The LMS held L+1 taps, so four at ``FB_TAPS`` = 3 against the five that the requirements fix.
     - serious
     - T = max(5, L+1) taps; the tiles take h_1 .. h_L; every post-cursor enters the LMS error and the recompute.
     - bench bit-exact at L = 3; ``tests/fb_taps`` at 3, 4, 6; ``training`` run with a fourth post-cursor, which the four-tap RTL fails
     - fixed; passes
   * - R3-3
     - With the horizontal pairs first from the corner, the worst feedthrough bit runs about 404 um (0.45 ns against 0.35 ns).
     - minor
     - Diagonal pairs nearest the corner on both edges, every second track, placed pin by pin; a strong first buffer.
     - tile timing of the ``fti_d`` to ``fto_d`` arc at slow; flat recursion report, diagonal group
     - the tile's sign-off meets the budgets of ``fti_d`` and ``fto_d`` in both modes (``release_3``); the flat recursion timing's diagonal group meets setup at slow by 0.651 ns (``make flat-timing`` on ``tile_eco_13`` and ``top_det_43``)
   * - R3-4
     - The second tap register may have lost its reason once ``bc_*`` lie 100 to 200 um from the recursion.
     - minor
     - None required; the register may go if the placed tile closes the ``bc_*`` path without it.
     - placed tile timing of the broadcast inputs
     - kept: the register stays in the RTL, which changes only with a report as its reason
