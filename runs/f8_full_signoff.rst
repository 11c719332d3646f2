F8: make signoff from a clean clone of 39f97b3
==============================================

F8 ran ``make signoff THREADS=12`` in a clean clone of ``39f97b3``. It is the
first full run of the changes from the record of M1 to M3: leaf buffers for
clock sinks beyond a macro, stream taps grouped by place, removal of rebuffer
chains after each setup repair, and a route repair that reads the extraction
per corner and repairs along the routed wires. Nothing else ran beside it
except the small probes named below, at three threads or fewer.

The stages took 5 + 0.5 + 8 + 8 + 30 + 17 minutes to global route, 2 h 21 min
for the route stage with its repair, and 5.5 minutes for the final stage and
GDS. The tree stage took half of F7's time, because the stream taps fell
from 35 to 19.

Results
-------

.. code-block:: none

   SIGNOFF FAIL fruitane_jdm (not signed off): 24 passed; failed: routing, lvs,
   clocks; open: slack, electrical; not applicable: frozen, rebuilt, levels,
   faults, record

The clocks check failed only on its pending row. Every clock item passed,
and the command asked for the row to go (``nothing fails under the pending
row fruitane_jdm:clocks: remove the row``). ``runs/signoff.csv`` comes from
this run.

.. list-table::
   :header-rows: 1

   * - Item
     - F7 (``ce0050e``)
     - F8 (``39f97b3``)
   * - Setup, func, slow
     - -0.550 ns, 75 endpoints, TNS -14.53 ns
     - -1.908 ns, 98 endpoints, TNS -94.49 ns
   * - Worst setup path
     - ``est_bank`` to ``u_estimator.operand_dim[0][5]``
     - ``u_estimator.operand_dim[2][5]`` to ``u_estimator.partial_sum[150]``
   * - Hold, fast
     - -0.025 ns on 8 (func), shift met
     - -0.012 ns on 2 in each mode
   * - Slews over 1.2 ns, slow
     - 118, worst 4.35 ns
     - 30, worst 2.18 ns
   * - Loads over their limit
     - 2
     - 2 (``hold47244/X`` 336 fF, ``hold47225/X`` 308 fF)
   * - Clock-pin slew, typical
     - 433.7 ps on 19 pins
     - 80.3 ps, met
   * - Port-register skew, slow
     - met
     - 0.410 ns, met
   * - Routing and LVS
     - pass
     - one Metal5 short, VDD with ``net36016``
   * - DRC, antennas, grid
     - pass
     - pass
   * - Static drop, worst rail
     - 3.56 mV (0.30%)
     - 2.06 mV (0.17%)
   * - Hold buffers
     - 0.60% of cell area (882)
     - 0.82% (1,218)
   * - Cell area
     - 2.40 mm2
     - 2.41 mm2

Flow figures by stage (func, slow, the flow's parasitics):

.. list-table::
   :header-rows: 1

   * - Stage
     - F7
     - F8
   * - Clock tree
     - -0.50 ns
     - -0.15 ns
   * - Global route, after repair
     - -0.58 ns
     - -0.11 ns, TNS -3.34 ns
   * - Detailed route, before route repair
     - -0.66 ns (one nominal extraction)
     - -0.68 ns, TNS -16.79 ns (per corner)
   * - Route repair, before its incremental route
     - -0.17 ns
     - 0.00 ns
   * - Final, extracted
     - -0.25 ns (nominal), sign-off -0.55 ns
     - -1.91 ns, as sign-off

The bench, gate-level runs, coverage (99.28% of lines, 98.30% of branches),
mutants (29 of 30, 19 of 20, survivors 17 and 106 as before), equivalence,
the RTL proof (0 differences in 64 random runs of 20,000 cycles), crossings,
size (142,815 cells), DRC, antennas, grid, drop and goals passed. The own
checks that had finished when this record was written passed: scan shift
through all eight chains, the four-state check, utilization (60.62% over the
L after routing) and the hold-buffer share.

Cause of the setup miss and of most slews
-----------------------------------------

Everything up to the route repair improved on F7, and the repair itself
closed setup in the flow's figures. The miss comes from the repair's hold
pass. It found 449 endpoints under the margin (worst -0.861 ns) and added 613
``sg13g2_dlygate4sd3_1`` cells, numbered from ``hold47190`` on in the final
netlist, although its summary line reads ``Inserted 46 hold buffers``. A few
of them sit on the estimator's operand nets, where the operand registers
stand south of ``u_pinv1`` and the multiplier rows that they feed stand north
of it, in the estimator room. The worst path in the sign-off report:

.. code-block:: none

   5.323 ^ u_estimator.operand_dim[2][5]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
   5.752 ^ u_estimator.operand_dim[2][5]$_DFFE_PP_/Q
   7.790 ^ hold47244/X (sg13g2_dlygate4sd3_1)   fanout 10, 0.336 pF, slew 2.120
   8.948 v _328859_/Y (sg13g2_inv_1)
   9.926 v hold47361/X (sg13g2_dlygate4sd3_1)
   ...
  13.664 v u_estimator.partial_sum[150]$_DFF_P_/D
  -1.908   slack (VIOLATED)

The register stands at y = 1,323 um and its loads at y = 1,701 to 1,735 um.
``u_pinv1`` lies between them, from y = 1,505.8 to 1,624.6 um and x = 4.8 to
789.3 um. The hold cell was placed at y = 1,496.9 um, just under the macro,
and its net of two loads (``_328859_``, ``place39059``) went round the
macro's east end, out to x = 791.7 um, with about 1,390 um of wire for a
span of about 240 um. The router then needed eight antenna diodes on it, which
are the other loads of its fanout of 10. At the time of the repair that net
was timed on the placement estimate, which takes the straight line across
the macro, so neither the hold pass nor the setup check after it saw the
detour. Four such hold cells carry 23 of the 30 slew violations, both load
violations and the worst setup paths. The other slews are three inputs of the
estimator's leaf clock buffers (``clkbuf_leaf_40``, ``_46``, ``_48``, 1.49 ns
at slow, on a tree net routed round the same macro) and four ``u_decision1``
``A_DIN`` pins against their own 0.595 ns limit.

