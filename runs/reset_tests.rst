Reset tests and the minimum reset length
========================================

The specification asked for 11 ``clk`` periods of reset without a derivation,
and the bench tested resets of 11 and 12 periods at one ring phase. We derived
the minimum again from what a reset has to clear. Every register has an
asynchronous clear and the synchronisers stretch both internal resets, so the
block needs only the clear pulse of its four synchroniser flops. The length is
set by the ring master, which must see the reset at a ``ring_clk`` edge to drop
its transfer. One ring period with margin gives 6 ``clk`` periods (43.62 ns).

``tests/resets`` tests that length. ``reset_tb`` runs the block beside a twin
that is reset longer and released in the same instant, with a ring master that
sees ``rst_n`` only at its own edges. ``requests_tb`` places frame starts,
re-locks and tap writes around a ring request's arrival.

Command: ``bash tests/resets/run.sh`` (Verilator 5.046, 2 min 16 s).

::

    PASS transfer_a (20 s): resets 29 reset_cycles 6 offsets 28 compared_cycles 204452 first_outputs 29 transfers_read 29 sram_both_cycles 1523304 sram_collisions 0
    PASS transfer_ring_alone (23 s): resets 29 reset_cycles 6 offsets 28 compared_cycles 204452 first_outputs 0 transfers_read 29 sram_both_cycles 9 sram_collisions 0
    PASS traffic_core_alone (1 s): resets 41 reset_cycles 6 offsets 0 compared_cycles 15009 first_outputs 22 transfers_read 0 sram_both_cycles 71305 sram_collisions 0
    FAIL power_up_high0_s1 (exit 0): ERROR 1708.45 ns (clk edge 235, ring edge 43): out 20ed409b, twin 22f154e5
    FAIL power_up_high0_s5 (exit 0): ERROR 1715.72 ns (clk edge 236, ring edge 43): out 312e1fa7, twin 30ad3396
    PASS frame_start_a (4 s): checks 20 sram_both_cycles 398667 sram_collisions 0
    15 passed, 2 failed

The two failures start with ``rst_n`` low before the core's synchroniser has
seen two ``clk`` edges. When that synchroniser powers up low, ``core_rst_n``
never falls, and a two-state simulation then clears a register only at a clock
edge. The core's clock-gated banks have their gates disabled in reset, so they
keep their power-up values. A probe bench, not kept, read them four clk edges
after such a reset. In 3 of 6 seeds the X taps, the applied ``mu`` or the
re-lock counter still held power-up values (``mu`` 12, 6 and 2 against 8). The
ring had the same fault, and its gates have been enabled in reset since
8fe03f2. Silicon clears both on the level. The RTL is unchanged, and the runs
stand as a listed miss (``reset-tests``).

``bash tests/resets/broken.sh`` (4 min 17 s) runs each case on a broken copy:

.. list-table::
   :header-rows: 1

   * - copy
     - cases that must fail
     - first failure
   * - reset of 5 periods
     - ``transfer_a``, ``transfer_b``, ``transfer_ring_alone``
     - ``ring_out 0, expected 1 (read-back bit 4)``
   * - reset synchroniser with one stage
     - ``transfer_a``, ``traffic_core_alone``, ``ring_first``, ``power_up_high2_s6`` to ``_s8``
     - ``output 33a37b9f before the first result of the stream``
   * - tap registers without reset
     - ``traffic_core_alone``
     - ``out 2e308018, twin 2e408018``
   * - delay macro read on the written row
     - ``traffic_core_alone``, ``frame_start_a``
     - ``u_sample_delay_y.u_delay.u_sram_check reads and writes row 108 in one cycle``
   * - no apply in the arrival cycle
     - ``frame_start_a``, ``frame_start_b``
     - ``variant 1, frame start at A3 + (-1): 1 applies, expected 2``
   * - status snapshot at the arrival
     - ``relock_a``, ``relock_b``, ``training_a``, ``training_b``
     - ``re-lock at A2 + (0): status ...``

Every copy failed every case named. A copy of the ring without its gates
enabled in reset (the fault of 8fe03f2) passed ``transfer_a``: the master
drives ``ring_upd`` at R2, which clocks the shadow while the ring is still in
reset. That copy is not in the script. Not run: gate-level netlists, and ring
phases other than the eight in the script.

Both benches now instantiate the block through one wrapper,
``tests/resets/functional_top.sv`` (scan and test held off, the result ports
in one word), in place of three copies of the instantiation (sixth pass).
Run again on the RTL of 5d7355d: 15 of 17 pass, with the same two listed
misses (``power_up_high0_s1``, ``power_up_high0_s5``), and
``tests/resets/broken.sh`` still fails every named case on each of its six
broken copies.

The two benches' clock generators, edge counters and edge-time functions now
stand once, in ``tests/resets/bench_clocks.sv`` (seventh pass, branch
``benchclk``). Before and after, on the same commit's RTL: ``run.sh`` gives
15 of 17 with the same two listed misses and the same printed figures per
case; ``broken.sh`` output is byte-identical; traces of every clock edge
with its time are identical for ``ring_first``, ``transfer_b``,
``frame_start_a`` and ``power_up_high0_s5``. The example figures above
(``transfer_a``, 204,452 compared cycles) are older than the current RTL,
which prints 245,305.
