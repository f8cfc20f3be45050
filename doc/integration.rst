.. ============================================================================
.. integration.rst : Runoff-CAF notes for chip integration
.. ============================================================================

===============================
Runoff-CAF integration notes
===============================

1. Block
========

``caf`` is a flat IHP SG13G2 macro with five 256x64 single-port SRAMs of
the PDK inside. It sits between the dual down-converter, which abuts its
west edge, and the recorder and host interface, which lie east of it across
a routing channel. The register ring enters and leaves on the north edge,
and the core clock, the core reset and the test ports on the south edge.
The outline is a rectangle at 1.6:1 with the long side east-west. The
current floorplan, on the ``LANES`` = 3 netlist, gives a die of
2105.36 x 1315.85 um. The outline is fixed at RTL freeze and until then
moves with the netlist (specification section 9.1).

2. Views
========

The hand-off consists of the views below. ``make views`` builds them from
the routed layout into ``build/handoff``, and none of them is committed.

==================  ==========================================  ==============
View                Content                                     File
==================  ==========================================  ==============
GDS                 full layout, SRAM layouts included          ``caf.gds``
LEF                 outline, pins, supply pins on TopMetal1,    ``caf.lef``
                    obstructions on Metal1 to TopMetal1
Verilog netlist     routed netlist with scan chains stitched    ``caf.v``
SPEF                parasitics of the routed block              ``caf.spef``
Liberty, slow       1.08 V, 125 C (SRAM view at 125 C)          ``caf_slow.lib``
Liberty, fast       1.32 V, -40 C (SRAM view at -55 C)          ``caf_fast.lib``
SDC, ``func``       functional mode                             ``caf_func.sdc``
SDC, ``shift``      scan shift mode                             ``caf_shift.sdc``
pin order           by edge, in the order of section 7          ``caf.pins``
==================  ==========================================  ==============

Each Liberty model is written by OpenROAD's ``write_timing_model`` in a
session that loads only its own corner, because with both corners loaded
the fast model took the slow corner's clock-to-output. The models are read
with the flow's constraints on the routed layout and its extracted
parasitics. They include the ``sg13g2_buf_4`` driving cell of the
constraints in every input arc, so a chip-level hold check from them is
slightly optimistic. The block is not signed off (section 8), so the views
carry its open misses.

The two SDC files read the mean clock arrival of the block's registers
through a helper of the sign-off tool, so the port budgets in them are
counted from that arrival and not from the clock pin.

3. Supplies
===========

The block has one supply domain with the nets ``VDD`` and ``VSS``. The
SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins are joined to them inside.
The supply pins are the block's vertical TopMetal1 straps, 4.0 um wide at a
pitch of 75.60 um, and the core ring on Metal5 and TopMetal1 around the
core. TopMetal2 belongs to the chip. The chip's TopMetal2 grid crosses the
block and connects to the TopMetal1 straps by vias, and the block puts
nothing on TopMetal2.

The block is allowed a static drop of 3% on each rail from its TopMetal1
pins down to the cells. That is its share, and the drop of the chip's grid
down to those pins adds to it. On the first routed layout the sign-off
command measured 0.09% (1.07 mV) on the workload, fed at the TopMetal1 pin
shapes (runs/first_layout.rst).

4. Clocks and resets
====================

The clocks and resets must be delivered as listed below.

===============  ===========================================================
Port             Requirement
===============  ===========================================================
``clk``          133 MHz (7.5 ns), 40 ns in the ``shift`` mode, entering at
                 the centre of the south edge
``ring_clk``     25 MHz (40 ns) in both modes, asynchronous to ``clk``,
                 entering at the centre of the north edge
``rst_n``        active low, asserted and released at any time (the block
                 synchronizes the release), at least 320 ns long with both
                 clocks running, at most 7.5 ns from the pin to its
                 synchronizer
``ring_rst_n``   as ``rst_n``, and independent of it
===============  ===========================================================

Each reset acts alone on its own domain, and the core reset does not stop
the ring from forwarding frames (interface section 8). In the ``shift``
mode both resets must be held high, because they then reach the flops
directly.

5. Register ring
================

Every node of the chip's ring, this one included, forwards a frame one
``ring_clk`` cycle after it receives it and decrements byte 0 (the hop
count). The node that receives a hop count of 0 is addressed and forwards
0xFF, so no later node answers. To reach the node ``k`` places downstream
of the master (the first node being place 0), the master sends a hop count
of ``k``. The block adds one cycle of latency to the ring and takes one
place.

``ring_in_*`` have a 16 ns input budget and ``ring_out_*`` a 16 ns output
budget on ``ring_clk``, and the outputs come straight from registers. The
chip must route from one node to the next so that the data arrives within
the next node's 16 ns input budget, with the ``ring_clk`` skew between
neighbours kept below the data's own delay for hold.

The master must keep the frame rules (at least 12 bytes, at least 4 idle
cycles between frames), start the first frame after ``ring_rst_n`` with byte 0 at
the fifth ``ring_clk`` edge after the pin rises or later, and repeat an access
answered ``busy`` or ``core in reset`` (interface sections 2 and 8).

6. Ports to tie
===============

In functional use the chip must drive the test ports as follows.

=================  =========================================================
Port               Functional use
=================  =========================================================
``scan_en``        0
``test_mode``      0
``scan_in[7:0]``   any constant, for example 0
``scan_out[7:0]``  may be left unconnected
=================  =========================================================

In the ``shift`` mode ``scan_en`` and ``test_mode`` are 1, both clocks run
at 40 ns, and chains 0 to 6 shift on ``clk`` and chain 7 on ``ring_clk``.
The SRAMs' BIST ports are tied inactive inside the block and are not
brought out.

7. Edges and neighbours
=======================

The edges face the neighbours below. Pins on the west and east edges are on
Metal3, pins on the north and south edges on Metal2, and the order of each
edge is that of the pin order file (specification section 9.4).

=====  ======================  ==============================================
Edge   Neighbour               Ports and budget
=====  ======================  ==============================================
west   dual down-converter,    43 sample pins over the middle band, path B
       abutting                north of ``smp_sync`` and path A south of it.
                               Input budget 3.4 ns. The down-converter
                               retimes the station sync to ``clk``.
east   recorder and host       56 channelized pins above ``u_list``, 118
       interface, across a     detection and replay pins below it. Output
       channel                 and ready budget 3.75 ns, 20 fF load.
north  register ring           20 ring pins in the gap of the north SRAM
                               strip, 16 ns budget on ``ring_clk``
south  clock, reset and test   20 pins in the gap of the south SRAM strip
=====  ======================  ==============================================

The channelized ports have no back-pressure, so the recorder must take a
channel in every cycle in which a valid is high. The detection and replay
ports use valid and ready (interface sections 6 and 7). Signals inside the
block use Metal1 to Metal5, and the chip must not route over the block
below TopMetal2.

8. Open items
=============

The block is not signed off. The whole sign-off run of the layout of
commit 6ef0993 (runs/second_layout.rst) lists these misses, which stand in
``signoff/pending``:

* Setup at the slow corner in ``func``: -1.635 ns, on nets between the
  units north and south of ``u_list``.
* Hold: -0.012 ns at the fast corner on ring write data into the SRAMs.
* Slew and capacitance limits on long nets, one capture flop's clock slew
  of 652 ps, and the ``ring_clk`` root buffer's fanout of 16.

The views of section 2 carry these misses.
