E5 and E6: the ECO on F9's base
================================

F9's after-ECO lane stopped at the ECO's first routed repair:

.. code-block:: none

   Routed repair round 1: 380 nets over a limit
   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 75 EST-0104

Cause
-----

The routed repairs open their database, name placement as the source of
parasitics, read the extraction and then repair. They named placement by
estimating the whole design (``estimate_parasitics -placement``), and that
command also sets the parasitics estimator to watch every edit of the
database until the resizer's first command of its own unregisters it. The
routed repair resizes a driver in place (``swapMaster``) where that fits,
and the watcher marked the nets of each resized cell stale. The resizer
refuses to start a command while any net is marked stale, so the buffer
insertion that followed stopped with EST-0104. A probe with a print per
step showed the order: ``hold46408`` upsized in place, ``place32830``
upsized and put back, then the error at the next buffer. The route repair
and the second repair run the same steps; by this reading they passed
because a buffer insertion came before any resize in place, after which
nothing watched (not traced further).

The routed repairs now name placement with ``est::set_parasitics_src
placement``, which estimates nothing and sets no watcher (``3709b2a`` for the
ECO and the second repair, ``a74566c`` for the route repair). A resized
cell's nets keep their extracted wires, which did not change. Nets that
the resizer makes are still timed on placement estimates.

E5: the ECO on F9's final database
----------------------------------

E5 ran ``eco/eco.tcl`` of ``3709b2a`` on F9's ``6_final.odb`` and its
extraction at four threads (75 min), then ``signoff-eco``,
``check-eco-allowance``, its selftest and ``eco-reports`` by make in a clone
whose base files make was told not to rebuild. The ECO's views were not
built: their sub-make does not pass that on, and it began to rebuild the base
from synthesis, so it was stopped.

.. code-block:: none

   ECO: 19 flop masters and 5222 clock nets kept
   Routed repair: 64 drivers upsized, 314 buffers added, 3 nets still over a limit
   ECO: 144 resized cells did not fit and keep their old size
   ECO: 22 resized cells did not fit in the second pass and keep their old size
   [INFO RSZ-0032] Inserted 24 hold buffers.
   ECO: 795 cells added, 155 resized, 0 moved

Against the after-ECO figures, from the flow's reports on extracted wires
(``eco-reports``) and the sign-off command:

