R6, F4 and Y: the repair inside the route stage, route detours, clock branch buffers
===================================================================================

R4 left ``make signoff`` stopped in the repair stage, because the detailed
router read the routed database wrongly in a new session. The route stage
now runs the repair in its own session (``3bf7f97``). R6 is ``make signoff``
on that commit from a clean checkout, and F4 is its sign-off run. R6's
global route then showed where the remaining setup loss comes from, and run
Y judged the fixes at global route.

R6: ``make signoff`` from a clean checkout
------------------------------------------

R6 is ``make signoff THREADS=8`` in a fresh clone of ``3bf7f97`` with an
empty ``build/``, on a new machine with nothing cached. It ran to the end,
from synthesis through the sign-off command and the project's own checks,
without a hand step. It took 4 hours 59 minutes (17,954 s) and ended with
exit status 0.

.. code-block:: none

   1_synth: 288 s
   2_floorplan: 28 s
   3_place_global: 324 s
   3_place_detail: 299 s
   4_clock_tree: 773 s
   5_route_global: 2296 s
   5_route_detail: 10444 s     (detailed route, antenna rounds, repair, its route and antenna rounds)
   6_final: 266 s
   6_gds: 18 s
   signoff run: about 33 minutes (-j 8), then the own checks, about 20 minutes

The repair's detailed route, now in the same session, converged like a full
route, and every antenna round read back cleanly:

.. code-block:: none

   detailed route          40,439  11,518  10,421  428  14  7  6  0 violations
   antenna rounds          32 nets, then 4, each routed to 0
   repair                  setup -2.53 -> -0.32 ns (estimated), 53 + 84 buffers, 303 resized
                           hold: 1,420 endpoints found, 10 buffers (setup may not break)
   repair's route          8,754 nets touched, 5,501 wires taken out
                           25,173  4,660  4,000  239  65  33  33  0 violations
   antenna rounds          48 nets, then 3, each routed to 0; final check 0 nets

The stage took 2 hours 54 minutes, against 73 minutes for the detailed
route alone in R4. Each antenna round costs 10 to 15 minutes.

F4: sign-off on R6
------------------

F4 is the ``signoff run --record -j 8`` that ``make signoff`` ran on R6's
final database, with version 1.6d of the command. The verdict is SIGNOFF
OPEN (not signed off), 24 groups passed, and every failure is in
``signoff/pending``.

.. code-block:: none

   OPEN size electrical slack clocks drc
   fail setup/func/slow_1p08V_125C: -1.4545 ns; 482 of 25639 endpoints miss, by 105.7 ns in all
   fail hold/func/slow_1p08V_125C: -0.074606 ns, u_traceback.first_magnitude_b[4] to ds0_read_data[19]/SCD; 9 endpoints
   fail hold/func/fast_1p32V_m40C: -0.098585 ns; 51 endpoints
   fail slew/func/slow_1p08V_125C: 217 pins over; worst place40841/A 3.344 ns (at most 1.2)
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst 611.6 fF (at most 600)
   fail fanout/func/slow_1p08V_125C: 21 pins over; worst clkbuf_0__277762_/X 32 (at most 8)
   fail slew/func/typ_1p20V_25C: 1158.2 ps (at most 150), ...live.bits[6]/CLK; 27 of 12531 pins over
   fail rule/NW.b1: 133 of '5.1.NW.b1 ...' at (1601.28, 984.09), ...

.. list-table::
   :header-rows: 1

   * - Item
     - F3 (R4, no repair)
     - F4 (R6, repaired)
   * - Setup, func, slow
     - -2.76 ns, 462 endpoints, TNS -163.3 ns
     - -1.45 ns, 482 endpoints, TNS -105.7 ns
   * - Hold, slow / fast
     - -1.68 / -1.30 ns, 717 to 1,306 endpoints
     - -0.075 / -0.099 ns, 9 to 51 endpoints
   * - Removal
     - -0.68 ns, 30 trellis resets
     - met
   * - Slews over 1.2 ns, slow
     - 848, worst 6.69 ns
     - 217, worst 3.34 ns
   * - Loads over the limit, slow
     - 60, worst 519 fF
     - 5, worst 611.6 fF
   * - Clock buffers over a fanout of 8
     - 20
     - 21
   * - Clock-pin slew, typical
     - 1.04 ns, 25 pins
     - 1.16 ns, 27 pins
   * - NW.b1 markers in sign-off's copy
     - 132
     - 133
   * - Cells (size check)
     - 142,820
     - 142,820

Bench, gatesim, coverage, mutants (the same two survivors), equivalence,
the final netlist against the RTL, crossings, IR drop, LVS, routing and
antennas passed again. The project's own checks then passed within ``make
signoff``:

.. code-block:: none

   PASS: check-xprop, 0 failures (436 s)
   PASS: build/flow/2_floorplan.odb: starting utilization 52.96% over the L
   PASS: build/flow/6_final.odb: hold buffers 4900 cells, 80006 um2, 3.29% of 2429059 um2 cell area, limit 8%
   PASS: check-wells: no NWell marker in build/flow/6_final.gds
   PASS: checks
   check-floorplan: all checks passed

