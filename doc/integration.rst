Integration notes
=================

Fruitane-JDM is delivered as one hardened block, ``fruitane_jdm``, with its
GDS, LEF, Liberty views for the slow, typical and fast corners, the final
netlist, SPEF and the SDC of both modes. ``make views`` builds them from the
routed database. This page lists what the chip must provide and what it may
rely on.

Outline
-------

The block is an L. The notch in its north-east corner belongs to the chip's
deinterleaver macros and holds nothing of the block, not even supply wires.
The LEF gives the bounding box with an ``OVERLAP`` shape for the L, so the
chip's placer may put the deinterleaver in the notch. Its exact size comes
from the floorplan run recorded in ``runs/``.

Supplies
--------

``VDD`` and ``VSS`` are the only supplies. The block's supply pins are its
vertical TopMetal1 straps. TopMetal2 is left to the chip, which must run
horizontal TopMetal2 straps of ``VDD`` and ``VSS`` across the block and drop
vias to every TopMetal1 strap they cross. The block's static drop is signed
off with feed points only at those crossings. The analysis assumes a ``VDD``
strap at every y = 37.8 + k x 75.6 um from the die's south edge and a ``VSS``
strap 37.8 um above each, so the chip must keep its TopMetal2 straps at that
pitch or closer. The chip's own drop down to the TopMetal1 pins is outside the
block's 3% and belongs to the chip's budget.

Clocks and resets
-----------------

``clk_core`` (140 MHz) and ``clk_chan`` (52 MHz) are asynchronous. Scan shift
runs both at 25 MHz. Both resets must be applied together at power-up, each
low for at least 80 ns. A channelizer reset may be applied alone at any time.
A core reset alone clears every burst in flight, and the decoder must drop a
partial output packet. The interface document gives the full behaviour.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``s_axis_*``
     - ``clk_chan``
     - 9.6 ns
     - 9.6 ns
     - 50 fF
   * - ``m_axis_*``
     - ``clk_core``
     - 2.5 ns
     - 2.5 ns
     - 20 fF
   * - ``scan_*``
     - shift clocks
     - 10 ns
     - 10 ns
     - 20 fF

Inputs are assumed driven by ``sg13g2_buf_2``. ``m_axis_tready`` reaches the
output skid buffer's load enable in the same cycle, as AXI4-Stream needs, and
is the one input that does not go straight into a flop.

Test
----

``test_mode`` and ``scan_en`` are held at 0 in functional mode. In scan shift
both are 1, the reset synchronizers are bypassed, every clock gate is open and
the memories are disabled. There are eight chains, chain 0 on ``clk_chan``
and chains 1 to 7 on ``clk_core``, with no lockup latch because no chain
crosses domains.

Views
-----

``make views`` writes the hand-off views into ``build/flow/views`` from the
routed database ``build/flow/6_final.odb``, and then checks that they agree.
``VIEWS_DB`` and ``VIEWS_DIR`` select another database or folder. Each
OpenROAD session takes ``THREADS`` threads, so the target is run without
``-j``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``fruitane_jdm.gds``
     - layout, copied from the flow's final stage
   * - ``fruitane_jdm.lef``
     - abstract with pins, obstructions and the L as ``OVERLAP``
   * - ``fruitane_jdm_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models in functional mode
   * - ``fruitane_jdm_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the routed block
   * - ``fruitane_jdm.v``
     - netlist without supplies or physical-only cells, for simulation and
       timing
   * - ``fruitane_jdm.pg.v``
     - netlist with ``VDD`` and ``VSS`` and every cell, for LVS at the top
   * - ``fruitane_jdm.func.sdc``, ``fruitane_jdm.shift.sdc``
     - the block's constraints as signed off, written after the clock tree

The corners are those of the kit's libraries.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Memories
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C

How they are made
~~~~~~~~~~~~~~~~~

Each timing model is written by ``write_timing_model`` in an OpenROAD
session that loads only its own corner. With several corners loaded, the
fast model takes the slow corner's clock-to-output and hides hold misses at
the top. The session extracts the routed database with OpenRCX and the
platform's rules, writes the SPEF and reads it back before the model is
made. The platform has one rule set, so the three SPEF files hold the same
resistances and capacitances, and only the cells differ between corners.