A replay of the route repair on F8's routed database, with the same
extraction and three threads, made 616 new cells in its hold pass (615 of them
delay cells) and read +0.007 ns after
its hold pass on the extraction and the placement estimate. The same
netlist read -1.41 ns on placement estimates alone. So the estimate of the
new nets, not the repair's margin, decides what the hold pass may do here.

Cause of the short
------------------

.. code-block:: none

   fail shorts: 1 shorts: VDD to net36016 on Metal5 at 149.660 1623.840 um

A probe that compares the net's routed shapes with the supply's special
wires found one overlap: a wrong-way Metal5 segment of ``net36016`` from
(149.56, 1620.26) to (149.76, 1625.50) um that crosses the VDD strap along the
north edge of ``u_pinv1`` (y = 1,622.84 to 1,624.84 um). The driver
``place36016`` stands south of the macro and the net's loads north of it. The
same probe on ``5_route_detail.odb``, written before the route repair, finds
no overlap on the net, so the segment was made by the route repair's
incremental route or its antenna rounds (61, then 2, then 1 violation). The
router reported 0 violations after each of them, and sign-off's DRC passes,
since the two shapes merge. Only the routing and LVS checks see it.

What F8 shows
-------------

- The clock tree is closed. No clock pin is over 150 ps, and the port skew
  stays met. Sinks beyond a macro on their own leaf buffer did what M1 and
  M3 predicted at global route.
- Chain removal and the per-corner extraction brought the routed design to
  -0.68 ns before the route repair, and the repair to 0.00 ns before its
  incremental route.
- The operand registers on the far side of ``u_pinv1`` are the remaining
  cause. Any cell that the route repair adds on their nets is timed across
  the macro and routed round it. The route repair needs a check on the
  routed wires after its own incremental route, or those registers must
  stand in the estimator room.
- The router can leave a short against a supply strap at a macro edge
  without counting it. Why it did so here is not yet known.

Chain removal on a routed database (M4)
---------------------------------------

