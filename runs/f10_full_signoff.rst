F10: ``make signoff`` from a clean checkout of ``3709b2a``
=========================================================

F10 is ``make signoff THREADS=10`` in a clean clone of ``3709b2a`` (the ECO's
EST-0104 fix on top of F9's flow), started at 15:43 with an empty build
folder. It is the first clean run since F8. The side split of the clock tree
(``77d08d8``), the 0.8 ns clock nets and the ECO's second pass came later and
are not in it.

Stages, in seconds: synthesis 269, floorplan 26, global placement 427,
detailed placement 491, tree 1,915, global route 987, route with its repair
6,826, extraction 55, second repair 1,488, final 260, GDS 16. The base was
built in 3 h 33 min.

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow's WNS, TNS (ns)
     - Hold buffers inserted (RSZ-0032)
   * - Tree, before and after its repair
     - -0.69, -31.57; 0.00, 0.00
     - 389
   * - Global route, before and after its repair
     - -1.46, -253.33; -0.12, -1.23 (no overflow)
     - 16
   * - Route repair, on the extracted wires, before and after
     - -0.96, -15.53; 0.00, 0.00
     - 38
   * - Second repair, before and after
     - -0.73, -5.74; 0.00, 0.00
     - 5
   * - Final
     - -0.23, -0.23
     -

F10 placed the design afresh. Its placement is not F8's, although the
scripts up to placement are the same, and its synthesized netlist holds
F8's lines in another order. Its hold repairs inserted 448 hold buffers in
all, where F9's final database on F8's placement held about 1,290 delay
cells.

Base verdict
------------

.. code-block:: none

   SIGNOFF FAIL fruitane_jdm (not signed off): 27 passed; failed: electrical;
   open: slack; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  slack        38 of 39 items passed
         setup/func/slow_1p08V_125C -0.23469 ns (at least 0),
         u_estimator.operand_user[1][15]$_DFFE_PP_/Q to
         u_estimator.partial_sum[54]$_DFF_P_/D; 1 of 25639 endpoints miss
   FAIL  electrical   15 of 19 items passed
         slew/func/slow_1p08V_125C 2 pins over; worst _394878_/A2 1.207 ns
         (at most 1.2), _394796_/A 1.207 ns
         capacitance/func/slow_1p08V_125C 1 pins over; worst
         u_burst_buf1.u_macro/A_DOUT[5] 64.98 fF (at most 64)

Hold is met in every mode and corner (worst +0.018 ns). Clock-pin slew is
62.5 ps, the port-register skew 0.317 ns, static drop 0.17% (2.05 mV), and
routing, LVS, DRC, antennas, equivalence to synthesis and to the RTL, bench,
gate-level simulation, coverage and mutants all pass. Cell area is
2.40 mm2 over 142,815 logic cells.

The electrical check failed rather than stayed open because F9 had met it
and its pending row was removed. Its three misses came after the last
repair:

- ``net47401`` drives ``_394796_/A`` and ``_394878_/A2`` at 1.21 ns. Its
  driver ``hold47409`` (``sg13g2_dlygate4sd3_1``) was added by the second
  repair's hold pass, which timed the new net on a placement estimate; it
  is not in ``5_route_repair.odb``. The flow's own timing of the final
  extraction reads the same 1.21 ns.
- ``u_burst_buf1`` ``A_DOUT[5]`` carries 64.98 fF at sign-off against the
  SRAM's 64 fF. The flow's timing of its own extraction puts the net at
  the limit within the timer's rounding, so it never lists it as a
  violator, and its 15% repair margin only acts on nets that it lists.

The setup miss has the same cause as F9's. The capture clock of
``partial_sum[54]`` crosses ``u_pinv1`` at three levels of the estimator's
register tree (``clkleaf_10845818`` 0.446 ns, ``clkleaf_10645816`` 0.444 ns,
``clkleaf_10245812`` 0.647 ns after nets of 364 to 449 fF), so it arrives at
5.92 ns against the launch clock's 5.18 ns. The route repair filled the
0.74 ns with six delay cells on the operand path (4.3 ns at slow). The side
split of ``77d08d8`` (trial T1) is meant to remove that crossing.

Own checks of the base lane, in the same run: ``make checks`` (scan shift
through all eight chains, four-state simulation, utilization 52.96% at the
start and 60.39% final, hold buffers 0.53% of cell area with 773 cells,
wells), ``make check-floorplan`` and the base views with their LEF, Liberty
and timing read-back all passed. The base lane's only failed part is the
sign-off verdict. The after-ECO lane (the one-pass ECO of ``3709b2a``) was
still running when this record was written, so it has no figures here.