The models are written in functional mode with the clock tree propagated,
but without the input driving cell of the block's constraints, because
``write_timing_model`` would count the clock port's driving cell into every
arc. The constraints leave it out when ``::timing_model_view`` is 1. The
tool also sets the port delays, loads and derates aside while it builds the
model, so the arcs carry no on-chip-variation derate and the chip's own
derates apply to them. The clock pins carry the tree's insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path``, and the chip's tree must
allow for it. ``VDD`` and ``VSS`` are ``pg_pin`` groups at the corner's
voltage.

The models have no scan-shift arcs, because ``scan_en`` and ``test_mode``
are held at 0 in functional mode. Shift is timed flat at the top, with the
netlist, the SPEF and ``fruitane_jdm.shift.sdc``.

Outline and pins
~~~~~~~~~~~~~~~~

The LEF's ``SIZE`` is the bounding box of the die. Its ``OVERLAP``
obstruction holds the two rectangles of the L, so the chip's placer may put
the deinterleaver macros in the notch. Metal1 to TopMetal1 are blocked over
the L, except for a clearance round each pin equal to the layer's widest
spacing (0.60 um on Metal2 and Metal3, 1.64 um on TopMetal1). Nothing of the
block lies in the notch, neither pins nor obstructions. The macro has no
``SYMMETRY`` statement, so it is placed as drawn (R0), with the notch to the
north-east.

Signal pins are 0.28 um wide and 1 um deep, on Metal2 and Metal3, at the die
edge or on the notch's inner edges. The supply pins are the TopMetal1
straps, 3 um wide. Every pin has ``USE SIGNAL`` or a supply use, including
the clock pins, whose role comes from the timing models.

What the chip must supply
~~~~~~~~~~~~~~~~~~~~~~~~~

* Horizontal TopMetal2 straps of ``VDD`` and ``VSS``, with vias to every
  TopMetal1 pin they cross, as described under Supplies.
* A driver on every input. The models assume an ideal input transition, so
  the chip's timer must time its own driver and wire into the block's pins.
* Antenna protection on the nets that cross the block's edge. The LEF has no
  antenna values, so the chip's antenna check can't see the gates inside the
  block. An ``sg13g2_antennanp`` beside each block input, and beside each
  chip gate that a block output drives, is placed before global routing.
* Clearance of the notch from the block's die boundary in the GDS. The die
  boundary layer (189/4) holds the whole bounding box, including the notch,
  and a chip-level check that reads that layer will see the deinterleaver
  overlap it.

Checks
~~~~~~

``make views`` ends with two checks, and ``make check-views-selftest`` shows
that both fail on a copy of the views with a pin turned round, a Liberty pin
renamed and an obstruction in the notch.

.. list-table::
   :header-rows: 1

   * - Check
     - Tool
     - Requirement
   * - Pins
     - ``scripts/check_views.py``
     - the LEF's pins and directions equal the ports of both netlists, the
       pins of the three models and the ports of the three SPEF files, and
       the models' ``pg_pin`` groups equal the LEF's supply pins
   * - Corners
     - ``scripts/check_views.py``
     - the largest clock-to-output delay falls from slow to typical to fast
   * - Constraints
     - ``scripts/check_views.py``
     - every port named in either SDC is a pin of the block
   * - Layout
     - ``scripts/check_views.py``
     - the GDS's top cell is ``fruitane_jdm``, lies within the LEF's size and
       has nothing in the notch but the die boundary
   * - Outline
     - ``scripts/check_views.tcl``
     - OpenROAD reads the LEF back, ``OVERLAP`` covers the L exactly, no pin
       and no other obstruction lies in the notch, Metal1, Metal4 and Metal5
       are blocked over the whole L, and the pins sit on their layers at the
       edge
   * - Models
     - ``scripts/check_views.tcl``
     - OpenROAD reads each Liberty model back with the cell ``fruitane_jdm``
