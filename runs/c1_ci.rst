C1: CI in a clean clone
=======================

``bash .ci/run`` ran in a fresh clone of ``f9ba5fd`` with an empty ``HOME``
and ``CI=true``, in 19 minutes. Every step passed:

.. code-block:: none

   15 passed in 3.22s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 22 s
   PASS  bench        13 of 13 items passed, 79 s
   PASS  mutants      2 of 2 items passed, 332 s
   figures: bench_burst_pair_cycles=776 bench_latency_cycles=1782
   check-floorplan: all checks passed
   PASS  constrained  19 of 19 items passed, 81 s
   PASS  exceptions   3 of 3 items passed, 81 s
   PASS  sdc          23 of 23 items passed, 81 s

The mutant check passed with five survivors, which stay open until better
tests catch them:

.. code-block:: none

   survivor 0   rtl/jdm_trellis_residual.sv:64  high_minus_one stuck at 1
   survivor 17  rtl/jdm_sram_256x64.sv:19       ~write_enable stuck at 1
   survivor 24  rtl/jdm_trellis_lane.sv:207     bit 3 of a carry-save majority stuck at 1
   survivor 28  rtl/jdm_trellis_residual.sv:67  ~low[9] stuck at 1
   survivor 92  rtl/jdm_trellis_msb.sv:32       group_propagate[2] stuck at 0

C2 repeated the same run on ``5954d1a``, after the trellis's last change, and
passed every step again in 19 minutes. Its mutant draw left four survivors,
the same as above less the comparator bit in ``jdm_trellis_msb.sv``:

.. code-block:: none

   PASS  mutants      2 of 2 items passed
   figures: bench_burst_pair_cycles=776 bench_latency_cycles=1782
   check-floorplan: all checks passed
   PASS  sdc          23 of 23 items passed, 79 s