.. list-table::
   :header-rows: 1

   * - Figure
     - F9's base
     - E5
   * - Setup, func, slow (sign-off)
     - -0.615 ns, 17 endpoints
     - -0.553 ns, 18 endpoints (TNS -3.44 ns), the base's own estimator path
   * - Hold at 60 ps, fast (flow's report, func)
     - -0.077 ns, 6 endpoints
     - met, +0.012 ns (sign-off: met in every mode and corner)
   * - Pins over 0.8 ns, slow (flow's report, func)
     - 1,637 (7 on clock nets)
     - 60 (7 on clock nets); sign-off: 60, worst 1.482 ns
   * - Loads over the limit (sign-off, slow)
     - none
     - 1: ``u_white1`` ``A_DOUT[24]``, 66.58 fF against 64 fF
   * - Added and resized, moved (``check-eco-allowance``)
     -
     - 0.57% (863 added, 155 resized), none moved
   * - Hold buffers (``check-eco-allowance``)
     - 0.87%
     - 0.94% of cell area (1,402 cells)

Sign-off of the after-ECO configuration: SIGNOFF OPEN, 28 passed, slack and
electrical open; frozen (6 of 6), ``rtl`` (7 of 7), ``equiv`` (6 of 6),
routing, LVS, DRC and IR passed. The allowance check and its selftest
passed (the selftest's database with 4.58% of the cells resized fails it).

The 60 pins over 0.8 ns are of three kinds:

- Nets of cells that the ECO added, timed on a placement estimate when it
  added them. ``hold48724``, a hold cell of the ECO, drives 1.469 ns into
  ``place42668/A`` (1.482 ns) once routed.
- Base nets that the ECO's incremental route took again, such as the scan
  input ``u_ingest.head[2]`` SCD (1.03 ns). About 40 pins lie between
  0.80 and 0.83 ns, where the ECO's own timing before the route had them
  under 0.80 ns.
- Seven inputs of clock-tree leaf buffers, 0.80 to 0.88 ns, on clock nets
  that the ECO keeps as they are.

Changes from E5
---------------

- The ECO is split in two passes, as the base's route repair and second
  repair are. ``eco/eco.tcl`` writes ``7_eco_first.odb``, which is
  extracted in a session of its own, and ``eco/eco_second.tcl`` repairs
  slews, loads and hold on those routed wires and writes ``7_eco.odb``.
  Settings and procs of both passes are in ``eco/eco_common.tcl``.
- Both passes repair to 95% of the 0.8 ns limit (0.76 ns).
- The base flow holds clock nets to 0.8 ns in its routed repairs
  (``77d08d8``), because the ECO keeps the tree and cannot repair them.
  That takes a new base run.
- The views of the ECO revision are built in the full run only.

E6: the second pass on E5's result
----------------------------------

E6 took E5's ``7_eco.odb`` as the first pass's result (E5's first pass
repaired to 0.8 ns, not 0.76 ns), extracted it, and ran the second pass and
the lane as above at four threads. The lane's parts other than the views
ran by make, with the base files and the first pass's database not rebuilt.

.. code-block:: none

   7_eco_second_before: tns max -3.44 wns max -0.55
   Routed repair round 1: 49 nets over a limit
   Routed repair: 4 drivers upsized, 42 buffers added, 3 nets still over a limit
   [INFO RSZ-0046] Found 22 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   7_eco_second: 56 cells added, 4 resized, 0 moved
   7_eco_second: 2355 nets touched, 2299 wires taken out

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, after-ECO configuration)
     - E5
     - E6
   * - Setup, func, slow
     - -0.553 ns, 18 endpoints
     - -0.909 ns, 25 endpoints (TNS -7.20 ns), ``operand_dim[2][7]`` to ``partial_sum[44]``
   * - Hold at 60 ps, fast
     - met
     - -0.015 ns, one endpoint in each mode (``burst_bank`` to ``est_bank``)
   * - Pins over 0.8 ns, slow; typical
     - 60, worst 1.482 ns; 2
     - 16, worst 1.542 ns; 2
   * - Loads over the limit, slow
     - 1 (``u_white1`` ``A_DOUT[24]``, 66.58 fF)
     - none
   * - Added and resized, moved (``check-eco-allowance``)
     - 0.57% (863, 155), none
     - 0.61% (921 added, 159 resized), none
   * - Hold buffers
     - 0.94% of cell area
     - 0.95% of cell area (1,415 cells)
   * - Verdict
     - SIGNOFF OPEN, 28 passed; slack, electrical open
     - SIGNOFF OPEN, 28 passed; slack, electrical open
   * - Clock-net pins over 0.8 ns, slow
     - 7 (0.80 to 0.88 ns)
     - 7 (the same)

The second pass took the slew misses from 60 to 16 pins, and the seven
clock-net pins that the ECO keeps are among those 16. It also cleared the
SRAM output's load. It made two things
worse. One of its seven hold cells, ``hold48861``, drives the estimator's
``_426277_/B`` and was routed to a slew of 1.53 ns. That cell sits on the
estimator's operand paths, whose setup went from -0.55 to -0.91 ns. The
pass's reroute of 2,355 nets also left ``burst_bank`` to ``est_bank``
0.015 ns short of hold at fast. The second pass times its own new cells on
a placement estimate, as the first pass does, so whatever it adds can miss
in the same way.

E7 ran the second pass again on E5's result with 0.2 ns of setup margin in
its hold repair, as the base's route repair keeps. It also inserted seven
hold cells and matched E6 in every summary figure of its log (56 cells
added, 4 resized, 2,355 nets touched), so the margin is not kept. Its
sign-off had not finished at the landing. A last pass that adds no hold
cells, or a look at the new cells' routed wires before they are kept, is
what the ECO still needs.
