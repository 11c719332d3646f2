F12: the side split routed, and the last routed pass in a full run
==================================================================

F12 is ``make signoff THREADS=12`` from a clean checkout of ``251c294``,
the first full run with the estimator's clock split by macro side
(``77d08d8``), clock nets held to 0.8 ns, the last routed pass
(``route-fix``) and the ECO's third pass. Its make was stopped twice, and
the record says where:

- After the second repair the flow's own timing read -0.35 ns, and
  ``route-fix`` as it stood does not repair setup. The run was stopped in
  that stage, its checkout moved to ``a244c11`` (sizing added to
  ``flow/route_fix.tcl``, no other flow file changed), and make went on
  from ``route-fix``. Every earlier database is the clean run's own.
- After the final stage the run was stopped again and moved to
  ``24e003c``, which changes only ``signoff/pending`` (the base's
  electrical row removed, on T5's result and this run's final timing).
  The GDS, whose writing the stop had cut, was written again before the
  sign-off lanes started.

So F12 is not a clean-checkout run of one commit, and no release rests on
it.

The side split worked
---------------------

.. code-block:: none

   Clock side buffer clkside_0: 536 registers of estimator_clk at (807 1766)
   Clock side buffer clkside_1: 380 registers of estimator_clk at (524 1314)

The estimator's partial-product paths, F9's and F10's misses, are gone.
In the flow's final timing the worst estimator-to-estimator path has
+0.099 ns, where F10 read -0.235 ns. The tree stage's hold repair added
1,142 delay cells (F10: 389), as T1 predicted, and the hold-buffer share
stays far under its limit (see below).

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing, func, slow)
     - WNS
     - TNS
   * - Global route, after its repair
     - -0.50 ns (prewhitener, 240 endpoints)
     - -55.10 ns
   * - Route repair, on extracted wires before it
     - -0.92 ns (estimator operand fan-out)
     - -41.28 ns
   * - Second repair, on extracted wires before it
     - -0.37 ns
     - -0.97 ns
   * - Last routed pass, before it
     - -0.35 ns (``est_bank`` to ``operand_user``)
     - -1.10 ns
   * - Final
     - -0.33 ns, 3 endpoints
     - -0.61 ns

The last routed pass's sizing resized 37 cells and swapped pins on 17, and
took the estimator's other near misses (``request_cov`` to ``fit``, down to
-0.05 ns) clear. It did not take the worst path, whose last two cells are a
``buf_4`` on a 285 fF wire and a ``nand3_1`` with a 0.65 ns output slew:

.. code-block:: none

   5.797 ^ est_bank$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
   ...     bank select, then the operand multiplexer's carry logic
  11.188 ^ place32687/X (sg13g2_buf_4)      0.285 pF   slew 0.460
  12.092 v _337408_/Y (sg13g2_nand3_1)      0.044 pF   slew 0.646
  slack -0.332 (sign-off)

Sign-off of the base
--------------------

.. code-block:: none

   SIGNOFF FAIL fruitane_jdm (not signed off): 26 passed; failed: clocks, electrical; open: slack
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_burst_buf1.u_macro/A_DOUT[35] 64.19 fF (at most 64)
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.52945 ns (at most 0.5), est_cov[235]$_DFFE_PP_/CLK at 5.38, mean 4.85; 1 of 85 port registers over
   fail setup/func/slow_1p08V_125C: -0.33179 ns (at least 0), est_bank$_DFFE_PP_/Q to u_estimator.operand_user[1][58]$_DFFE_PP_/D; 3 of 25639 endpoints miss, by 0.6085 ns in all

Three causes:

- **Load.** The last routed pass bought its slews and loads first, with a
  2% margin, and sized for setup after them. Every routed pass routes the
  SRAMs' pin nets again, and the SRAM outputs drive their read registers at
  up to 58 fF against 64 fF, so a near-limit output can go either way on a
  new route. The pass now sizes first and takes any load within 10% of its
  limit (trial T7).
- **Port skew.** ``est_cov[235]`` is the head of scan chain 7, so its scan
  input makes it a port register. Its register group's clock gate hangs on
  the estimator's side tree, below the estimator's gate, the side buffer
  and a side-tree leaf, so it arrives 0.53 ns after the mean of the port
  registers. F10 read 0.317 ns. The side split groups every sink of the
  unit clock by side, register-group gates among them. Not yet changed.
- **Setup.** The last three endpoints above, which sizing alone did not
  take.

Hold is met in both modes at every corner (worst +0.027 ns at fast). Clock
pin slew is 72.5 ps, IR drop 0.24% (2.89 mV), cell area 2.418 mm2, DRC,
LVS, routing, antennas and equivalence pass.

T7: the last routed pass with sizing first and a 10% load margin
----------------------------------------------------------------

The head's ``flow/route_fix.tcl`` ran on F12's ``5_route_second.odb`` and
its extraction at five threads, then the final stage, outside make, and
the base configuration was signed off for electrical, slack and clocks.

