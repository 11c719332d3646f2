S1: first synthesis of the full design
======================================

The first flat synthesis of every unit at full size, with all eight SRAMs,
was counted per unit at both legal values of ``STATES_PER_CYCLE``
(``make synth-units``). The first count was made while the units were
still changing (141,013 cells at four states a cycle). The count below,
repeated on ``de5041c`` beside P4, is the one in the specification:

.. code-block:: none

   unit                       P=4 cells   flops  icg       area     P=2 cells
   jdm_estimator                  27993    1637   25     348911         28318
   jdm_ingest                      2263     823   16      64642          2307
   jdm_output_buffer                188      71    2       5692           188
   jdm_prewhitener                35358    2685   41     514418         35358
   jdm_traceback                   1326     289    7      27394          1326
   jdm_trellis                    70557    5190   21     920423         42005
   top glue                         666     390    4      27016           666
   total                         138351   11085  116    1908496        110168

The plan expected about 33,000 cells, so the design is four times its
planned size. The cause is the datapath the plan describes, in a kit without
full-adder cells: eight 16 x 12 multipliers and ten covariance products in
the estimator, ten 18 x 16 whitening multipliers and a 35 x 22 shared
multiplier in the prewhitener, and 64 squarers with their adders in the
trellis's 16 branch metrics. At two states a cycle the trellis halves, but
that value misses both the carrier count and the latency bound, so four
stays.

Decision: the planned size is corrected in the specification, and the
outline is derived from this area. The locked ceiling of 66,000 cells (the
sign-off ``size`` check allows 1.5 times that) is not met, which stands in
``signoff/pending``. Nothing was padded or cut.
