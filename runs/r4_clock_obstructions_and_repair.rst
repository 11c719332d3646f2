R3c to R5: clock buffers off their sinks, the repair stage, a clean build
=========================================================================

F2 left setup at -15.5 ns, hold at -3.5 ns, 747 slews over the limit, clock
pins at up to 2.7 ns of slew and 26 registers under their minimum pulse
width. This record follows those figures to one cause in the clock tree,
then to the repair stage on R3b's routed design (R3c), and then to run R4,
which is ``make signoff`` in a clean clone with the fixes.

Clock leaf buffers far from their sinks
---------------------------------------

The clock nets of R3b's final database with the longest routes all start near
the notch's inner corner. Their routes were up to 15 times their pins' span:

.. code-block:: none

   net                                driver at      loads  span (um)  routed (um)
   clknet_leaf_184_trellis_clk_regs   (1790, 1092)     8      301        4,690
   clknet_3_1__leaf__278191_          (1762, 1089)     5      385        4,869
   clknet_leaf_35__278155_            (1750, 1089)     2      344        4,625

The eight registers of ``clknet_leaf_184_trellis_clk_regs`` sit at
y = 1,323 to 1,357 um, between the upper decision bank and the notch, and
their leaf buffer 240 um below them. A probe repeated R3b's tree on its
placed database and compared every clock buffer's place from the tree
builder with its place after legalization. The tree builder itself had put
the leaf buffers of that room on the notch's lower edge (y = 1,103.8 um) or
on the die's top edge (y = 2,011 um), away from their sinks. It reported
"8 blockages from hard placement blockages and placed macros" for nine
blockages and eight macros: the notch and the upper decision bank's keep-out
overlap by 1.5 um and are handled as one obstruction, which covers the whole
room between them. Clipping the keep-out at the notch did not change the
count or the result.

.. list-table::
   :header-rows: 1

   * - Tree builder
     - Buffers moved over 20 um by legalization
     - Largest move (um)
     - Leaf buffer of ``clknet_leaf_184_trellis_clk_regs``
   * - obstruction aware (R3b)
     - 120 of 3,647
     - 424
     - (1,781, 1,104), 240 um from its sinks
   * - ``-no_obstruction_aware``
     - 43 of 3,614
     - 82
     - (1,781, 1,341), among its sinks

The flow now builds the tree without obstruction awareness. The buffers that
land on a macro are moved off it by the legalizer.

The skid buffer's clock gate
----------------------------

Synthesis no longer puts the output skid buffer behind a clock gate. Its
load enable follows ``m_axis_tready`` in the same cycle, which reached the
gate's latch 1.6 ns late at global route in R3b, and the gate's subtree
clocked the port registers 3 ns after the other port registers. The
registers now load through a multiplexer. Synthesis gives 132 clock gates
instead of 134 and 318,645 cells instead of 318,993.

R3c: the repair stage on R3b's routed design
--------------------------------------------

R3c ran ``route_repair`` on R3b's ``5_route_detail.odb`` at eight threads,
with cells that the repair did not change locked while new and resized cells
are legalized. Extraction gave the F2 figures (WNS -13.32 ns, TNS -208.7 ns).
The repair then changed:

.. code-block:: none

   repair_design        130 resized, 51 buffers
   repair_timing setup  -12.68 -> -7.82 ns, 428 resized, no buffer
                        (RSZ-0075 makeBufferedNet failed; EST-0027 no estimated parasitics)
   repair_timing hold   1,454 endpoints, -3.10 ns, 8,212 buffers (+4.5% area)
   after the repair     wns -11.26, tns -2061.5
   legalization         8,750 cells moved, 2.7 um on average
   incremental route    15,633 nets touched, 36 minutes, no overflow

Three faults showed:

- The changed nets had no parasitics at all (EST-0027), so the resizer saw
  bare pins and could not buffer. The stage now makes placement estimates
  before reading the extracted ones. On the same design the repair of slews
  and loads then left WNS at -5.28 ns instead of -12.68 ns.