Before F8 reached its route stage, ``remove_buffer_chains`` was run on F7's
``5_route_detail.odb`` with the extraction of F7's route repair, followed by
the incremental global and detailed route, at three threads. It removed 33
rebuffer cells. The two joined nets lost their wires, the router began at
2,020 violations and ended at 0, and no net was left without a wire. WNS
stayed at -0.994 ns (those chains were not on F7's worst path at that stage),
TNS went from -8.889 to -8.519 ns. This was the one untried piece of the
head's route repair, and it works.

A second repair on the routed wires (M5)
---------------------------------------

M5 tried the next step on F8's final database, in a session of its own with
the final extraction read from file, as the ECO does: the repair along the
routed wires, the design repair with ``buf_1`` and ``buf_2`` barred, setup
repair, chain removal, one hold pass, then the incremental route with its
antenna rounds, at three threads. The flow read 0.00 ns after the repair, 31
cells were added, and the route ended at 0 violations. On a fresh extraction
of the result, setup read -2.483 ns (TNS -56.65 ns), with 20 pins over a slew
or load limit. The new worst path runs through ``fanout47842``, a
``dlygate4sd3_1`` driving 0.415 pF on ``net36016``'s loads in 2.59 ns: with the
small buffers barred, the design repair had taken a delay cell as a buffer,
as the ECO did. So M5 says nothing about a second repair itself.

M6 ran the same script with the delay cells barred during the design and
setup repairs and given back for the hold pass, at six threads. It added 31
cells and routed to 0 violations. On a fresh extraction, read per corner as
sign-off reads it:

.. list-table::
   :header-rows: 1

   * - Item
     - F8 final (sign-off)
     - M6 (flow, extracted)
   * - Setup, func, slow
     - -1.908 ns, TNS -94.49 ns
     - -0.630 ns, TNS -8.28 ns
   * - Hold, fast, worst
     - -0.012 ns
     - +0.010 ns (``operand_dim[2][1]`` to ``partial_carry[35]``)
   * - Pins over a slew or load limit
     - 32
     - 4 (three estimator leaf clock-buffer inputs at 1.49 ns, one at 1.31 ns)

M6's worst path runs from ``u_estimator.operand_dim[2][3]`` to
``partial_carry[36]`` through seven delay cells that F8's route repair put in
series on it (``hold47192`` to ``hold47220``, about 0.6 to 0.7 ns each). The
second repair cannot take them out, since the setup repair keeps buffers.
The multiplier's partial-product paths from the operand registers have both
a hold need and little setup room, and the hold pass spent the setup room.
Routing and LVS were not run on M6.

After-ECO lane
--------------

The after-ECO script ran on F8's base in 55 minutes at six threads: 880
cells added, 157 resized, none moved. Its sign-off:

.. code-block:: none

   SIGNOFF FAIL fruitane_jdm_eco (not signed off): 27 passed; failed: clocks;
   open: slack, electrical; not applicable: rebuilt, levels, faults, record

Clocks failed again only on a stale pending row (80.2 ps, skew met). The
frozen check passed all six items (ports, logic, clock tree, placement, pins,
outline). Routing and LVS passed, since the script's incremental route took
``net36016`` again and left no short. The allowance check passed (0.58% added
or resized, none moved, hold buffers 0.89% of cell area) and its selftest
failed on its bad input as it must.

.. list-table::
   :header-rows: 1

   * - Item, after-ECO figures
     - F8 base against them (``eco-reports``)
     - F8 after the ECO (sign-off)
   * - Setup, func, slow
     - -1.908 ns, 98 endpoints
     - -2.228 ns, 82 endpoints, TNS -55.88 ns
   * - Hold at 60 ps, fast
     - -0.032 ns on 5 endpoints (func)
     - -0.025 ns on 2 endpoints in each mode
   * - Slews over 0.8 ns, slow
     - 1,709 pins, worst 2.18 ns
     - 94 pins, worst 2.50 ns
   * - Loads over their limit
     - 2
     - 1 (``fanout48329/X`` 387.6 fF)

The ECO's new worst path runs from ``u_estimator.product[1][48]`` through
``fanout48329``, a ``sg13g2_dlygate4sd3_1`` driving 387.6 fF in 2.20 ns. The
script bars ``buf_1`` and ``buf_2`` during its design repair, and the repair
then took delay cells as buffers: seven ``fanout`` and three ``wire`` cells of
the ECO netlist are delay cells, against none in the base. The head bars the
delay cells in that repair too.

Trial E4 ran the head's script (``bbb48ab``) on F8's base at eight threads
and signed it off with the after-ECO configuration at eight threads, outside
``make``:

.. code-block:: none

   SIGNOFF OPEN fruitane_jdm_eco (not signed off): 27 passed; open: slack,
   electrical; not applicable: lock, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - F8 after-ECO
     - E4
   * - Setup, func, slow
     - -2.228 ns, 82 endpoints, TNS -55.88 ns
     - -0.772 ns, 56 endpoints, TNS -15.71 ns
   * - Hold at 60 ps, fast
     - -0.025 ns on 2 in each mode
     - -0.025 ns on 2 in each mode
   * - Slews over 0.8 ns, slow
     - 94, worst 2.50 ns
     - 95, worst 1.47 ns (estimator leaf clock-buffer inputs)
   * - Loads over their limit
     - 1
     - 0
   * - Added or resized, moved
     - 0.58%, none
     - 0.59% (898 added, 157 resized), none
   * - Routing, LVS, DRC, frozen
     - pass
     - pass

E4's worst path is the base's: ``operand_dim[2][3]`` to ``partial_carry[36]``
through seven delay cells of the base's route repair. Its slews lie on base
nets that the ECO may not touch (the clock tree) or did not reach. The lock
check was not applicable in that run, which was made outside ``make``.

Every own check passed in the same ``make signoff``: scan shift through all
eight chains, the four-state check, utilization, hold-buffer share, wells,
check-floorplan, the allowance check and its selftest, and both revisions'
views with their read-back. ``make signoff`` ended with status 2 after 5 h 26
min, on the two verdicts alone.
