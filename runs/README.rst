Runs
====

Every run that decided something, in order. Timing is the func mode at the
slow corner (1.08 V, 125 C) with scan flops, clock gates, 5% derates and
210 ps of setup uncertainty, as the flow's own report gives it at the stage
reached: ideal clocks up to placement, the propagated tree after it, and
global-route parasitics at global route. Hold is the worst hold slack of the
flow's report at that stage (both corners, ``scan_en`` free), before any hold
repair up to placement. Sign-off's own figures are in ``signoff.csv`` and the
records. In ``signoff.csv`` the rows of ``fruitane_jdm`` come from F15's
base lane and those of ``fruitane_jdm_eco`` from F15's after-ECO lane. Both
are written by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - S1
     - ``de5041c``
     - synthesis per unit
     -
     -
     -
     -
     -
     - 1.91
     - ``s1_first_synthesis.rst``
   * - P1
     - before ``efa39c3``
     - detailed placement
     - -1.15
     - -467.07
     - -0.59
     - not run
     - not run
     - 2.64
     - ``p1_p2_first_placements.rst``
   * - P2
     - before ``efa39c3``
     - detailed placement
     - -0.78
     - -2.19
     - -0.61
     - not run
     - not run
     - 2.64
     - ``p1_p2_first_placements.rst``
   * - E1
     - ``de5041c``
     - early sign-off on a global placement
     - FAIL (``sdc``)
     -
     -
     -
     -
     -
     - ``e1_early_signoff.rst``
   * - P4
     - ``de5041c``
     - detailed placement
     - -0.004
     - -0.004
     - -0.61
     - not run
     - not run
     - 2.64
     - ``p4_placement.rst``
   * - C1
     - ``f9ba5fd``
     - ``make ci`` in a clean clone
     - PASS
     -
     -
     -
     -
     -
     - ``c1_ci.rst``
   * - C2
     - ``5954d1a``
     - ``make ci`` in a clean clone
     - PASS
     -
     -
     -
     -
     -
     - ``c1_ci.rst``

   * - R1
     - ``a5dfaab`` RTL, ``97e8620`` flow
     - global route, stopped in hold repair
     - -1.20 (tree)
     - -51.28 (tree)
     - -0.03 (tree)
     - 0
     - not run
     - 2.29
     - ``r1_r2_first_routes.rst``
   * - R2
     - ``57be9b2`` RTL, ``e0fabd1`` flow
     - GDS (global route: -1.89, -35.99)
     - -2.35 (extracted)
     - -45.75 (extracted)
     - -2.59 (global route)
     - 0
     - 0 (router)
     - 2.42
     - ``r1_r2_first_routes.rst``
   * - C3
     - ``54550d1``
     - ``make ci`` in a clean clone
     - PASS
     -
     -
     -
     -
     -
     - ``r1_r2_first_routes.rst``

   * - F1
     - ``57be9b2`` RTL, ``e0fabd1`` flow
     - full ``signoff run`` on R2's GDS
     - -2.94
     - -111.9
     - -3.30
     - 0
     - 0 (router)
     - 2.42
     - ``f1_full_signoff.rst``
   * - R3
     - ``57be9b2`` RTL, ``cdf2c37`` flow
     - repair after routing, stopped in its incremental global route
     - -4.75 (extracted, before repair)
     - -164.0 (extracted, before repair)
     - -5.18 (global route)
     - 0
     - 0 (router)
     - 2.36
     - ``r3_clock_tree_rework.rst``
   * - R3b
     - ``57be9b2`` RTL, ``631435a`` flow
     - GDS from the detailed route (global route: -6.45, -80.06)
     - -13.32 (extracted)
     - -208.68 (extracted)
     - -3.57 (global route)
     - 0
     - 0 (router)
     - 2.38
     - ``r3_clock_tree_rework.rst``
   * - F2
     - ``57be9b2`` RTL, ``631435a`` flow
     - full ``signoff run --record`` on R3b's GDS
     - -15.51
     - -438.7
     - -3.46
     - 0
     - NW.b1 (1, sign-off's copy)
     - 2.38
     - ``f2_full_signoff.rst``
   * - C4
     - ``60666d6``
     - ``make ci`` in a clean clone
     - PASS
     -
     -
     -
     -
     -
     - ``f2_full_signoff.rst``
   * - R3c
     - ``2d59a37`` repair stage on R3b's routed design
     - repair and incremental route; detailed route stopped (1.2 million violations)
     - -11.26 (after repair, estimated)
     - -2,061.5
     - 0.05 (after repair)
     - 0
     - not reached
     - 2.52
     - ``r4_clock_obstructions_and_repair.rst``
   * - R4
     - ``2d59a37``, repair stage of ``f0ecf4c``
     - ``make signoff`` in a clean clone; stopped in the repair stage's detailed route
     - -2.08 (detailed route, extracted)
     - -49.66
     - -1.47 (detailed route)
     - 0
     - 0 (router)
     - 2.36
     - ``r4_clock_obstructions_and_repair.rst``
   * - R4b
     - ``6c0a99f`` repair stage on R4's routed design
     - repair only, stopped before its route
     - -1.75 (after repair, estimated)
     - -105.0
     - -0.84
     -
     - not reached
     -
     - ``r4_clock_obstructions_and_repair.rst``
   * - F3
     - ``2d59a37`` flow, 1.6d of the command
     - full ``signoff run --record`` on R4's detailed route
     - -2.76
     - -163.3
     - -1.68
     - 0
     - NW.b1 (132, sign-off's copy)
     - 2.36
     - ``r4_clock_obstructions_and_repair.rst``
   * - R5
     - ``6c0a99f``, detailed route and repair in one session (scratch script)
     - repair's detailed route converging (28,030 then 6,084 violations), not finished
     - -1.75 (after repair, estimated)
     - -105.0
     - -0.84
     - 0
     - not reached
     -
     - ``r4_clock_obstructions_and_repair.rst``
   * - C5
     - ``6c2df70``
     - ``.ci/run`` in a clean clone with an empty HOME, 22 minutes
     - PASS
     -
     -
     -
     -
     -
     - ``r4_clock_obstructions_and_repair.rst``
   * - R6
     - ``3bf7f97``
     - ``make signoff THREADS=8`` in a clean clone, to the end in 4 hours 59 minutes
     - -1.18 (global route); -2.53 (detailed route, extracted); -0.32 (after repair, estimated)
     - -20.79; -55.58; -6.37
     - -0.47 (after repair)
     - 0
     - 0 (router), 0 antenna nets
     - 2.43
     - ``r6_route_stage_and_detours.rst``
   * - F4
     - ``3bf7f97``, 1.6d of the command
     - full ``signoff run --record`` within R6
     - -1.45
     - -105.7
     - -0.099 (fast)
     - 0
     - NW.b1 (133, sign-off's copy)
     - 2.43
     - ``r6_route_stage_and_detours.rst``
   * - C6
     - ``9506375``
     - ``.ci/run`` in a clean clone with an empty HOME, 26 minutes
     - PASS
     -
     -
     -
     -
     -
     - ``r6_route_stage_and_detours.rst``
   * - Y
     - ``d5a7f44`` (R6's synthesis)
     - global route; detailed route started, not finished
     - -0.22 (global route)
     - -3.57
     - -1.27 (global route)
     - 0
     - not reached
     -
     - ``r6_route_stage_and_detours.rst``
   * - F5
     - ``d33a68e``
     - ``make signoff`` from a clean clone, 8 threads, 5 h 31 min; SIGNOFF FAIL on the stale size row, else open (``k1`` to ``k6``)
     - -0.471 (sign-off)
     - -19.95
     - -0.029 (fast)
     - 0
     - NW.b1 (132, sign-off's copy)
     - 2.44
     - ``k1_setup_and_placement.rst``
   * - T1
     - Y's placement, leaf buffers
     - global route
     - -0.80 (global route)
     - -8.35
     -
     - 0
     - not reached
     -
     - ``k3_clock_pin_slew.rst``
   * - Z1
     - ``46e3c98``, placement again at ``7edac1d``
     - sign-off
     - -1.51 (global route)
     - -41.84
     -
     - 0
     - not reached
     -
     - ``k1_setup_and_placement.rst``
   * - Z2
     - Z1's placement, obstruction-aware tree (``9c7373c``)
     - global route
     - -0.18 (global route)
     - -1.92
     -
     - 0
     - not reached
     -
     - ``k1_setup_and_placement.rst``
   * - Q1
     - ``abd4d17`` on Z1's floorplan, three threads
     - clock tree
     - -0.52
     - -0.52
     - 0.00
     - not reached
     - not reached
     -
     - ``q1_q3_tree_stage_trials.rst``
   * - Q2
     - F6's placement, tree buffers every 200 um
     - clock tree
     - -0.16
     - -0.18
     - 0.03
     - not reached
     - not reached
     -
     - ``q1_q3_tree_stage_trials.rst``
   * - Q3
     - F6's placement, repeaters on tree nets over 300 um
     - clock tree
     - -0.18
     - -0.18
     - 0.03
     - not reached
     - not reached
     -
     - ``q1_q3_tree_stage_trials.rst``
   * - E3
     - Z1's final database, ECO of the working tree before ``repair_routed`` ran twice
     - ECO to GDS (OpenROAD's figures on its own extraction)
     - -0.037
     - -0.061
     - 0.018 (fast)
     -
     - 4 Metal5 shorts in the ECO's route
     -
     - ``e3_eco_on_z1.rst``
   * - F6
     - ``9af9c6a``
     - ``make signoff`` from a clean clone, 8 threads; SIGNOFF OPEN on slack, clocks, electrical
     - -0.327 (sign-off)
     - -6.87
     - -0.046 (fast)
     - 0
     - clean
     - 2.43
     - ``f6_full_signoff.rst``
   * - Q4
     - F6's placement, stream registers on taps at the mean (``be75d73``)
     - global route
     - -0.16 (global route)
     - -1.54
     - -1.57 (before route repair)
     - 0
     - not reached
     -
     - ``q1_q3_tree_stage_trials.rst``
   * - F7
     - ``ce0050e``
     - ``make signoff`` from a clean clone, 12 threads; base sign-off killed for memory and run again by hand; SIGNOFF OPEN on slack, clocks, electrical
     - -0.550 (sign-off)
     - -14.53
     - -0.025 (fast)
     - 0
     - clean
     - 2.40
     - ``f7_full_signoff.rst``
   * - M1
     - F7's placement, leaf buffers behind macros, stream taps by place (``766b39a``), three threads
     - global route
     - -0.60 (global route)
     - -6.73
     -
     - 0
     - not reached
     -
     - ``m1_m3_macro_detours.rst``
   * - M3
     - M1's tree with rebuffer chains removed (``34213bd``), three threads
     - global route
     - -0.20 (global route)
     - -1.83
     - -1.84 (global route, before route repair)
     - 0
     - not reached
     -
     - ``m1_m3_macro_detours.rst``
   * - M2
     - F6's final database, route repair of ``a5f1fb4`` in a session of its own, three threads
     - route repair, incremental route, final stage
     - -0.39 (flow, scaled extraction)
     - -2.60
     - 0.02 (flow, scaled extraction)
     -
     - 0 after the antenna rounds
     -
     - ``m1_m3_macro_detours.rst``
   * - M4
     - F7's routed database before its route repair, rebuffer chains removed and routed again (``39f97b3``), three threads
     - incremental route
     - -0.994 (F7's scaled extraction, before the route)
     - -8.52
     -
     -
     - 0
     -
     - ``f8_full_signoff.rst``
   * - F8
     - ``39f97b3``
     - ``make signoff`` from a clean clone, 12 threads; SIGNOFF FAIL on routing, lvs (one short) and clocks (a stale pending row only); open slack, electrical
     - -1.908 (sign-off)
     - -94.49
     - -0.012 (fast)
     - 0
     - clean, one Metal5 short in the routing and LVS checks
     - 2.41
     - ``f8_full_signoff.rst``
   * - M5
     - F8's final database, a second repair along the routed wires in a session of its own (small buffers barred), three threads
     - repair, incremental route
     - -2.483 (extracted, through a delay cell taken as a buffer)
     - -56.65
     -
     -
     - 0
     -
     - ``f8_full_signoff.rst``
   * - M6
     - as M5 with the delay cells barred during the design and setup repairs, six threads
     - repair, incremental route
     - -0.630 (flow, extracted per corner)
     - -8.28
     - +0.010 (fast)
     -
     - 0
     -
     - ``f8_full_signoff.rst``
   * - E4
     - F8's base, after-ECO script of ``bbb48ab`` (delay cells barred in its design repair), eight threads
     - after-ECO sign-off: SIGNOFF OPEN on slack, electrical
     - -0.772 (sign-off)
     - -15.71
     - -0.025 (fast, 60 ps)
     - 0
     - clean
     - 2.43
     - ``f8_full_signoff.rst``
   * - M7
     - F8's route stage, second repair of ``f22855c`` and final stage, three threads
     - ``signoff run --only slack,electrical,clocks,routing,lvs,antenna``: slack and electrical open, the rest clean
     - -0.630 (sign-off)
     - -8.28
     - met
     -
     - clean, short gone
     -
     - ``f9_tree_and_second_repair.rst``
   * - F9
     - F8's placement (``39f97b3``), tree to route stages of ``664e582``, ``make signoff`` of ``a97fdb9`` from the second repair on, 12 threads
     - base sign-off: SIGNOFF FAIL on stale pending rows only (routing, lvs, electrical), open slack; the ECO stopped with EST-0104
     - -0.615 (sign-off)
     - -3.25
     - -0.057 (fast)
     - 0
     - clean
     - 2.42
     - ``f9_tree_and_second_repair.rst``
   * - H1
     - F9's ``5_route_detail.odb``, the route repair's steps without the incremental route, with and without a hold pass at the registers' outputs, two and three threads
     - probe: the pass found 6 registers to take 10 delay cells, no change
     - -0.04
     - -0.04
     -
     -
     -
     -
     - ``t1_estimator_clock_sides.rst``
   * - T1
     - F9's placement, tree and global-route stages of ``77d08d8`` (a tree on each side of a macro), three threads
     - global route: estimator skew across ``u_pinv1`` gone (partial-product 5.30-5.54 ns against operand 5.25-5.45 ns)
     - -1.67
     - -49.06
     -
     - 0
     - not run
     -
     - ``t1_estimator_clock_sides.rst``
   * - E5
     - ``eco/eco.tcl`` of ``3709b2a`` on F9's base, lane parts by make outside a clean build, four threads
     - after-ECO sign-off: SIGNOFF OPEN, slack and electrical open
     - -0.553 (sign-off)
     - -3.44
     - met at 60 ps
     - 0
     - clean
     - 2.43
     - ``e5_e6_eco_on_f9.rst``
   * - E6
     - E5's result as the first pass, second pass of ``eco/eco_second.tcl``, lane parts by make, four threads
     - after-ECO sign-off: SIGNOFF OPEN, slack and electrical open; slew misses 60 to 16 pins, setup -0.909 ns
     - -0.909 (sign-off)
     - -7.20
     - -0.015 (fast)
     - 0
     - clean
     - 2.43
     - ``e5_e6_eco_on_f9.rst``
   * - E7
     - as E6, with 0.2 ns of setup margin in the second pass's hold repair
     - flow's figures equal to E6's; sign-off not finished at the landing
     -
     -
     -
     -
     -
     -
     - ``e5_e6_eco_on_f9.rst``
   * - F10
     - ``make signoff`` from a clean checkout of ``3709b2a``, 10 threads
     - base sign-off: SIGNOFF FAIL on electrical (two pins at 1.207 ns, one SRAM output at 64.98 fF), slack open on one endpoint; the after-ECO lane still running at the landing
     - -0.235 (sign-off)
     - -0.23
     - met
     - 0
     - clean
     - 2.40
     - ``f10_full_signoff.rst``
   * - T5
     - ``flow/route_fix.tcl`` of ``251c294`` on F10's ``5_route_second.odb``, then the final stage, four threads
     - base sign-off of electrical, slack, routing, DRC, LVS, antennas: electrical clean (failed only on its stale pending row), slack open on F10's endpoint
     - -0.234 (sign-off)
     - -0.23
     - met
     - 0
     - clean
     - 2.40
     - ``t5_t6_last_routed_pass.rst``
   * - T6
     - ``eco/eco_fix.tcl`` of ``251c294`` on E6's result, two threads
     - after-ECO sign-off of electrical, slack, frozen, routing, DRC, LVS, antennas: 7 clock pins over 0.8 ns left of 16 slew misses, setup -0.535 ns, hold -0.014 ns at fast
     - -0.535 (sign-off)
     - -3.22 (sign-off)
     - -0.014 (fast)
     - 0
     - clean
     - 2.43
     - ``t5_t6_last_routed_pass.rst``
   * - F12
     - ``make signoff`` at 12 threads from a clean checkout of ``251c294``, moved to ``a244c11`` in the last routed pass and to ``24e003c`` (pending list only) before sign-off
     - base sign-off: SIGNOFF FAIL, 26 passed; electrical (one SRAM output at 64.19 fF) and clocks (port-register skew 0.529 ns) failed, slack open on 3 endpoints; after-ECO sign-off: SIGNOFF FAIL, 27 passed, electrical clean (failed on its stale pending row), setup -0.494 ns, hold met at 60 ps, port skew 0.550 ns
     - -0.332 (sign-off)
     - -0.61
     - +0.027 (fast)
     - 0
     - clean
     - 2.42
     - ``f12_full_signoff.rst``
   * - T7
     - ``flow/route_fix.tcl`` of the head (sizing first, loads within 10%) on F12's ``5_route_second.odb``, then the final stage, five threads
     - base sign-off of electrical, slack, clocks: electrical clean (failed only on F12's pending row), setup -0.118 ns on 4 endpoints, port skew 0.529 ns
     - -0.118 (sign-off)
     - -0.21
     - +0.027 (fast)
     - 0
     - not run
     - 2.42
     - ``f12_full_signoff.rst``
   * - T8
     - tree stage of the head with register-group clock gates left off the side split, on F12's placement, six threads, stopped in the stage's repair
     - probe: ``est_cov[235]`` stays 0.07 ns after the mean arrival on placement estimates, as in F12; not kept
     - -1.11 (before repair)
     - -93.17
     -
     -
     -
     -
     - ``f12_full_signoff.rst``
   * - F13
     - ``7f042bd``
     - ``make signoff``, 12 threads, clean checkout, not stopped; base SIGNOFF FAIL, 26 passed: slack open (setup -0.280 ns at ``m_axis_tready``, hold -0.027 ns at one SRAM input), clocks and electrical failed only on F12's pending rows (port skew 0.307 ns, no load or slew over)
     - -0.280 (sign-off; flow -0.08)
     - -1.44
     - -0.027 (slow)
     - 0
     - clean
     - 2.41
     - ``f13_full_signoff.rst``
   * - B1
     - ``7f042bd``, probe
     - tree stage on F13's unrepaired tree, register-group subtrees lifted to each unit's latest; three threads; not routed, not kept
     - -0.12
     - -0.12
     -
     -
     -
     -
     - ``f13_full_signoff.rst``
   * - F14
     - ``67e857a``
     - ``make signoff``, 14 threads, clean checkout (fast-forwarded to ``bfc5137`` during routing, no flow input changed); crashed (signal 11) in the route stage's incremental global route after its repair; restarted as F14b, which crashed at the same point
     - -0.13 (route repair)
     - -0.91
     -
     - 0
     -
     -
     - ``f14_crossing_bounds.rst``
   * - F15
     - ``1dfe260``
     - F14 continued from its global route at 14 threads: the route stage at ``57c46bb`` crashed again (signal 11, in the router's pin access update); the route repair in a session of its own (``fcdaad9``) and no chain removal after routing (``1dfe260``) then ran through the final database and the base lane; its after-ECO lane, stopped in the ECO's second pass when the session ended, ran on in the next session from there at ``f1105ee`` (after-ECO setup -0.60 ns, hold +0.03 ns at 60 ps)
     - -0.57
     - -14.56
     - +0.04
     - 0
     - 0
     - 2.42
     - ``f15_route_repair_session.rst``
   * - P16a
     - ``084dc15``
     - tree stage up to the repair, on F14's placement, 3 threads: the group-gate balance and the estimates at sign-off's corner scale; 44 gates took 51 delay cells
     - -1.37 (before repair, on the scaled estimate)
     - -176.52
     -
     -
     -
     -
     - ``f16_estimates_and_legal_places.rst``
   * - F16
     - ``a3b1383``
     - F15's detailed route, the routed passes with the estimates at sign-off's corner scale, 8 threads; stopped in the second repair
     - -1.03 (second repair, before)
     - -20.69
     -
     - 0
     -
     -
     - ``f16_estimates_and_legal_places.rst``
   * - F16b
     - ``04aa763``
     - F15's detailed route, the routed passes with setup repaired in legalized rounds (reverted in ``f8a1187``), 8 threads; stopped in the second repair
     - -1.18 (second repair, before)
     - -32.50
     -
     - 0
     -
     -
     - ``f16_estimates_and_legal_places.rst``

Cell area is the placed standard-cell area after repair, macros excluded. The
runs before ``efa39c3`` were made on the RTL as it stood during the unit
work, so their commits are not kept. P4's figures are the ones the README
quotes.
