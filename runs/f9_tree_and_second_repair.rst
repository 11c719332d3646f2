F9: inner tree nets beyond a macro, and a second repair on the routed wires
==========================================================================

F8 missed setup by 1.91 ns. Its worst paths ran from the estimator's operand
registers to its partial-product registers, through delay cells that the
route repair's hold pass had added. Two things lay behind them.

- The estimator branch ``clknet_5_7_0_estimator_clk_regs`` drove three leaf
  buffers on the far side of ``u_pinv1``, over a wire that the router took
  round the macro's east end. Their inputs saw 1.49 ns at the slow corner,
  and the partial-product registers behind them were clocked 1.15 ns after
  the operand registers that feed them (launch 5.322 ns, capture 6.470 ns
  on the M6 database). The hold pass filled that gap with delay cells, seven
  of them in series on one path.
- The route repair times the nets that it makes on a placement estimate.
  Routed, the net of one of its hold cells ran 1,390 um round ``u_pinv1``
  for a span of 240 um.

The clock tree stage's leaf-buffer pass only looked at register and clock
gate pins. It now treats a tree buffer beyond a macro from its driver in the
same way, and the tree is legalized before that pass, because the tree
builder leaves a few of its buffers over a macro or outside the core. The
route repair's hold passes keep 0.2 ns of setup margin. A new stage,
``make route-second``, repairs again on the route repair's wires, extracted
in a session of their own, with the small buffers and delay cells barred in
its design and setup repair and given back for its hold pass.

M7: the second repair on F8's route
-----------------------------------

M7 ran the new stage's script and the final stage on F8's
``5_route_repair.odb`` at three threads (extraction 57 s, second repair
92 min, final 6 min), then ``signoff run --only
slack,electrical,clocks,routing,lvs,antenna`` on the result. It repeats M6
exactly in the flow's figures (31 cells added, 2,347 nets touched, final
-0.63 ns), so the stage behaves as the probe did.

