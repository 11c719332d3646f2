R1 and R2: clock tree and routing of the full design
=====================================================

Both runs took the design past placement for the first time, with the new
stages ``clock_tree.tcl``, ``route_global.tcl``, ``route_detail.tcl`` and
``final.tcl``. R1 ran on the RTL of ``a5dfaab`` at eight threads. R2 ran on
the pipelined RTL of ``57be9b2`` with the flow of ``e0fabd1``, at four
threads up to the clock tree, eight for global routing and ten for detailed
routing and the final stage.

R1: the trial RTL
-----------------

R1 rebuilt floorplan and placement with the flow as committed in
``97e8620`` (placement now reads the cells that the flow must not use). Setup
after detailed placement was -0.83 ns on three estimator endpoints. The
clock tree then had two problems of its own.

The first repair after the tree did not finish an endpoint in 40 minutes.
A stack trace showed the time in the resizer's buffer-removal move, which
estimates slews on the wide fan-out nets of the trellis tables:

.. code-block:: none

   #3 rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
   #5 rsz::UnbufferMove::doMove(sta::Path const*, float)
   #6 rsz::RepairSetup::repairEndpoint(sta::Pin*, sta::Delay, float)

With ``-skip_buffer_removal`` the whole stage took 825 s. The SRAM clock
pins landed 0.34 to 0.56 ns ahead of their read registers, except
``u_white0`` (-0.02 ns), whose tap on a wide upper net came out late. The
tap now moves up one more level when that happens. The tree's insertion delay
is about 4.8 ns at the slow corner, because the tree builder balances every
branch against the trellis's gated subtree of 3,006 registers with 279 delay
buffers.

.. code-block:: none

   4_clock_tree_before_repair: tns max -150.36 wns max -1.76
   4_clock_tree: tns max -51.28 wns max -1.20
   top -> u_estimator                     -1.202 ns    54
   u_estimator -> top                     -0.903 ns    12

Global routing had no overflow (usage 38.9%, Metal2 62% and Metal3 57% with
the new adjustments). Hold repair on global-route parasitics then found 1,762
endpoints, worst -1.65 ns on scan inputs, and rerouted the nets of every
buffer it placed at once (``updateDirtyRoutes`` under ``makeHoldDelay``). It
had not finished after 30 minutes, so the run was stopped and the hold repair
moved onto placement parasitics inside one incremental route (``a6e36b9``).

R2: the pipelined RTL
---------------------

The pipelining of ``57be9b2`` grew the netlist to 142,920 logic cells and
12,543 flops, and the floorplan derived a larger outline from it:

.. code-block:: none

   Outline: core 2999.52 x 1999.62 um, arm 1800.00 um wide, strip 1099.98 um high
   Area: cells 2035873 um2 (ties 97963), macros 568738 um2, L core 4918764 um2, utilization 53.0%

Placement met setup (WNS 0.00 ns with ideal clocks). After the tree:

.. code-block:: none

   4_clock_tree_before_repair: tns max -57.67 wns max -2.36
   4_clock_tree: tns max -1.53 wns max -1.47
   top -> u_trellis_clock_gate            -1.473 ns     1
   top -> top                             -0.022 ns     1
   u_estimator -> u_estimator             -0.016 ns     3

The one real miss is the enable of the trellis clock gate. The gate's clock
pin sits at the top of the trellis subtree, about 2.1 ns into the tree, while
the register that drives the enable (``ds_release``) is clocked at 6.3 ns,
behind a chain of 30 balancing buffers under the traceback's gate. The
enable therefore has about 2.9 ns instead of a cycle. The fix is a shallower
tree (fewer balancing buffers) or an enable register clocked near the gate.

.. code-block:: none

   macro                registers    target   arrival   advance
   u_burst_buf0             5.599     5.099     5.058     0.541
   u_burst_buf1             5.614     5.114     5.054     0.560
   u_decision0              5.661     5.161     5.127     0.535
   u_decision1              5.660     5.160     5.219     0.441
   u_pinv0                  5.652     5.152     5.131     0.521
   u_pinv1                  5.676     5.176     5.183     0.492
   u_white0                 5.645     5.145     5.215     0.430
   u_white1                 5.673     5.173     5.208     0.465

