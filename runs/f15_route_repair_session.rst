F15: the route repair in a session of its own
=============================================

F15 continues F14 in the same folder. Synthesis, placement, the tree and
global route are F14's, made by ``make signoff THREADS=14`` from a clean
checkout of ``67e857a``. No input of those stages changed up to ``1dfe260``,
at which F15 ended. F15 ran three times from F14's global-route database,
each at 14 threads.

The crash, with symbols
-----------------------

F15a was the route stage again at ``57c46bb``, which estimates every net
before the route repair's incremental global route. F14's record had
matched the crash to a tool fault in which a destroyed net leaves its
parasitic network to the next net. F15a stopped at the same point, and
this time the stack had symbols:

.. code-block:: none

   5_route_repair: 3554 nets touched, 3006 wires taken out
   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
    4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
    5# drt::FlexPA::genPatternsGC(...)
    6# drt::FlexPA::getEdgeCost(...)
    8# drt::FlexPA::genInstRowPattern(...)
   10# 0x000000000001F5CE in /lib/x86_64-linux-gnu/libgomp.so.1

So the parasitics were not the cause. The incremental global route asks
the detailed router to update its pin access for the edited cells, and
that update crashed. The route repair ran in the routing session, where the
router keeps its design in memory and follows every edit of the repair.
The second repair and the last routed pass open the routed database in a
session of their own, with the extraction in another, and had never
stopped this way. Two threads reported the signal in every one of the
crashes. Which object of the router's design was stale is not known.

The fix
-------