.. code-block:: none

   OPEN  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.62968 ns (at least 0),
         u_estimator.operand_dim[2][3]$_DFFE_PP_/Q to
         u_estimator.partial_carry[36]$_DFF_P_/D; 44 of 25639 endpoints miss,
         by 8.281 ns in all
   OPEN  electrical   15 of 19 items passed
         fail slew/func/slow_1p08V_125C: 4 pins over; worst
         clkbuf_leaf_48_estimator_clk_regs/A 1.493 ns (at most 1.2)
   FAIL  lvs          12 of 13 items passed
         fail pending/*: nothing fails under the pending row fruitane_jdm:lvs
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row fruitane_jdm:routing
   PASS  clocks       16 of 16 items passed
   PASS  antenna      1 of 1 items passed

Routing and LVS failed only on F8's pending rows: the short is gone, because
the second repair's incremental route took ``net36016`` again. Hold is met
in every mode and corner. What is left is the estimator's skew: the
remaining setup path has the seven delay cells, and three of the four slew
pins are the leaf-buffer inputs behind ``u_pinv1``. M7 did not run the other
checks.

.. list-table::
   :header-rows: 1

   * - Item
     - F8 base
     - M7 (F8's route, second repair)
   * - Setup, func, slow
     - -1.908 ns, 98 endpoints, TNS -94.49 ns
     - -0.630 ns, 44 endpoints, TNS -8.28 ns
   * - Hold
     - -0.012 ns at fast, 2 endpoints in each mode
     - met
   * - Slews over 1.2 ns
     - 30, worst 2.18 ns
     - 4, worst 1.49 ns
   * - Loads over their limit
     - 2
     - 0
   * - Routing, LVS
     - one Metal5 short
     - pass

M7 ran the second repair's script as it stood at ``f22855c``, before its
steps became shared procs and before the repeater for clock nets below.

F9: the tree, the route and the second repair
---------------------------------------------

F9 started from F8's placed database (``3_place_detail.odb`` and everything
before it, whose scripts had not changed) in a clone, at 12 threads. Two
starts of the tree stage stopped early and showed faults in the new pass:

- The clustering never ended. A tree buffer that the tree builder had left
  over a macro was blocked even from itself, so it never joined a cluster.
  A cluster's seed now always joins it.
- A leaf buffer was to be placed at -0.5 um, the centre of tree buffers that
  the tree builder had left outside the core. The tree is now legalized
  before the leaf passes.

The third start ran the tree, global route and route stages of
``664e582``. The tree pass gave 44 tree buffers beyond a macro a buffer on
their own side. On the tree's placement estimate the estimator branch of
F8's worst path now reaches its leaf buffers through three such buffers.

.. code-block:: none

   Clock sinks moved to leaf buffers of their own: 416 on wide nets, 11 behind a macro
   Tree buffers behind a macro given a buffer on their side: 44
   4_clock_tree: tns max -0.24 wns max -0.24
   5_route_global: tns max -2.69 wns max -0.13
   5_route_repair_before: tns max -10.58 wns max -0.66
   5_route_repair_changes: tns max -0.13 wns max -0.04
   Route repair: 4220 nets touched, 3305 wires taken out

The route repair's extracted figures showed the branch still over its limit
(``clknet_5_7_0_estimator_clk_regs 1.19 of its limit``). The net now ends on
one buffer input, but its wire still runs round the east end of
``u_pinv1``. The routed repair skipped every clock net, so nothing took it.
It now puts a repeater halfway along the routed path of a clock net over
its limit. On M7's final database this took the three leaf-buffer inputs
from 1.49 to 0.48 ns in one repeater, and the operand path's setup from
-0.630 to -0.801 ns, because the partial-product registers are then
clocked earlier while the delay cells that the route repair gave them for
the late clock stay.

F9's route stage ran before that change. The second repair and everything
after it ran at ``a97fdb9``, whose route stage script differs from
``664e582``'s only in sharing its steps with the second repair as procs, so
the route stage was kept (its outputs were marked current by date).

The later stages took 56 s (extraction), 27 min (second repair with its
incremental route and antenna rounds) and 4.5 min (final). The tree stage
took 32 min, global route 19 min and the route stage 1 h 59 min.

.. code-block:: none

   5_route_second_before: tns max -74.57 wns max -1.54
   Routed repair: 1 drivers upsized, 9 buffers added, 0 nets still over a limit
   5_route_second_changes: tns max 0.00 wns max 0.00
   Second repair: 55 cells added
   5_route_second: 2435 nets touched, 2380 wires taken out
   6_final: tns max -3.14 wns max -0.62

The route repair's output read -1.54 ns once extracted, although its hold
pass kept 0.2 ns of setup margin. Its worst paths were again from
``u_estimator.operand_dim[2][2]`` to the partial-product registers, through
nets that its hold cells made and that were routed round ``u_pinv1``. The
second repair brought these to -0.62 ns in the flow's figures, and no slew
or load was over a limit there.

Base sign-off
~~~~~~~~~~~~~

.. code-block:: none

   OPEN  slack        36 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.61515 ns (at least 0),
         u_estimator.operand_dim[2][4]$_DFFE_PP_/Q to
         u_estimator.partial_carry[37]$_DFF_P_/D; 17 of 25639 endpoints miss,
         by 3.252 ns in all
         fail hold/func/fast_1p32V_m40C: -0.056511 ns (at least 0),
         u_estimator.operand_dim[2][1]$_DFFE_PP_/Q to
         u_estimator.partial_carry[34]$_DFF_P_/D; 3 of 25627 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -0.056501 ns, the same paths
   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row fruitane_jdm:electrical
   FAIL  lvs          12 of 13 items passed
         fail pending/*: nothing fails under the pending row fruitane_jdm:lvs
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row fruitane_jdm:routing
   SIGNOFF FAIL fruitane_jdm (not signed off): 25 passed; failed: routing,
   lvs, electrical; open: slack

The three failures are F8's pending rows, now removed. Clocks, DRC, IR
drop, antennas, equivalence and the netlist-to-RTL check pass.
``runs/signoff.csv`` comes from this run. Every own check of the base lane
passed: scan shift through all eight chains, four-state simulation,
utilization (52.96%), hold-buffer share (0.87%, 1,292 cells), wells, the
floorplan check and the base views with their read-back. ``make signoff``
ended with status 2 after 1 h 39 min, on the base verdict and on the
after-ECO lane, none of whose parts could run without the ECO's database.

.. list-table::
   :header-rows: 1

   * - Item
     - F8
     - F9
   * - Setup, func, slow
     - -1.908 ns, 98 endpoints, TNS -94.49 ns
     - -0.615 ns, 17 endpoints, TNS -3.25 ns
   * - Hold, fast
     - -0.012 ns on 2 in each mode
     - -0.057 ns on 3 in each mode
   * - Slews over 1.2 ns, loads over
     - 30, 2
     - none
   * - Clock-pin slew, typical
     - 80.3 ps
     - 116.9 ps
   * - Port-register skew
     - 0.410 ns
     - 0.413 ns
   * - Routing, LVS
     - one Metal5 short
     - clean
   * - IR drop, worst rail
     - 0.17%
     - 0.17%
   * - Cell area
     - 2.41 mm2
     - 2.42 mm2

The remaining misses have one cause. The estimator's operand registers sit
south of ``u_pinv1`` and its partial-product registers north of it. Their
paths carry a hold need, because the capture side is clocked later, and the
route repair's hold cells on them are timed on a placement estimate and
then routed round the macro. Hold fixed on the routed wires costs setup on
the same paths, which is why F9's hold and setup misses start from the same
operand registers.
The next change keeps these registers on one side of the macro, and it can
be judged at global route.

After-ECO revision
~~~~~~~~~~~~~~~~~~

The ECO stopped at its first routed repair:

.. code-block:: none

   7_eco_before: tns max -3.14 wns max -0.62
   ECO: 19 flop masters and 5222 clock nets kept
   Routed repair round 1: 380 nets over a limit
   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 75 EST-0104

A probe with a print per net showed the error while the repair handled the
second net (``net32830``, driven by ``place32830``) after the first
(``net46400``, driven by ``hold46408``). Moving the clock nets' marking
ahead of the extraction's reading did not change it, and neither did the
routed repair of ``332a0c6``, from before the repeater for clock nets. F8's
ECO, M7 and the
second repair ran the same procedure without it. The likely cause is a
size change by the database (``swapMaster``) on a cell whose nets carry
estimated rather than extracted parasitics, which leaves them stale for the
next buffer insertion, but this was not shown. A third probe printed each
step: the repair upsized ``hold46408`` in place (``swapMaster``), then
upsized ``place32830``, found that it no longer fitted and put it back, and
the buffer insertion that followed stopped with EST-0104. So the size
changes that the repair makes through the database, before any insertion,
leave the parasitics marked stale. The routed repair must make them through
the resizer, or bring the parasitics up to date after them. The after-ECO
revision, its sign-off and its views were therefore not built in F9.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- F9 is not one ``make signoff`` from a clean checkout. Its placement is
  F8's, and its route stage ran at ``664e582``. The route stage script of
  ``a97fdb9`` differs in form only (shared procs), and it was not run.
- The repeater for clock nets was tried on M7's final database in a probe,
  and in F9 only in the second repair. No route stage has run with it.