Every SRAM now leads its read registers by 0.43 to 0.56 ns.

Global routing had no overflow, at 39% usage (Metal2 62%, Metal3 56%,
Metal4 31%, Metal5 27%). Before repair, global-route parasitics read WNS
-6.58 ns: detailed placement had moved cells up to 500 um after the last
repair, and single X1 gates drove up to 0.45 pF. ``repair_design`` mended
489 slews and 44 capacitances with 636 buffers, and setup repair then left:

.. code-block:: none

   5_route_global: tns max -35.99 wns max -1.89
   worst slack min -2.59
   u_trellis -> u_trellis                 -1.890 ns    39
   u_estimator -> u_estimator             -0.388 ns    41

The worst hold path is a scan shift between two trellis registers under
different synthesis clock gates. The trellis gate's output alone takes
1.95 ns at the slow corner, because an X1 gate drives its subtree's root
over a long wire, and the capture branch runs deeper than the launch branch:

.. code-block:: none

   1.951    3.545 ^ u_trellis_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
   0.327    6.545 v u_trellis.metric_view[25]$_SDFFCE_PP0P_/Q
   0.001    6.546 v u_trellis.metric_view[4]$_SDFFCE_PP0P_/SCD
  -2.594   slack (VIOLATED)

In shift mode 674 endpoints miss hold on global-route parasitics, after
hold repair on placement parasitics had cleared them. This is a clock-tree
fault, not one for more hold buffers.

Detailed routing at ten threads converged in nine iterations, 7 minutes
each at first and under a minute at the end:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 40984.
   [INFO DRT-0199]   Number of violations = 10875.
   [INFO DRT-0199]   Number of violations = 9562.
   [INFO DRT-0199]   Number of violations = 259.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 29 net violations.
   [INFO GRT-0015] Inserted 46 diodes.

The antenna check on the routed wires found 29 nets, and the stage went on
with a repair round (fill taken out, diodes, legalization, fill, routing
again).

Pre-route sign-off
------------------

Before detailed routing, ``signoff run --only
gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid`` ran on
the globally routed database of R2:

.. code-block:: none

   PASS  placement    3 of 3 items passed, 31 s
   PASS  structure    6 of 6 items passed, 56 s
   FAIL  size         1 of 2 items passed, 56 s
   PASS  crossings    6 of 6 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  macros       15 of 15 items passed, 153 s
   PASS  gatesim      20 of 20 items passed, 262 s
   FAIL  rtl          4 of 6 items passed, 759 s
     fail registers: 362 of 13024 registers' next states differ from the RTL
     note: 5 registers of the final netlist have no partner: u_traceback.phase[3], ...

``rtl`` fails in the traceback. Synthesis re-encoded its ``phase`` register
(the netlist has phase bits that the RTL lacks), and the registers that
differ are ``phase``, ``cursor``, ``request_kind``, ``committed`` and the
decision-bank read controls that follow from them, plus bit 6 of both burst
buffers' addresses. ``equiv`` to the synthesized netlist passes, and so does
every bench run on both netlists from four starts, so we take this for the
recoding and not a logic fault. It stays open until synthesis keeps the
state encoding and the check passes.

The project's own checks (``make checks``) passed on the same database and
its netlist: all eight chains traced and shifted (486 and 1,722 or 1,723
registers), no unknown control output after reset in the RTL or the netlist,
starting utilization 52.95% over the L, and hold buffers 1.34% of the cell
area (1,989 cells).

C3: CI
------

``bash .ci/run`` in a fresh clone of ``54550d1``, with an empty ``HOME`` and
``CI=true``, passed in 18 minutes 12 seconds, coverage included (99.3% of
lines, 98.3% of branches).

The same procedure on ``7bdc6c6``, the last commit before the landing that
touches anything but documents and the open-items list, passed in 22
minutes, with the sign-off's DRC of F1 running beside it.
