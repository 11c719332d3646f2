P1 and P2: first placements of the full design
==============================================

P1 placed the full design on the L for the first time. The outline came out
at 2,920 x 1,947 um, from 1.90 mm2 of cells and 0.57 mm2 of macros at 53%.
Every macro was legal, but setup missed by over a nanosecond, mostly in the
prewhitener's output stage:

.. code-block:: none

   3_place_detail.func: tns max -467.07 wns max -1.15
   -1.150  u_prewhitener.u_factor.shift_code[3]/Q -> u_prewhitener.wb_write_data[39]/D
   -1.116  u_prewhitener.wb_write_data[1]/Q -> u_prewhitener.square_sum[23]/D
   -0.846  u_estimator.operand_user[0][17]/Q -> u_estimator.product[1][51]/D

The shift code of the normalization drove the variable shift, rounding and
saturation of all four whitened dimensions in one cycle, and the SNR squares
were summed straight from the write register. These stages and the
estimator's multiplier inputs were reworked in the RTL before it was
committed. The RTL of that moment was not kept apart, so the change shows
only in the commit of the prewhitener and estimator.

P2, after those changes, reached -0.78 ns with only a few endpoints failing:

.. code-block:: none

   3_place_detail: tns max -2.19 wns max -0.78
   u_estimator -> top                     -0.784 ns     2
   u_prewhitener -> u_prewhitener         -0.450 ns     6

These were the estimator's outputs into the top, and a handful of
prewhitener paths. Both units were reworked again before they were
committed, and P4, on the committed RTL, confirmed the result.

Hold stood at about -0.6 ns in both runs, as expected with ideal clocks and
no hold repair. It is left to the clock-tree stage.
