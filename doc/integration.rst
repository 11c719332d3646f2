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
off with feed points only at those crossings, at the pitch given in the
floorplan script, so the chip must keep its TopMetal2 straps at that pitch
or closer. The chip's own drop down to the TopMetal1 pins is outside the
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
