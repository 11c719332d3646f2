F1: the full sign-off on the routed design
==========================================

F1 ran ``signoff run signoff/fruitane_jdm.toml --record`` on the routed
database and GDS of run R2 (RTL of ``57be9b2``, flow of ``e0fabd1``), with
both modes at the slow, typical and fast corners, power on the sustained
workload and the drop fed only at the 1,749 ``VDD`` and 1,682 ``VSS``
TopMetal2 crossings of ``signoff/power_sources.toml``. The flow's own
extracted timing at the end of R2 read:

.. code-block:: none

   6_final: tns max -45.75 wns max -2.35

Results
-------

.. code-block:: none

   PASS  placement    3 of 3 items passed
   PASS  structure    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   7 of 19 items passed
   PASS  macros       15 of 15 items passed
   FAIL  slack        23 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  crossings    6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions, constrained, sdc, power, routing, ir, lvs
   FAIL  clocks       11 of 16 items passed
   FAIL  rtl          4 of 6 items passed

The misses, in the command's words:

.. code-block:: none

   fail setup/func/slow_1p08V_125C: -2.9367 ns; 301 of 25665 endpoints miss
   fail hold/func/slow_1p08V_125C: -3.3036 ns, u_trellis.metric_view[25] to u_trellis.metric_view[4]/SCD; 455 of 25653 endpoints miss
   fail hold/func/fast_1p32V_m40C: -2.3765 ns; 833 of 25653 endpoints miss
   fail removal/func/fast_1p32V_m40C: -0.95988 ns, u_core_reset_sync.released to u_trellis.reliability_index[2]/RESET_B
   fail pulse_width/func/slow_1p08V_125C: -0.87632 ns, u_trellis.lane_unit[0].u_lane.carry_row_c[74]/CLK
   fail output_hold/func/fast_1p32V_m40C: -0.22706 ns, u_prewhitener.tag[9] to scan_out[1]
   fail slew/func/slow_1p08V_125C: 983 pins over; worst 5.027 ns (at most 1.2)
   fail capacitance/func/slow_1p08V_125C: 56 pins over; worst place35037/X 947.4 fF (at most 600)
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.92599 ns (at most 0.5); 16 of 51 port registers over
   fail slew/func/typ_1p20V_25C: 2337.7 ps (at most 150); 108 of 12543 pins over
   fail registers: 362 of 13024 registers' next states differ from the RTL

Static drop was 0.15% on ``VDD`` and 0.12% on ``VSS`` against 3%. LVS
compared every pin with the SRAMs as the kit's black boxes, and the router's
checker found no marker.

The project's own checks ran on the same final database and netlist.
``make checks`` passed: every chain traced and shifted, no unknown control
output after reset on the RTL or the netlist, starting utilization 52.95%
(final 60.74%, fill left out) and hold buffers 1.34% of the cell area.
``make views`` wrote every view, and its agreement check failed once, on the
notch:

.. code-block:: none

   FAIL: GDS has nothing in the notch but the die boundary (189/4) ['14/0', '31/0']

Those are 0.24 um slivers of pSD and NWell along the notch's vertical edge,
from the standard cells of the last site column.

Diagnosis
---------

Most of the timing misses have one cause, the clock tree. It is about 5 ns
deep at the slow corner, because the trellis's gate (an X1 cell) drives its
whole subtree over a long wire, the synthesis gates below it build subtrees
of their own, and the tree builder pads every other branch to match. Two
registers on the same scan chain then sit 2.6 ns apart in clock arrival,
which hold repair on placement parasitics did not see. The port registers of
``scan_out``, which are the chain ends, inherit the same spread. The setup
and slew misses come from nets that were repaired on global-route parasitics
and came out longer after detailed routing. The removal misses are the core
reset synchronizer's output reaching the trellis registers late in the tree.

The fixes for the next pass, all in the flow: a buffer at each clock gate's
output placed at its subtree's root, a tree built without the long balancing
chains, rows that stop one site short of the notch, synthesis that keeps the
traceback's state encoding, and a repair step on the routed database
(``repair_design`` and ``repair_timing`` on extracted parasitics, then an
incremental route), which is also the place for the ECO.

Not finished in F1: ``drc``. The kit's deck ran its extra rules in six parts,
four at a time, about 12 to over 30 minutes each, and was still running when
this work landed. So F1 has no verdict line, and ``--record`` wrote no
``runs/signoff.csv``.

Not run in F1: ``make signoff`` from a clean checkout (the stages ran one by
one in a work tree of the same commits), and any ECO.
