F16: why the routed repairs' gains on the estimator's setup were lost
=====================================================================

In F15 every routed pass timed the estimator's ``request_symbols_a[1]`` to
``fit`` paths near -0.09 ns in its session, and the routed wires gave about
-0.5 ns again (the last pass: -0.09 ns in its session, -0.566 ns at
sign-off). These probes looked for the causes on F15's databases. They ran
beside F15's after-ECO lane, at three and eight threads.

The estimate against sign-off's extraction
------------------------------------------

Sign-off scales the extracted capacitance by 1.12 at the slow corner and
0.88 at the fast one, and the flow reads its own extractions the same way.
Its placement estimate used the kit's wire RC at every corner. On F15's
final database, a sample of every fiftieth net (3,537 nets, 2,646 signal
nets with wire capacitance in both) gave the extracted wire capacitance at
the slow corner as 1.160 times the estimate (median; mean 1.178, total
1.157). With the corner scale applied to the estimate (``a3b1383``) the
same sample gave 1.036 (median; mean 1.054).

On the same database the path ``request_symbols_a[1]`` to ``fit[3][17]``
read -0.566 ns on the scaled extraction, as sign-off did, and -0.257 ns on
the unscaled estimate.

P16a: the tree stage with the group-gate balance
------------------------------------------------

``clock_tree.tcl`` at ``084dc15`` up to its repair, on F14's detailed
placement (``3_place_detail.odb``), with the scaled estimates. The tree
builder had balanced each group gate's clock pin, so the registers behind a
gate arrived earlier or later by the gate and its subtree. The new pass
gave 44 gates 51 delay cells. Clock arrivals of the 12,042 core registers at
the slow corner, each tree timed on the unscaled estimate so that the two
compare:

.. list-table::
   :header-rows: 1

   * - Tree
     - Core registers, mean and deviation (ns)
     - 5% to 95% (ns)
     - Estimator registers, range (ns)
     - ``request_symbols`` / ``fit`` means (ns)
   * - F14's (F15 kept it)
     - 5.266, 0.141
     - 5.011 to 5.437
     - 4.839 to 5.382
     - 5.259 / 5.060
   * - P16a
     - 5.392, 0.088
     - 5.230 to 5.512
     - 5.198 to 5.574
     - 5.356 / 5.389

So the fit registers, which had arrived 0.20 ns before the registers that
feed them, now arrive 0.03 ns after. The stage's own report before repair
read -1.37 ns (TNS -176.52 ns) on the scaled estimate; F14's read -0.85 ns
on the unscaled one, so the two do not compare. The probe stopped before
the repair, and the tree has not been routed.

F16: the routed passes with the scaled estimates
------------------------------------------------

F15's detailed route and its extraction, with the routed passes at
``a3b1383``, at eight threads (``make final`` with the earlier stages held
old). The route repair's figures, read from its log during the run:

.. code-block:: none

   5_route_repair_before: tns max -22.28 wns max -1.91
   5_route_repair_changes: tns max -1.47 wns max -0.16
   5_route_repair: 3616 nets touched, 3033 wires taken out
   5_route_second_before: tns max -20.69 wns max -1.03
   5_route_second_changes: tns max -7.38 wns max -0.48

F15's second repair had started at -0.58 ns. So the scale alone did not
close the gap: the route repair read -0.16 ns in its session and its routed
wires -1.03 ns, on ``request_symbols_a[1]`` to ``fit[3][2]``. On the route
repair's database the path read -1.026 ns on the scaled extraction and
-0.837 ns on the scaled estimate of every net, so most of the loss was
there before any wire was routed.

The legalizer's lines gave the cause. The route repair legalized 688 new
and resized cells by 8,427 um in all, about 12 um each and up to 104.7 um:
in the estimator's dense rows each new cell sits on cells that are locked,
and the legalizer carries it to the nearest free site. The second repair
moved 81 cells by 920.8 um (up to 68.2 um), and F15's last pass 88 cells by
1,047.5 um (up to 81.6 um). The tool estimates a net again when a pin
joins or leaves it, not when its cell moves, so each repair went on timing
its cells where it had put them. F16 was stopped in the second repair's
incremental route, and its logs were lost when its folder was cleared for
F16b; the lines above were read during the run.

F16b: setup repaired in legalized rounds
----------------------------------------

The routed passes at ``04aa763`` (since reverted), from F15's detailed
route as F16, at eight threads. Setup is repaired in two rounds. After each round's
legalization every net is estimated at the legal places, and the
extraction is read again without the nets of the cells that the session
added, resized or moved. The route repair's lines:

.. code-block:: none

   5_route_repair_before: tns max -22.28 wns max -1.91
   Total cells: 336, total displacement 4027.5 u, max displacement 104.7 u
   Setup repair round 1: 730 nets of changed cells estimated at their legal places, worst slack -0.232 ns
   Total cells: 349, total displacement 159.0 u, max displacement 33.6 u
   Setup repair round 2: 756 nets of changed cells estimated at their legal places, worst slack -0.067 ns
   [INFO RSZ-0032] Inserted 27 hold buffers.
   Total cells: 709, total displacement 4561.5 u, max displacement 87.2 u
   5_route_repair_changes: tns max -0.36 wns max -0.07

The first round's repair read -0.162 ns before its legalization and
-0.232 ns after, so at this pass the displacement cost 0.07 ns. The route
repair then routed 3,662 nets (81 and 3 diodes) in 7,159 s, and its
extraction gave the second repair:

.. code-block:: none

   5_route_second_before: tns max -32.50 wns max -1.18
     u_estimator -> u_estimator             -1.175 ns    71

That is worse than F16 (-1.03 ns) and F15 (-0.58 ns). So the displacement
is not what loses the route repair's gains: from -0.07 ns at the legal
places in its session to -1.18 ns on its routed wires, the loss comes
after the changes report, in the shift-mode hold pass, the slew repair of
the hold cells, the final legalization or the route, or from the session's
mix of extracted and estimated nets. F16b was stopped there, and the
legalized rounds were taken out of the flow again (``f8a1187``).

What is left
------------

The scale of the estimates (``a3b1383``) and the group-gate balance
(``084dc15``) stay in the flow: the first makes the estimates read the
corners as sign-off does, and the second halves the tree's spread at the
stage where it was judged. Neither has been routed from its own tree yet.
The route repair's loss is not explained. The next probe times the route
repair's database after each of its steps on the same mix of extracted and
estimated nets, and the extracted result, to find the step that loses it.

Not run
-------

No probe has routed the tree of P16a, and no run has taken the two kept
changes through sign-off. The first F16b run was stopped in the route
repair to make room in memory for the after-ECO sign-off, and ran again
from the start. F16b's second repair was stopped after its first report.
