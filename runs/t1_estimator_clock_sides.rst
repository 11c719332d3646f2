T1 and H1: the estimator's clock across ``u_pinv1``
==================================================

F9's setup misses (-0.615 ns on 17 endpoints) and hold misses (-0.057 ns on
3 endpoints at fast) all run from the estimator's operand registers, south
of ``u_pinv1``, to its partial-product registers, north of it. On F9's final
database the worst path is clocked at 5.331 ns at launch and 6.256 ns at
capture (slow corner), and it carries seven delay cells (4.8 ns at slow):

.. code-block:: none

   5.331  u_estimator.operand_dim[2][4]$_DFFE_PP_/CLK
   6.606  hold47297/X (sg13g2_dlygate4sd3_1)
   7.411  hold47298/X (sg13g2_dlygate4sd3_1)
   ...    hold47220, hold47221, hold47222, hold47223, hold47217 on the sum nets
   13.777 u_estimator.partial_carry[37]$_DFF_P_/D
   capture clock: clkbuf_3_1_0 (294.8 fF) -> clkleaf_8545567 0.394
                  clkbuf_3_1_1 (445.1 fF) -> clkleaf_35645838 0.560
                  clkbuf_5_7_0 (385.6 fF) -> routed_repeater47954 0.406
   slack -0.615

All the delay cells of the path were added by the route repair (read from
F9's databases: none is in ``4_clock_tree.odb`` or ``5_route_global.odb``,
all are in ``5_route_repair.odb``, whose delay cells went from 543 to 1,257).
The capture clock crosses the macro at three levels of the estimator's
register tree. Each crossing is a wire that the router took round the
macro's east end, with a buffer added on the far side by the tree stage's
pass for tree buffers behind a macro. The tree builder times each wire as a
straight line across the macro, so it balanced a tree whose far branches
came out late once routed.

Clock arrival of every register at the slow corner, read with a probe on
F9's databases (placement estimates at the tree stage, global-route
parasitics at global route):

.. list-table::
   :header-rows: 1

   * - Database
     - All registers: mean, spread, latest
     - Estimator operand registers
     - Estimator partial-product registers
   * - F9 tree stage
     - 5.18, 0.160, 5.92 ns
     - 5.16 to 5.42 ns
     - 5.07 to 5.66 ns
   * - F9 global route
     - 5.06, 0.365, 8.16 ns
     - 5.25 to 5.63 ns
     - 5.15 to 8.16 ns (mean 5.69)

Once the clock nets are timed on their global routes, the partial-product
registers arrive up to 2.9 ns after the operand registers. The routed
repairs then bought that skew back with delay cells in the multiplier's sum
nets, where each one also lies on the long paths.

H1: hold delay at the operand registers' outputs (probe, not kept)
------------------------------------------------------------------

A delay at the operand register's output lifts every path from it at once,
where the resizer puts one delay cell per missing endpoint's driver. H1 ran
the route repair's steps on F9's ``5_route_detail.odb`` and its extraction,
without the incremental route, twice at two and three threads: as the flow
has them, and with a pass before the hold repair that put delay cells in
series at the output of each register starting hold misses at four or more
endpoints, while the register's worst setup slack stayed above 0.2 ns.

.. code-block:: none

   as the flow:   trial_hold: tns max -0.05 wns max -0.04    delay cells 1148
   with the pass: Hold at start points: 406 registers start hold misses,
                  10 delay cells at 6 of them, 1 taken out again for setup
                  trial_hold: tns max -0.04 wns max -0.04    delay cells 1149

The setup repair before it leaves the operand registers' paths with little
setup slack, and the worst hold path of each endpoint starts at one of many
registers, so few registers qualified. The pass changed nothing and is not
in the flow. Its first try counted no register at all, because the names
that the timer gives carry escaped brackets; it was fixed to use the
timer's objects before this result.

T1: a tree on each side of the macro
------------------------------------

The tree stage now splits a unit clock whose registers lie over and under
one macro (at least 32 on each side within its width) before the tree is
built: each side's registers get a buffer of their own at their centre, and
registers beyond the macro's ends join the nearer side. The tree builder
then builds and balances a tree on each side. Its first trial used
``sg13g2_buf_8``, which the tree builder counts as its own buffer and so
skipped both nets:

.. code-block:: none

   [WARNING CTS-0105] Net "estimator_clk" already has clock buffer clkside_145482. Skipping...

With ``sg13g2_buf_2``, which is not in its list, it treats each side buffer
as it treats a clock gate:

.. code-block:: none

   Clock side buffer clkside_0: 534 registers of estimator_clk at (832 1763)
   Clock side buffer clkside_1: 382 registers of estimator_clk at (505 1321)
   [INFO CTS-0011]  Clock net "clknet_side_145474_regs" for registers has 348 sinks.
   [INFO CTS-0011]  Clock net "clknet_side_045473_regs" for registers has 526 sinks.

Only the estimator's clock qualified. T1 ran the tree and global-route
stages of ``77d08d8`` on F9's placement (F8's, ``39f97b3``) at three threads,
outside make's clean build.

.. list-table::
   :header-rows: 1

   * - Figure
     - F9
     - T1
   * - Tree stage, before and after its repair
     - -1.29, -0.24 ns
     - -1.41, -0.13 ns
   * - Delay cells added by the tree stage's hold repair
     - 534
     - 1,035
   * - Tree buffers behind a macro given a buffer on their side
     - 44
     - 30
   * - Global route before its repair: WNS, TNS
     - -1.55, -227.93 ns
     - -1.14, -254.21 ns
   * - Global route after its repair: WNS, TNS
     - -0.13, -2.69 ns
     - -1.67, -49.06 ns
   * - Overflow
     - none
     - none
   * - Clock arrival at global route: all registers
     - 5.06, spread 0.365, latest 8.16 ns
     - 5.08, spread 0.242, latest 6.75 ns
   * - Estimator operand registers
     - 5.25 to 5.63 ns
     - 5.25 to 5.45 ns
   * - Estimator partial-product registers
     - 5.15 to 8.16 ns
     - 5.30 to 5.54 ns

The estimator's skew across the macro is gone at global route, which is
where F9 first showed it. Two things came out worse and are open:

- Global route's WNS of -1.67 ns is on 51 paths from ``burst_valid`` to the
  ingest's ``head`` registers. The gate ``_362609_`` (``sg13g2_nand2b_2``)
  drives 486 fF there at a slew of 2.38 ns, a net that the stage's design
  repair left over the limit. It is not on the estimator's clock and the
  ingest's clock arrivals are no later than F9's (mean 5.75 against
  5.81 ns). The routed repairs take such nets, but T1 was not routed.
- The tree stage's hold repair added 1,035 delay cells against 534. About
  500 of the new ones drive logic in the band south of ``u_pinv1``
  (x 0 to 800 um, y 800 to 1,200 um): the estimator's ``row_held``
  registers, far south of the macro on the south tree, now arrive at
  4.82 ns against 5.29 ns in F9, 0.5 ns before the registers that they
  feed.

The change is in the flow from ``77d08d8``. It has not been routed: the
next full run is its test.
