P4: placement on the complete RTL
=================================

P4 ran ``make place image`` on a clean export of ``de5041c``, the first
commit with every unit, with four threads. Stage times:

.. code-block:: none

   1_synth: 300 s
   2_floorplan: 28 s
   3_place_global: 441 s
   3_place_detail: 490 s

The floorplan script derived the outline and placed the macros by query:

.. code-block:: none

   Outline: core 2920.32 x 1946.70 um, arm 1752.48 um wide, strip 1073.52 um high
   Area: cells 1897808 um2 (ties 87055), macros 568738 um2, L core 4665252 um2, utilization 52.9%
   Macro u_pinv0.u_macro        R0 at (4.80 1831.70) (789.28 1950.48)
   Macro u_decision0.u_macro    R0 at (1340.64 1831.70) (1757.28 1950.48)
   Macro u_pinv1.u_macro        MX at (4.80 1452.92) (789.28 1571.70)
   Macro u_decision1.u_macro    MX at (1340.64 958.52) (1757.28 1077.30)
   Macro u_burst_buf0.u_macro   MX at (4.80 3.78) (601.28 122.56)
   Macro u_burst_buf1.u_macro   R0 at (4.80 382.56) (601.28 501.34)
   Macro u_white0.u_macro       MX at (650.88 3.78) (1247.36 122.56)
   Macro u_white1.u_macro       MX at (1296.96 3.78) (1893.44 122.56)

The arm is wider than the 1,241 um the plan needs for the table and the
decision bank side by side, so the decision bank stays at the notch's edge.
Setup after detailed placement and repair:

.. code-block:: none

   3_place_detail: tns max -0.00 wns max -0.00
   worst slack max -0.00
   worst slack min -0.61
   u_prewhitener -> u_prewhitener         -0.004 ns     1
   top -> top                              0.008 ns     0
   u_estimator -> u_estimator              0.021 ns     0
   u_trellis -> u_trellis                  0.070 ns     0

One endpoint misses by 4 ps, against the target of -0.36 ns for this stage,
so the placed timing target is met. The trellis's two-cycle loop has 70 ps
of slack, and the worst paths of every unit lie within 80 ps of each other,
so the clock tree and the routed parasitics will decide the next round.
The scan chains were stitched by placement into eight chains, chain 0 with
486 registers on ``clk_chan`` and 1,509 or 1,510 on each of the others.

Not run: clock tree, hold repair, global and detailed routing (so no
overflow or DRC figure), the fast corner's setup, and the full sign-off.
The picture in the README is this run's ``3_place_detail.units.png``.
