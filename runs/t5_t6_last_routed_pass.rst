T5 and T6: a last routed pass for slews and loads, base and ECO
===============================================================

F10's base failed electrical on three pins that the flow's own timing
either saw or put at the limit:

.. code-block:: none

   _394878_/A2                       1.20    1.21   -0.01 (VIOLATED)   net47401, driven by hold47409
   _394796_/A                        1.20    1.21   -0.01 (VIOLATED)
   u_burst_buf1.u_macro/A_DOUT[5]    64.00 fF  64.98 fF                    not in the violator list

Both come after the last repair that could have taken them. ``hold47409``
is a delay cell of the second repair's hold pass, timed on a placement
estimate and routed afterwards, so nothing read its wire again. The SRAM
output is worse: the timer knew it (``report_check_types -net`` on it
printed ``Slack -0.00 (VIOLATED)``), but its list of violators compares
slacks as printed, to two digits, and leaves a slack of -0.98 fF out. So
every routed repair of the flow skipped it, in the second repair as well.

Changes (``251c294``):

- ``routed_violators`` reads the full check list (5,000 pins a check) in ps
  and fF and holds each pin to its own limit, less an optional selection
  margin. It stops with an error if every listed pin is within the margin,
  since the list would then be too short. The capture of the command's
  output must get the command with its values, because it is evaluated
  where the proc's variables are not seen, and a command that failed there
  printed nothing: the first try found no nets at all.
- A new stage ``route-fix`` (``flow/route_fix.tcl``, ``5_route_fix.odb``)
  runs after the second repair on that repair's wires, extracted in a
  session of its own. It repairs slews and loads within 2% of their limits
  and adds no hold cells, then legalizes and routes the touched nets as the
  other repairs do.
- The ECO gets the same last pass (``eco/eco_fix.tcl``) after its second
  pass, at the after-ECO figures (target 0.76 ns).

T5: the pass on F10's routed base
---------------------------------

The pass ran on F10's ``5_route_second.odb`` with F10's own extraction of
those wires (four threads), then the final stage, and the sign-off command
ran electrical, slack, routing, DRC, LVS and antennas on the result.

.. code-block:: none

   Routed repair round 1: 2 nets over a limit
   Routed repair: 0 drivers upsized, 2 buffers added, 0 nets still over a limit
   5_route_fix: 2231 nets touched, 2229 wires taken out
   [INFO DRT-0199]   Number of violations = 0.

Most of the touched nets are the SRAM pins' nets, which every routed repair
takes out because the router misreads its own wire ends there (see the
route repair). The incremental route took 13 minutes at four threads.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - F10
     - T5
   * - Pins over 1.2 ns at slow
     - 2 (1.207 ns)
     - none (worst 0.569 ns against 0.595 ns at an SRAM input)
   * - Loads over the limit
     - 1 (64.98 fF)
     - none (worst 58.42 fF of 64 fF)
   * - Setup, func, slow
     - -0.235 ns, 1 endpoint
     - -0.234 ns, the same endpoint
   * - DRC, LVS, antennas
     - clean
     - clean

Electrical is clean in T5. The command failed the check only on its stale
pending row. Slack is unchanged, because the pass does not touch the
estimator's clock, which is F10's remaining miss.

T6: the ECO's last pass on E6
-----------------------------

``eco/eco_fix.tcl`` ran on E6's result (the ECO's second pass on F9's base)
and its extraction, at two threads, and the after-ECO configuration was
signed off for electrical, slack, frozen, routing, DRC, LVS and antennas.

.. code-block:: none

   7_eco_fix_before: tns max -7.20 wns max -0.91
   Routed repair round 1: 10 nets over a limit
   Routed repair: 1 drivers upsized, 6 buffers added, 3 nets still over a limit
     delaynet_148_clk_core                            1.16 of its limit
     clknet_4_7_0__277874_                            1.08 of its limit
     clknet_5_1_0_clk_core_regs                       1.07 of its limit
   7_eco_fix_repair_design: tns max -3.29 wns max -0.54
   7_eco_fix: 6 cells added, 1 resized, 0 moved

The three nets left are clock nets, which the ECO keeps.

.. list-table::
   :header-rows: 1

   * - Sign-off figure, after-ECO limits
     - E6
     - T6
   * - Pins over 0.8 ns at slow
     - 16 (worst 1.542 ns behind ``hold48861``)
     - 7, all clock-tree leaf-buffer inputs (worst 0.883 ns at ``clkleaf_945491/A``)
   * - Setup, func, slow
     - -0.909 ns
     - -0.535 ns, 19 endpoints, the base's estimator path
   * - Hold at 60 ps, fast
     - -0.015 ns
     - -0.014 ns, ``burst_bank`` to ``est_bank``, both modes
   * - Added or resized, moved
     - 0.61%, none
     - 0.61% (932 added, 160 resized), none
   * - Hold buffers
     - 0.95%
     - 0.95% of cell area
   * - Frozen, DRC, LVS, antennas
     - pass
     - pass

Every slew miss that the ECO can repair is gone. The seven clock pins are on
F9's base, built before the base's routed repairs held clock nets to 0.8 ns
(``77d08d8``), and the setup miss is the base's own. The hold miss at
``est_bank`` is left by the second pass and this pass does not repair
hold: the path runs through ``routed_drive48874``, a buffer that the first
pass put at ``burst_bank``'s output for its slew. A hold pass here would
bring back delay cells timed on estimates, which is what this pass removes,
so it stays open until a run on a base that meets setup shows whether it
recurs.