- The hold repair needed 8,212 buffers because the capture clocks of the
  trellis registers arrived up to 3 ns late behind the detoured clock nets.
  Buffers cannot mend that, and they cost 9 ns of setup. The fix is the tree
  above, not the repair.
- The detailed router stopped twice with DRT-1010 ("Unsupported
  non-orthogonal wire"), first on 46 tie nets of the SRAM pins, then on
  three ``m_axis_tdata`` ports. The wires in the database are orthogonal.
  What these nets share is an extended end point (``POINT_EXT``), which only
  wires to SRAM pins and ports carry (2,098 and 110 nets). The stage now
  takes out those wires as well and routes them again on their guides.

Locking the unchanged cells did finish the incremental route (R3 had been
stopped after more than an hour), but with 15,633 nets it still took 36
minutes on one thread.

R3c's detailed route, once it read the design, found 1,205,288 violations in
its first iteration and was stopped in its second (see R4 below).

R4: ``make signoff`` in a clean clone
-------------------------------------

R4 is ``make signoff THREADS=8`` in a fresh clone of ``2d59a37`` with an
empty ``build/``. The fixes to the repair stage that R3c and R4 called for
(``e8f013b`` to ``f0ecf4c``) were pulled into the clone before that stage
first ran, so every result up to the detailed route comes from committed
files of those commits and nothing else.

.. code-block:: none

   1_synth: 314 s
   2_floorplan: 34 s
   3_place_global: 436 s
   3_place_detail: 335 s
   4_clock_tree: 556 s
   5_route_global: 1380 s
   5_route_detail: 4392 s      (33.5 minutes to no violation, then antenna rounds)

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - R3b WNS (ns)
     - R3b TNS (ns)
   * - Clock tree, before its repair
     - -0.58
     - -35.35
     - -1.12
     - -27.80
   * - Clock tree, after its repair
     - 0.00
     - 0.00
     - -0.28
     - -0.28
   * - Global route, after its repair
     - -0.24
     - -1.85
     - -6.45
     - -80.06
   * - Detailed route, extracted
     - -2.08
     - -49.66
     - -13.32
     - -208.68

Global routing had no overflow, and detailed routing reached no violation and
no antenna miss in half of R3b's time. The SRAM clock pins lead their read
registers by 0.42 to 0.55 ns.

The repair stage then failed twice:

- At its first ``repair_design``, with EST-0104 ("inconsistent parasitics
  state"): removing the fill after setting the parasitics made them stale.
  ``f0ecf4c`` removes the fill and opens the incremental route first, and the
  clone's ``make signoff`` was started again from this stage.
- The repair itself ran: 56 buffers and 167 resized cells for slews and
  loads, setup -2.08 to -1.75 ns with 164 buffers, and 103 hold buffers
  that, with setup violations allowed, took WNS to -4.78 ns (``6c0a99f``
  forbids that now; a run of the stage with it, R4b, gave -1.75 ns and left
  hold at -0.84 ns, and was stopped before its route). The incremental route
  of 7,904 nets took a few minutes. But the detailed router, reading the
  routed design in a new session, found 1,374,121 violations in its first
  iteration and 1,358,474 in its second, where a full route of the same
  design starts from 40,246. R3c showed the same (1,205,288). It was
  stopped. The router keeps its own copy of the design between calls in
  one session, which is why the antenna rounds of the detailed-route stage
  read back cleanly, and reading the database afresh is what goes wrong
  (DRT-1010 above is one form of it).

So ``make signoff`` does not yet run from a clean checkout to the end: it
stops in the repair stage. The next step is to run the repair inside the
detailed-route stage's own session, after its antenna rounds, where the
router reads its own wires back correctly.

F3: the full sign-off on R4's detailed route
--------------------------------------------

With the repair stage stopped, R4's detailed route went to its final
database and GDS unrepaired (``make final`` on a copy of
``5_route_detail.odb``, as for R3b), and F3 ran ``signoff run
signoff/fruitane_jdm.toml --record -j 8`` on it with version 1.6d of the
command (31 minutes). The verdict was SIGNOFF OPEN: every failure is on the
pending list.

.. code-block:: none

   PASS lock design placement structure antenna bench grid equiv coverage crossings
        parasitics corners macros gatesim power exceptions constrained sdc routing
        mutants ir lvs rtl goals (24)
   OPEN size electrical slack clocks drc
   fail setup/func/slow_1p08V_125C: -2.7555 ns; 462 of 25639 endpoints miss, by 163.3 ns in all
   fail hold/func/slow_1p08V_125C: -1.6756 ns, ...partial[14] to u_trellis.feedback_held[400]/SCD; 717 endpoints
   fail removal/func/fast_1p32V_m40C: -0.67575 ns, u_core_reset_sync.released to u_trellis.valid_d/RESET_B
   fail slew/func/slow_1p08V_125C: 848 pins over; worst 6.688 ns (at most 1.2)
   fail fanout/func/slow_1p08V_125C: 20 pins over; worst clkbuf_0__277762_/X 32 (at most 8)
   fail slew/func/typ_1p20V_25C: 1035.4 ps (at most 150), u_trellis.metric_view[81]/CLK; 25 of 12531 pins over
   fail rule/NW.b1: 132 of '5.1.NW.b1 ...' at (1640.62, 984.09), ...

.. list-table::
   :header-rows: 1

   * - Item
     - F2 (R3b)
     - F3 (R4)
   * - Setup, func, slow
     - -15.51 ns, 736 endpoints
     - -2.76 ns, 462 endpoints
   * - Soft-value outputs
     - -1.00 ns, 12 outputs
     - met
   * - Hold, slow
     - -3.46 ns, 802 endpoints
     - -1.68 ns, 717 endpoints
   * - Minimum pulse width
     - -1.73 ns, 26 registers
     - met
   * - Removal
     - -0.60 ns (``m_axis_tlast``)
     - -0.68 ns (30 trellis resets)
   * - Slews over 1.2 ns, slow
     - 747, worst 9.62 ns
     - 848, worst 6.69 ns
   * - Clock buffers over a fanout of 8
     - 7
     - 20
   * - Port-register skew
     - 3.09 ns
     - met
   * - Clock-pin slew, typical
     - 2.67 ns, 107 pins
     - 1.04 ns, 25 pins
   * - Cells
     - 143,030
     - 142,820

The clock fixes show in the skew, pulse-width, output and clock-slew items.
Slews, loads and most of the setup and hold misses are what the repair stage
exists for, and they stay until it can be routed. The 20 clock buffers with
32 loads are the roots of gated subtrees and were not looked into. Sign-off
now notes that its DRC and LVS treat the SRAMs as black boxes, and its
NW.b1 markers (132) lie again along the mirrored 256x32 bank's edge, as in
R2.

C5: CI in a clean clone
-----------------------

``.ci/run`` on ``6c2df70`` in a fresh clone with an empty HOME passed in 22
minutes, two over the 20 that CI aims at. The bench run with coverage and
mutants took 6.5 minutes, synthesis 342 s, and global placement most of the
rest.

R5: the repair in the detailed-route session
--------------------------------------------

R5 tests the next step on R4's global route: a scratch script that runs the
detailed-route stage and then the repair stage's steps in the same session
(flow of ``6c0a99f``, eight threads). The detailed route and its antenna
rounds repeated R4 exactly (40,246 violations in the first iteration, none
at the end). The repair repeated R4b (setup -1.75 ns, 109 and 63 hold
buffers, 10,731 nets touched, 7,981 rerouted). The detailed router then
started from what it had in memory:

.. code-block:: none

   repair's detailed route, iteration 0   28,030 violations   (R4, new session: 1,374,121)
   repair's detailed route, iteration 1    6,084 violations   (R4, new session: 1,358,474)

It converges like a full route: 5,094, 194, 43 and 28 violations in the next
iterations, then one for 22 iterations, then none. Its first antenna round
then found 70 nets to mend (R4's own detailed route: 27), and the run was
still in those rounds when work on it ended, so it has no final figures, and the flow itself is not
changed yet: moving the repair into the detailed-route stage is the next
commit, once a run has gone through to a final database with it.
