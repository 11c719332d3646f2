R3: clock-tree rework, state encoding kept, repair after routing
===============================================================

R3 runs the RTL of ``57be9b2`` (unchanged since R2) through the flow of
``cdf2c37`` and the commit after it. It answers the three causes that F1
left: the clock tree about 5 ns deep, the ``rtl`` check failing on the
recoded traceback state, and no repair after detailed routing. Threads: four
up to placement, eight for the tree and global route of R3, four and six for
R3b, and the counts named below for the later stages.

Clock tree
----------

A probe of R2's tree before repair (arrival at each clock gate, at its
output and at its sinks, slow corner, placement parasitics) showed where the
5.6 ns went:

.. code-block:: none

   clk_core (in)                          0.79 ns, 0.67 ns slew into 237 fF
   trellis gate CLK -> GCLK               2.18 -> 2.97 ns (X1 cell, long output wire)
   trellis subtree                        2.97 -> 5.81 ns mean, 983 buffers, 15 to 16 levels
   traceback gate path                    21 delay buffers ahead of the gate, 8 after it

Every other branch is padded to the trellis subtree, which spans 1.8 mm of
the die with a buffer every 100 um. Four variants of the tree were built on
R2's placement and compared before any repair:

.. list-table::
   :header-rows: 1

   * - Variant
     - Buffer distance
     - Clock gates
     - Latency at ``ds_release`` (ns)
     - WNS (ns)
     - TNS (ns)
   * - R2 as run
     - 100 um
     - where placed
     - 6.31
     - -2.36
     - -57.7
   * - A
     - 250 um
     - where placed
     - 5.60
     - -1.71
     - -21.3
   * - B
     - 400 um
     - where placed
     - 5.35
     - -1.50
     - -36.6
   * - C
     - 250 um
     - a buf_16 after each unit gate, before the tree
     - 7.96
     - -3.44
     - -1,840
   * - D
     - 400 um
     - moved to the middle of their sinks, before the tree
     - 5.28
     - -1.43
     - -10.1

The trellis subtree came down to 6 or 7 levels at 400 um. Variant C made the
tree builder treat the new buffers as sinks of their own and is not used.

R3 took variant D. After the tree and its repair, setup missed on one
endpoint only (the trellis gate's enable, -1.27 ns, against -1.47 ns in R2),
but global routing then showed 35 output ports missing by up to 3.43 ns:

.. code-block:: none

   _584627_/CLK  (sg13g2_slgcp_1)     4.556
   _584627_/GCLK                      6.822   0.637 pF, 3.92 ns slew
   clkbuf_0__278192_/A                8.490   1.67 ns of wire
   m_axis_tdata[9]$_DFFE_PP_/CLK      9.891

The output registers sit along both inner edges of the notch, so the middle
of that gate's sinks lies in the notch. The gate was legalized about 380 um
from the buffer that the tree builder then put at the root of its subtree.
R3b therefore leaves the gates where placement put them, builds the tree,
and then moves each gate beside the buffers that its output drives. After
the tree and its repair:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS before repair (ns)
     - TNS before repair (ns)
     - WNS after repair (ns)
     - TNS after repair (ns)
   * - R2
     - -2.36
     - -57.67
     - -1.47
     - -1.53
   * - R3
     - -2.10
     - -31.63
     - -1.27
     - -1.27
   * - R3b
     - -1.12
     - -27.80
     - -0.28
     - -0.28

In both the only miss is the trellis gate's enable, whose NAND3 drives
0.28 pF at a 3.7 ns slew until global route's electrical repair buffers it.
The SRAM clock pins lead their read registers by 0.44 to 0.54 ns in R3b.

Routing
-------

Both runs routed globally without overflow and converged in detailed routing
to no violation, with antenna rounds (R3 76 minutes at eight threads, R3b 68).
Global route after its repair:

.. code-block:: none

   R3   5_route_global: tns max -109.34 wns max -3.43   (35 output ports, 27 trellis endpoints)
   R3b  5_route_global: tns max -80.06 wns max -6.45    (60 trellis endpoints, no output port)

The trellis misses sit behind a few nets that global routing detoured, such
as ``member_c[0].candidate[2].x[15]`` in lane 0, and were left to the repair
on extracted parasitics.

Repair after routing
--------------------

The new ``route_repair`` stage ran on R3's routed design at six threads.
Extraction gave WNS -4.75 ns and TNS -164 ns. The repair took setup to
-2.86 ns (output ports, which the clock of R3 holds back) and fixed hold with
3,147 buffers (1.8% of cell area) in func and one more in shift:

.. code-block:: none

   5_route_repair_before: tns max -164.02 wns max -4.75
   final |  0 |  248 | ... | -2.862 | -82.3 | m_axis_tdata[17]
   final |  0 | 3147 | ... |  0.050 |  0.000 (hold)
   Route repair: 13274 nets touched, 9969 wires taken out

The incremental global route of those nets then ran for over an hour on one
thread, dropping the clock nets' non-default rules to relieve congestion, and
was stopped. Its cause is open: the hold buffers sit in the most crowded part
of the trellis region, and the stage tears up every net of a moved cell. The
next attempt must route the hold buffers with fewer nets touched, for example
by repairing hold at global route on the extracted delays of the routed
design, or by holding unchanged cells in place.

R3b therefore went to its final database and GDS from the detailed route,
without the repair (``5_route_repair.odb`` is a copy of ``5_route_detail.odb``).
Its own extracted timing:

.. code-block:: none

   6_final: tns max -208.68 wns max -13.32

DRC and the rtl check
---------------------

The kit's main DRC rules on R2's GDS (extra rules left out, 20 minutes) found
one rule, NW.b1, with 132 markers, all inside ``u_decision1``, the only
mirrored 256x32 SRAM. They are in sign-off's own copy of the layout, whose
NWell inside that macro has 133 polygons against 142 in the project's GDS
(and 2 against 142 in the unmirrored ``u_decision0``). The same deck on the
project's GDS, run by the new ``check-wells`` on the whole die, finds no
marker. The row in ``signoff/pending`` starts with ``tool:``.

Sign-off's ``rtl`` check, run alone on R3's placed database, passed 7 of 7
items now that synthesis keeps the RTL's state encoding (F1: 362 registers
differed). Run on a floorplan database it reports almost every register,
because scan is not stitched yet, so it is judged from placement on.
