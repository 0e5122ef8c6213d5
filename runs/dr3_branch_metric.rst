DR-3 branch metric scale
========================

We run the model at Es/N0 = 20 dB on the channel of the test vectors (h = 1, 0.25+0.1j, -0.12+0.05j,
0.06, -0.03, the same for both polarizations), with the true taps preset through the ring and LMS off.
The block's decisions are compared with the transmitted symbols and with a floating-point RSSE that has
the same 16-state trellis, per-survivor feedback, block traceback and merge depth, but unquantised
samples, taps and squared-distance metrics.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - Es/N0
     - 20.0 dB
   * - symbols compared
     - 23616
   * - block SER
     - 0.05179 (1223)
   * - floating-point RSSE SER
     - 0.04671 (1103)
   * - decisions that differ
     - 0.01986 (469)
   * - correct subset BM at 511
     - 0.000 %
   * - other subsets BM at 511
     - 5.829 %

The block loses 0.51 percentage points of SER against the unquantised
reference. The correct subset's metric reaches 511 on 0.000 % of branches, so correct
branches do not tie with wrong ones at the limit.

Branch metric histogram (percent of branches, true state of each step, 9-bit BM bins):

* bins: 0 | 1-31 | 32-63 | 64-127 | 128-255 | 256-510 | 511
* correct subset: 1.23 | 66.50 | 21.59 | 9.64 | 1.03 | 0.01 | 0.00
* other subsets: 0.00 | 0.16 | 0.81 | 8.89 | 43.10 | 41.21 | 5.83

Command: ``python3 model/branch_metric_run.py --symbols 12000 --seed 3 --es-n0 20`` (seed 3, 12000 symbols per polarization).