The scan shift check traced and shifted all eight chains (486 registers on
chain 0, 1,720 or 1,721 on each of the others). The hold-buffer share rose
from 1.12% (R4) to 3.29%, nearly all of it 4,876 delay cells. The
stages' hold passes report 1,764 (clock tree), 20 (global route) and 11
(after routing) buffers, so where the rest of the delay cells come from was
not traced.

Where the setup loss comes from
-------------------------------

The flow's timing fell from 0.00 ns after the clock tree to -8.99 ns on
R6's global-route parasitics, before that stage's repair. The worst path
shows why. A two-load net inside a path-metric adder carries 0.42 pF, a
slew of 5.4 ns and 3.7 ns of delay, and one trunk net of the trellis clock
tree 0.5 pF:

.. code-block:: none

   Fanout   Cap    Slew   Delay    Time
        2  0.518  0.125   1.245   5.538 ^ clkbuf_1_0_1_trellis_clk_regs/X (sg13g2_buf_16)
        1  0.063  0.112   1.489   7.027 ^ clkbuf_2_0_0_trellis_clk_regs/X (sg13g2_buf_16)
        2  0.423  5.430   3.689  14.239 ^ _569685_/Y (sg13g2_xnor2_1)

A probe compared each net's global-route guides with the span of its pins.
In R6, 379 nets ran over five times their span (over 200 um), and 20 over
ten times, up to 32 times (a 90 um net routed over 2.9 mm). The router
needed 28 extra rounds to clear its overflow. Most of the worst nets start
in the trellis rooms or in the 60 um slot between ``u_decision1`` and the
notch's vertical edge, through which the strip reaches the traceback room.
A map of guide demand per 20 um bin put the heaviest load in the trellis
rooms around the lower decision bank.

The clock tree had its own fault. The sign-off's 21 clock buffers with 32
or 16 loads are the roots of gated subtrees. The tree builder's log shows
why: with buffers only every 400 um and subtrees a few hundred um across,
each level's segment was shorter than the buffer distance, so no level got
a buffer and the root drove every leaf buffer over bare wire ("Leaf
buffers 0", "Path depth 2 - 2"). The registers' clock arrivals at the slow
corner spread from 3.74 ns (5th percentile) to 5.00 ns.

Fixes, judged at clock tree and global route
--------------------------------------------

Each change went into a scratch copy of the stage first, on R6's own
databases:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ctsA (R6's placement)
     - clock buffers at branch points farther than 100 um apart
     - 4,301 clock buffers instead of 3,323, no clock net over a fanout of
       8, arrivals 4.50 to 5.14 ns (spread 0.64 ns instead of 1.26 ns),
       hold at the tree 0.01 ns instead of -0.14 ns
   * - X1 (ctsA's tree)
     - global route as in R6
     - before repair -6.68 ns, TNS -871 ns, 11.72 m of wire; stopped
   * - X2 (ctsA's tree)
     - route adjustments of 0.45 on Metal2 and 0.35 on Metal3 instead of
       0.6 and 0.45
     - before repair -4.85 ns, TNS -489 ns, 11.17 m, 18 extra rounds; after
       the stage's repair -3.27 ns, TNS -2,028 ns, and 33 nets over ten
       times their span, 15 of them clock nets in the same slot
   * - Y (R6's synthesis)
     - X2, plus routability-driven global placement, a 120 um slot beside
       ``u_decision1``, and 10% of nets kept as critical in the global
       router's congestion rounds
     - after the stage's repair -0.22 ns, TNS -3.57 ns (R6: -1.18 ns,
       -20.79 ns); 10.97 m of wire; 220 nets over five times their span and
       3 over ten (R6: 379 and 20); no clock net over a fanout of 8;
       floorplan check passes, supply feed points unchanged

X2 shows that the looser adjustments alone moved the detours rather than
removing them, since the incremental routes after the repair sent other
nets, clock trunks among them, round the same slot. Y's hold at global
route read -1.27 ns against R6's -1.03 ns, as its tree is about 0.7 ns
deeper; sign-off's hold is judged after the route stage's repair, so this
stays to be seen.

The flow of ``d5a7f44`` carries Y's changes. Y's detailed route was started
on its global route at six threads, next to R6's sign-off, and had not
finished when this record was written. Its first detailed route converged
(51,939, 20,722, 19,231 and 539 violations, then one violation for a dozen
iterations, then none) and its antenna rounds had begun (45 nets, then 3). So the flow at the head of main has
been run through global route only, and the figures that the README gives
as measured are R6's and F4's.

C6: CI on the head
------------------

``.ci/run`` on ``9506375`` in a fresh clone with an empty HOME passed in 26
minutes (1,557 s), six over the 20 that CI aims at and four over C5.
Synthesis took 359 s and global placement, now routability-driven, 560 s
at four threads (C5: most of the rest of 22 minutes). Y's detailed route
ran beside it on six threads, so part of the difference is load.

What was not done
-----------------


- Y is not routed in detail or signed off.
- The 51 hold misses at the fast corner, the 217 slews (the worst on
  ``place40841``, a placement buffer) and the five loads over the limit
  were not traced.
- The clock-pin slews of 1.16 ns at the typical corner (27 trellis
  registers) were not traced to their nets.
- CI's time was not brought back under 20 minutes.
- The route stage's 2 hours 54 minutes are mostly its two detailed routes and six
  antenna rounds. Nothing was done to shorten it.