``fcdaad9`` gives the route repair the same shape as the second repair.
``route_detail.tcl`` ends when it writes ``5_route_detail.odb``,
``extract.tcl`` writes ``5_route_detail.spef`` in its own session, and
``route_repair.tcl`` opens both. In a session opened on a routed database,
``remove_buffers`` stops on ``GRT-0703`` (F14's probe), so the route repair
no longer removes rebuffer chains. F15b, the route repair on F15a's routed
database, passed the incremental global route and routed clean. Its second
repair then stopped in ``remove_buffer_chains`` on the chains that the
route repair had left and routed:

.. code-block:: none

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: route_second_repair.tcl, 29 GRT-0703

``1dfe260`` removes chains in no routed pass. The tree stage and global
route still do, and M1's 28-cell chain came from the tree stage. The route
repair added 14 buffers in F15, so the chains that it leaves are short.
F15 is the second repair and everything after it at ``1dfe260``.

F15a's detailed route repeated F14b's violation counts iteration for
iteration (51,544, 19,737, 17,864, 394, 14, 4, 4, 0, then two antenna
rounds), and ``route_detail.tcl`` up to its ``write_db`` is the same at
``1dfe260``, so F15a's ``5_route_detail.odb`` was kept and not routed a
fourth time. ``route_repair.tcl`` changed only in a comment between F15b
and F15, and F15b's route repair database was kept too. A restart of
``make`` before that database was marked current began the route repair
again and was stopped within seconds, but it overwrote F15b's route repair
log, so the lines below come from the session as it ran.

The flow's own timing
---------------------

.. list-table::
   :header-rows: 1

   * - Stage (func, slow)
     - F13 WNS, TNS
     - F15 WNS, TNS
   * - Global route, after its repair
     - -0.48 ns, -8.16 ns
     - -0.95 ns, -17.01 ns (F14's)
   * - Route repair, on the extracted wires before it
     - -0.58 ns, -15.18 ns
     - -1.91 ns, -22.28 ns
   * - Route repair, after its changes
     - not recorded
     - -0.08 ns, -0.22 ns, 25 hold cells
   * - Second repair, before and after
     - -0.86 ns, -16.68 ns; not recorded
     - -0.58 ns, -15.91 ns; -0.31 ns, -2.91 ns, 6 hold cells, 30 cells added
   * - Last routed pass, before and after
     - -0.45 ns, -4.01 ns; not recorded
     - -0.51 ns, -13.81 ns; -0.09 ns, -0.42 ns, 3 hold cells, 65 cells added
   * - Final
     - -0.08 ns, -0.55 ns, 15 endpoints
     - -0.57 ns, -14.56 ns, 44 endpoints, worst hold +0.04 ns

Each routed pass had the incremental routes of its touched nets clean
(route repair 3,563 nets and 95 diodes, second repair 2,397 nets, last pass
2,414 nets, each ending at 0 violations and no antenna violation). The
final miss is the estimator's clock skew, as in F13 and F14. Every pass
timed ``request_symbols_a[1]`` to ``fit`` near -0.09 ns on its estimate of
its new cells and found it near -0.5 ns again on the routed wires. The
final path:

.. code-block:: none

   Startpoint: u_estimator.request_symbols_a[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_estimator.fit[3][17]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_core)
                   0.035    0.001    4.986 ^ u_estimator.request_symbols_a[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                   0.083    0.000   11.825 v u_estimator.fit[3][17]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                   0.047    0.006   11.530 ^ u_estimator.fit[3][17]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                           -0.210   11.320   clock uncertainty
                            0.294   11.613   clock reconvergence pessimism
                           -0.354   11.259   library setup time
                                    -0.566   slack (VIOLATED)

The launching register, on the estimator's own gate, is clocked at
4.99 ns, behind the side branch's latency-balancing delay buffers. The
capturing register, behind a register-group gate, is clocked at 4.39 ns.
The 0.60 ns between them is more than the miss.

The crossings on the routed base
--------------------------------

``make check-crossings`` on F15's final database and its extraction
(``6_final.odb``, ``eco/6_final.spef``), at both corners, passed. It is the
first routed layout that carries the present bounds:

.. code-block:: none

   database build/flow/6_final.odb, corner slow, mode func
   words: storage clock latest 1.460, pointer register clock earliest 1.242, first stage clock latest 5.102 ns
   words, worst: u_ingest.head[44]$_DFF_P_/D: path and setup 2.032, head clock earliest 4.572, margin 4.152 ns
   words: 51 head registers, worst margin 4.152 ns against 7.142 ns less 0.21 ns uncertainty
   write pointer: longest path 0.829, sending clocks 1.242 to 1.378, first-stage clocks 4.536 to 5.102, spread 1.531 ns against 18.730 ns
   read pointer: longest path 0.875, sending clocks 4.616 to 5.102, first-stage clocks 1.246 to 1.378, spread 1.494 ns against 6.932 ns
   PASS: check-crossings slow
   words, worst: u_ingest.head[44]$_DFF_P_/D: path and setup 0.737, head clock earliest 1.962, margin 5.882 ns
   PASS: check-crossings fast

The head register's clock runs 0.53 ns ahead of the first stage's at the
slow corner, close to the 0.52 ns that the probe on F14's global route
gave. The tool's line for the longest word path at the slow corner ends on
``head_last``, whose multiplexer drives 136 fF across the ingest:

.. code-block:: none

   Startpoint: u_ingest.u_fifo.storage[2][50]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_chan)
   Endpoint: u_ingest.head_last$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: path delay
        1    0.136    0.863    0.798    1.729 ^ _512184_/X (sg13g2_mux2_1)
                      0.867    0.046    1.775 ^ u_ingest.head_last$_DFF_P_/D (sg13g2_sdfrbpq_1)
                               3.500    3.500   max_delay
                              -0.550    2.950   library setup time
                                        1.175   slack (MET)

At the fast corner the same path keeps 2.665 ns.

Sign-off of the base
--------------------

.. code-block:: none

   OPEN  slack        38 of 39 items passed, 640 s
           fail setup/func/slow_1p08V_125C: -0.56567 ns (at least 0), u_estimator.request_symbols_a[1]$_DFF_P_/Q to u_estimator.fit[3][17]$_DFFE_PP_/D; 44 of 25633 endpoints miss, by 14.56 ns in all
   SIGNOFF OPEN fruitane_jdm (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in a folder without the locked limits
beside it, and CI compares them. The slack miss fell under the base's
pending row, which still gave F13's figures and now gives F15's.

.. list-table::
   :header-rows: 1

   * - Sign-off figure, base
     - F13 (old bounds)
     - F15
   * - Setup, func, slow
     - -0.280 ns, 19 endpoints (``m_axis_tready``)
     - -0.566 ns, 44 endpoints, TNS -14.56 ns (``request_symbols_a[1]`` to ``fit``)
   * - Hold, worst corner
     - -0.027 ns (slow), one SRAM data input
     - +0.038 ns (fast)
   * - Port-register skew
     - 0.307 ns
     - 0.264 ns
   * - Worst load
     - 56.76 fF
     - 62.46 fF (``u_burst_buf1`` ``A_DOUT[24]``)
   * - Clock-pin slew, typical
     - 65.1 ps
     - 64.6 ps
   * - Static drop, worst rail
     - 0.18% (2.16 mV)
     - 0.29% (3.49 mV, VSS)
   * - Cell area
     - 2.406 mm2
     - 2.418 mm2
   * - Hold buffers
     - 0.85%
     - 1.16% (1,721 cells)

Both flow faults behind F13's misses are gone. The port path now has
+3.09 ns at the outputs and no input among the misses, and hold is met at
every corner, since the constraints are read again on the parasitics and
the last routed pass repairs hold (``326efb9``).

The base lane's own checks all passed: scan shift through all eight chains,
the four-state check on RTL and the final netlist, utilization (52.93%),
the hold-buffer share, wells, ``check-crossings`` (the same figures as
above) and ``check-floorplan``.

The after-ECO revision
----------------------

F15's after-ECO lane began at ``1dfe260`` on F15's final database. The
session ended during the ECO's second pass, and the next session ran the
lane on from there at ``f1105ee``, whose changes since ``1dfe260`` are to
documents and a comment alone: ``make signoff-lane-eco THREADS=14``, seven
threads, from the first pass's saved database and extraction.

.. list-table::
   :header-rows: 1

   * - ECO pass
     - Before (ns)
     - Cells
     - Nets routed again
   * - first (slews, loads and hold)
     - -0.57 setup
     - 954 added, 160 resized, none moved
     - 4,448, 58 diodes
   * - second (hold)
     - -0.58 setup
     - 21 added, 1 resized, none moved
     - 2,274, 11 diodes
   * - last (slews and loads)
     - -0.60 setup
     - 1 resized
     - 2,233

The ECO's passes repair hold, slews and loads only, so setup stays the
base's.

The lane's first sign-off run was stopped by the kernel for want of memory
(its process held 15.6 GB) while a route-stage probe ran beside it. It
had given SIGNOFF results up to ``frozen`` and failed ``clocks`` only
because nothing failed under the pending row for the port-register skew.
That row was removed, and ``make signoff-eco THREADS=7`` then ran the
after-ECO sign-off in full:

.. code-block:: none

   OPEN  slack        38 of 39 items passed, 678 s
   PASS  clocks       16 of 16 items passed, 979 s
   PASS  ir           2 of 2 items passed, 2502 s
   SIGNOFF OPEN fruitane_jdm_eco (not signed off): 28 passed; open: slack; not applicable: lock, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure, after-ECO
     - F12 (old bounds)
     - F15
   * - Setup, func, slow
     - -0.494 ns, 4 endpoints
     - -0.596 ns, 45 endpoints, TNS -14.96 ns (``request_symbols_a[1]`` to ``fit``)
   * - Hold, worst corner, 60 ps uncertainty
     - +0.050 ns (fast)
     - +0.028 ns (fast, ``est_taps[635]`` to the prewhitener's copy)
   * - Port-register skew
     - 0.550 ns
     - 0.259 ns (``m_axis_tdata[12]``)
   * - Worst slew, 0.8 ns limit
     - within it
     - 0.758 ns
   * - Clock-pin slew, typical
     - not in this record
     - 63.1 ps
   * - Static drop, worst rail
     - not recorded
     - 0.29% (3.49 mV, VSS)
   * - Cell area
     - 2.437 mm2
     - 2.435 mm2

The lane's own checks: ``check-eco-allowance`` passed (1,206 cells added
or resized, 0.68% against 3%; no cell moved or removed; flops, SRAMs and
the clock tree unchanged; hold buffers 1,829 cells, 1.23% of the cell
area), and its selftest failed the resized copy as it must (4.69%). The
after-ECO views were built and read back (view agreement, LEF and Liberty
read-back, timing read-back within 5% or 20 ps).

The crossings of the after-ECO revision
---------------------------------------

``make check-crossings-eco`` on ``eco/7_eco.odb`` and its extraction, at
both corners, passed:

.. code-block:: none

   database build/flow/eco/7_eco.odb, corner slow, mode func
   words: storage clock latest 1.460, pointer register clock earliest 1.243, first stage clock latest 5.109 ns
   words, worst: u_ingest.head[44]$_DFF_P_/D: path and setup 1.621, head clock earliest 4.578, margin 4.563 ns
   words: 51 head registers, worst margin 4.563 ns against 7.142 ns less 0.21 ns uncertainty
   write pointer: longest path 0.830, sending clocks 1.243 to 1.379, first-stage clocks 4.538 to 5.109, spread 1.537 ns against 18.730 ns
   read pointer: longest path 0.878, sending clocks 4.622 to 5.109, first-stage clocks 1.247 to 1.379, spread 1.497 ns against 6.932 ns
   PASS: check-crossings slow
   database build/flow/eco/7_eco.odb, corner fast, mode func
   words, worst: u_ingest.head[38]$_DFF_P_/D: path and setup 0.553, head clock earliest 1.892, margin 5.994 ns
   PASS: check-crossings fast

The tool's lines for the longest storage-to-head path against the 3.5 ns
bound, at each corner. The ECO's slew pass took the ``head_last``
multiplexer's load, so the longest path now ends on ``head[49]``:

.. code-block:: none

   Startpoint: u_ingest.u_fifo.storage[6][49]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_chan)
   Endpoint: u_ingest.head[49]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: path delay
   slow:   1    0.100    0.636    0.651    1.468 ^ _362468_/X (sg13g2_mux2_1)
                         0.637    0.028    1.496 ^ u_ingest.head[49]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                  3.500    3.500   max_delay
                                 -0.512    2.988   library setup time
                                           1.491   slack (MET)
   fast:   1    0.079    0.211    0.218    0.539 ^ _362468_/X (sg13g2_mux2_1)
                         0.215    0.022    0.562 ^ u_ingest.head[49]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                  3.500    3.500   max_delay
                                 -0.170    3.330   library setup time
                                           2.768   slack (MET)

The base's longest path at the fast corner, from ``make check-crossings``:

.. code-block:: none

   Startpoint: u_ingest.u_fifo.storage[2][50]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_chan)
   Endpoint: u_ingest.head_last$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
        1    0.108    0.285    0.259    0.614 ^ _512184_/X (sg13g2_mux2_1)
                      0.292    0.036    0.650 ^ u_ingest.head_last$_DFF_P_/D (sg13g2_sdfrbpq_1)
                               3.500    3.500   max_delay
                              -0.185    3.315   library setup time
                                        2.665   slack (MET)

So both revisions' words reach the head register with at least 4.15 ns to
spare at the slow corner, skews counted, where the cycle in which the
parser first takes them allows 6.93 ns.

Not run
-------

No probe tested which object of the router's design was stale in the
crash, and no run has tested whether the repair in the routing session
would pass with the chains kept.