.. code-block:: none

   5_route_fix_before: tns max -1.10 wns max -0.35
   [INFO RSZ-0051] Resized 40 instances: 40 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 18 instances.
   Routed repair round 1: 4 nets over a limit
   Routed repair: 0 drivers upsized, 4 buffers added, 0 nets still over a limit

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - F12
     - T7
   * - Setup, func, slow
     - -0.332 ns, 3 endpoints, TNS -0.61 ns
     - -0.118 ns, 4 endpoints, TNS -0.21 ns, the same ``est_bank`` paths
   * - Loads over the limit
     - 1 (64.19 fF)
     - none
   * - Pins over 1.2 ns
     - none
     - none
   * - Hold, fast
     - +0.027 ns
     - +0.027 ns
   * - Port-register skew
     - 0.529 ns
     - 0.529 ns

Electrical is clean in T7 (the command failed it only on its pending row,
which stays for F12). DRC, LVS and routing were not run on T7. The
remaining setup miss is the ``est_bank`` fan-out, which sizing alone does
not close. The port-register skew needs the side split to leave
register-group clock gates on the unit clock's own tree.

The after-ECO lane
------------------

The ECO's three passes ran on F12's base, whose routed repairs hold clock
nets to 0.8 ns:

.. code-block:: none

   7_eco_before: tns max -0.61 wns max -0.33
   Routed repair: 84 drivers upsized, 415 buffers added, 0 nets still over a limit
   7_eco_first: 971 cells added, 167 resized, 0 moved
   7_eco_second_before: tns max -0.66 wns max -0.51
   7_eco_second: 43 cells added, 0 resized, 0 moved
   7_eco_fix_before: tns max -0.68 wns max -0.50
   7_eco_fix: 0 cells added, 3 resized, 0 moved

.. code-block:: none

   SIGNOFF FAIL fruitane_jdm_eco (not signed off): 27 passed; failed: clocks, electrical; open: slack
   fail pending/*: nothing fails under the pending row fruitane_jdm_eco:electrical: remove the row
   fail setup/func/slow_1p08V_125C: -0.49444 ns (at least 0), est_bank$_DFFE_PP_/Q to u_estimator.operand_user[1][58]$_DFFE_PP_/D; 4 of 25639 endpoints miss, by 0.6717 ns in all
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.54989 ns (at most 0.5), est_cov[235]$_DFFE_PP_/CLK at 5.408, mean 4.858; 1 of 85 port registers over

.. list-table::
   :header-rows: 1

   * - After-ECO figure
     - T6 (on F9's base)
     - F12
   * - Pins over 0.8 ns at slow
     - 7 clock-tree inputs
     - none
   * - Hold at 60 ps
     - -0.014 ns at fast
     - met, +0.050 ns at fast
   * - Setup, func, slow
     - -0.535 ns
     - -0.494 ns, 4 endpoints (base -0.332 ns)
   * - Added or resized, moved
     - 0.61%, none
     - 0.71% (1,093 added, 169 resized), none
   * - Hold buffers
     - 0.95%
     - 1.17% of cell area

With the base's clock nets at 0.8 ns the ECO's electrical is clean, and its
pending row goes. The lane's own parts all passed: the allowance check and
its selftest, the ECO reports, and the after-ECO views with their LEF,
Liberty and timing read-back. F12's make exited 1, on the two verdicts
alone. The remaining after-ECO misses are the base's: its setup
paths, which the ECO's hold cells lengthen by 0.16 ns, and the skew of the
kept tree.

T8: register-group gates off the side split (probe, not kept)
--------------------------------------------------------------

The side split counts every sequential sink of the unit clock, and the
register-group clock gates (``sg13g2_slgcp_1``) are sequential cells. T8
ran the tree stage on F12's placement with the gates left on the unit
clock's own tree (42 gates: the sides took 526 and 348 sinks against 536
and 380) and compared clock arrivals at the slow corner on placement
estimates, before the stage's repairs:

.. code-block:: none

   F12 tree stage:  est_cov[235] 5.274 ns, all registers mean 5.202 ns (sd 0.200)
   T8 tree stage:   est_cov[235] 5.236 ns, all registers mean 5.165 ns (sd 0.179)

``est_cov[235]`` stays 0.07 ns after the mean in both. At the tree stage
the miss does not show: in F12's final database it arrives at 5.38 ns
against the port registers' mean of 4.85 ns, so the skew grows on the
routed clock wires to its gate. T8 was stopped during the stage's repair
and the change is not in the flow.

F12's final database gives the routed clock path at the slow corner. From
the estimator's gate it runs through two tree buffers, the side buffer
``clkside_145548``, two side-tree buffers, eight of the tree builder's
delay buffers (``delaybuf_46`` to ``delaybuf_53``, about 0.85 ns), a
side-tree leaf and a leaf buffer to the group gate ``_583887_``, and then
three buffers of the gate's own tree to ``est_cov[235]``. The delay
buffers are the tree builder's balancing on the side tree, and they are
where the next look should start.
