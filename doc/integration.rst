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
The outline is a rectangle at 1.6:1 with the long side east-west. On the
layout of release 1.2 (layout base 1.2) it is 2105.36 x 1315.85 um. The
outline is fixed at RTL freeze and until then moves with the netlist
(specification section 9.1).

Every figure below names the layout it was read from. Figures of the
0014fd7 layout (base 1.1, releases 1.0 and 1.1) come from its views and
its whole sign-off run, made by ``make signoff`` from a clean checkout
(runs/fifth_layout.rst). Base 1.2 differs from it by its spare cells and
decap (section 14) and by what the flow rebuilt around them. Its views
pass the same views check, and its figures are given where the release
changed them: the netlists (section 2.2), power (section 8), the model
comparison (section 12) and the margins (section 13), from the record run
of runs/sixth_layout.rst. The port budget tables and clock arrivals named
0014fd7 below were not measured again on base 1.2.

The current layout of base 1.2 adds 694 antenna diodes at the SRAM pins
to the release 1.2 layout by an ECO stage on its routed database, and 10
buffers where the routing of the diodes' nets broke a slew limit
(specification section 9.6, runs/eighth_layout.rst). Its other cells
are those of release 1.2, and 851 nets, then 39, were routed again. It
passes sign-off, and its views pass the views check. The figures of
release 1.2 below were not measured again on it unless the text says so.
No release has been made from it.

Layout base 1.3, with clock gates from synthesis (specification section
14), is not signed off and has no views; nothing in these notes comes from
it. Should it be released, its clock insertion delay (about 3.8 ns at slow
against 2.1 ns on base 1.2, runs/seventh_layout.rst) changes the latency
that the chip's tree must allow for (section 3.1), and its power falls to
about 80 mW on the workload (section 8).

2. Views
========

The hand-off consists of the views below. ``make views`` builds the final
layout and writes them into ``build/handoff-1.2``. ``make handoff`` writes them
from a finished layout without running a flow stage. Only the two SDC files
are committed, in ``constraints/handoff``, and each names the layout it was
measured on by the SHA-256 prefix of its ``6_final.odb``, so a rebuild of
the same layout leaves them unchanged.

==================  ==========================================  ========================
View                Content                                     File
==================  ==========================================  ========================
GDS                 full layout, SRAM layouts included          ``caf.gds``
LEF                 outline, pins, supply pins on TopMetal1,    ``caf.lef``
                    obstructions on Metal1 to TopMetal1
logical netlist     routed netlist with scan chains stitched,   ``caf.v``
                    without supplies and physical cells
physical netlist    as ``caf.v``, with ``VDD`` and ``VSS``      ``caf_physical.v``
                    ports, every cell's supply pins and the
                    antenna diodes
SPEF                parasitics of the final layout              ``caf.spef``
Liberty, ``func``   slow: 1.08 V, 125 C (SRAM view at 125 C)    ``caf_func_slow.lib``,
                    fast: 1.32 V, -40 C (SRAM view at -55 C)    ``caf_func_fast.lib``
Liberty, ``shift``  the same corners, ``scan_en`` and           ``caf_shift_slow.lib``,
                    ``test_mode`` free                          ``caf_shift_fast.lib``
SDC, ``func``       functional mode                             ``caf_func.sdc``
SDC, ``shift``      scan shift mode                             ``caf_shift.sdc``
pin order           by edge, as in section 6                    ``caf.pins``
==================  ==========================================  ========================

Two more files serve the views check and are delivered as records: the
block's own port slacks of each mode and corner (``port_slacks_*.txt``) and
the list of the final database's instances (``placed_cells.txt``). From
release 1.2 the views include the spare cell list (``caf_spares.txt``,
section 14), which the views check compares with the placed cells and both
netlists.

2.1 Timing models
-----------------

Each model is written by OpenROAD's ``write_timing_model`` in a session that
loads only its own corner (standard cells and the SRAM view), because with
both corners loaded the fast model took the slow corner's clock-to-output.
The session reads the routed database, the hand-off SDC of the mode and
``6_final.spef``. The hand-off SDC sets no driving cell, so every input arc
starts at the block's pin. The supply ports are written as ``pg_pin``
groups.

``write_timing_model`` leaves out the SDC's derates. An STA derates the
delay arcs of a model but not its setup and hold values, so the written
models were optimistic on every input. Each model is therefore corrected by
``scripts/correct_model.py``. The block is timed in its own session (routed
database, ``6_final.spef``, hand-off SDC with its derates), the written
model is timed by ``sta`` in a wrapper netlist under the same SDC, and each
input's setup and hold value and each output's clock-to-output table is
moved by the difference between the two slacks at that port. The input
values then hold the block's own 5% OCV, and the clock-to-output and clock
tree arcs stay nominal, for the chip to derate as its own cells. The table
below gives how far each written model was optimistic against the block
(model slack minus block slack, in ps) on the layout of commit 0014fd7, in
the ``make handoff`` run of release 1.1. The corrected models are within
+0.41 ps (section 2.3).

==================  ===================  ===================  ===================
Written model       data inputs          resets               outputs
==================  ===================  ===================  ===================
``func``, slow      +36 to +218          +374 to +1,812       -1.8 to +2.0
``func``, fast      +16 to +100          +169 to +852         -1.7 to +1.9
``shift``, slow     -1,481 to +314       +26 to +350          -1.8 to +2.0
``shift``, fast     -624 to +153         +12 to +167          -1.7 to +1.9
==================  ===================  ===================  ===================

The reset differences of the ``func`` models are large because the SDC
bounds ``rst_n`` and ``ring_rst_n`` by ``set_max_delay -ignore_clock_latency``,
while the written arc counted the synchronizer's clock latency. A chip that
times the resets as ordinary inputs finds the corrected arc pessimistic by
that latency. In the ``shift`` models the negative differences are on
``test_mode`` to ``ring_clk``, where the written model was pessimistic. An
output's difference is negative for hold and positive for setup, since one
table serves both.

The output tables are indexed by the whole net's capacitance
(``total_output_net_capacitance``), and each output pin's ``capacitance``
is the net inside the block (22.6 fF on ``det_data[1]``). An STA adds it
to the chip's load, so at the specified 20 fF ``det_data[1]`` reads 42.6 fF
and 2.689 ns at the slow corner without derates, against 2.691 ns in the
block's own STA. The 1.9 ps left is the output net's resistance: the block's
STA drives a reduced load and adds 6.7 ps of wire to the pin, where the
model puts the whole capacitance at the driver and no wire. The earlier
reading of 2.61 ns took the table at 20 fF without the pin's capacitance.

2.2 Netlists
------------

``caf.v`` is the netlist for the chip's STA and gate-level simulation. It
leaves out the antenna diodes (924 on the current layout, 227 on release
1.2, 168 on the 0014fd7 layout), which the SPEF still names, so a read of ``caf.v`` with
``caf.spef`` warns on them (1,036 warnings on the 0014fd7 layout, and no
other). It also leaves out the decap cells, which have no signal pin, and
it holds the spare cells with their tie nets. ``caf_physical.v`` is the
netlist for a chip LVS that flattens the block. It holds every instance of
the final database whose cell has a device in the kit's CDL, with ``VDD``
and ``VSS`` connected, and leaves out only the fill cells, whose CDL
subcircuits are empty. On base 1.2 it holds 146,301 instances, the 72,566
decap cells among them, and leaves out 36,331 fill cells
(``sg13g2_fill_1`` and ``sg13g2_fill_2``). On the 0014fd7 layout it held
72,431 instances and left out 106,078 fill cells. The layout's LVS stays
with sign-off.

2.3 Views check
---------------

The views are checked by ``make views-check`` after they are written. The
check compares the ports of the LEF, the logical netlist, the four models
and the pin order file (names, directions and bus widths), the edge and
layer of every pin, the LEF's supply pins and obstructions, and the
``func`` models' setup, hold and clock-to-output against the budgets of the
``func`` SDC at each corner. It times each model with ``sta`` under its
hand-off SDC and compares every port's setup and hold slack with the
block's own, and it fails where a model is optimistic by more than 1 ps.
The correction is exact at the SDC's loads but for the models' 5-decimal
values (0.005 ps) and for the one clock-to-output table of an output, which
is set from the setup slack and serves the hold check too (up to 0.41 ps on
this layout), so 1 ps bounds what a correct model can show. It checks the
``shift`` models' arcs on ``scan_en``, ``test_mode`` and both resets and
their margins against the shift budgets, and it checks that the physical
netlist holds exactly the final database's cells with devices, by name and
master, each with both supplies, and that the spare list names exactly the
database's fixed spare cells, each in both netlists with its master.
``make views-check-fail`` plants one fault
in a copy of each view (among them a clock-to-output arc made 50 ps faster,
a ``scan_en`` hold value made 50 ps smaller, one antenna diode left out
of the physical netlist and one spare cell left out of the spare list) and
expects the check to reject it.

3. Clocks
=========

The two clocks enter as listed below.

===============  ==========  ========================  ======================
Port             Period      Pin                       Uncertainty
===============  ==========  ========================  ======================
``clk``          7.5 ns,     south edge, x = 1064.16   setup 225 ps,
                 40 ns in                              hold 50 ps
                 ``shift``
``ring_clk``     40 ns       north edge, x = 1064.16   setup 1 ns,
                                                       hold 50 ps
===============  ==========  ========================  ======================

``ring_clk`` is asynchronous to ``clk``. Register accesses cross between
them through two-stage synchronizers, and the SDC bounds the crossing paths
to 7.5 ns without a hold check.

3.1 Insertion delay
-------------------

The port budgets of section 5 count from the mean clock arrival at the
block's registers, which is the insertion delay of the block's tree. The
SRAM clock pins are not counted. The hand-off SDC files of release 1.2 hold
the values measured on layout base 1.2 (the layout whose ``6_final.odb``
has the SHA-256 prefix dd5064d633c56757) with ``6_final.spef``. The whole
sign-off run of the 0014fd7 layout measured them on its own extraction at
each corner, and that measurement was not repeated on base 1.2. Both are
given below in ns.

============  ================  ================  ================  ================
Clock         hand-off SDC,     hand-off SDC,     sign-off run,     sign-off run,
              base 1.2, slow    base 1.2, fast    0014fd7, slow     0014fd7, fast
============  ================  ================  ================  ================
``clk``       2.037             0.931             2.078             0.907
``ring_clk``  0.477             0.208             0.483             0.204
============  ================  ================  ================  ================

The models time every arc from the block's clock pins, so the block's tree
is inside their setup, hold and clock-to-output values, and a chip STA with
the models needs no latency of its own on the block pins. The models give
the spread of the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk`` (1.486 to 2.016 ns slow, 0.710 to
1.031 ns fast) and on ``ring_clk`` (0.364 to 0.374 ns slow, 0.164 to
0.174 ns fast).

The chip's tree must reach ``clk`` at the block pin earlier, by the mean
arrival above, than it reaches the chip registers that exchange data with
the block, so that both sides are clocked together. The block pin is then
a sink whose insertion delay is the mean arrival at each corner. A tree
builder that takes a macro's insertion delay from its Liberty reads it from
the two arcs above, and any other must be given it by hand. Every 100 ps by
which the chip's registers are clocked later than the block's mean comes
off the input setup and output hold margins of section 5, and every 100 ps
earlier off the input hold and output setup margins. The same holds for
``ring_clk`` and the ring neighbours.

4. Resets
=========

The resets must be driven as listed below (interface section 8).

===============  ===========================================================
Port             Requirement
===============  ===========================================================
``rst_n``        active low, asserted and released at any time (the block
                 synchronizes the release on ``clk``), at least 320 ns long
                 (8 ``ring_clk`` periods) with both clocks running, at most
                 7.5 ns from the pin to its synchronizer. South edge,
                 x = 1041.12.
``ring_rst_n``   as ``rst_n``, synchronized on ``ring_clk`` and independent
                 of ``rst_n``. North edge, x = 833.76.
===============  ===========================================================

Each reset acts alone on its own domain, and the core reset does not stop
the ring from forwarding frames. In the ``shift`` mode both resets must be
held high, because they then reach the flops directly.

5. Port budgets
===============

The budgets below are the external delays of the SDC, counted from the mean
clock arrival of section 3.1. The minimum external delay of every port is
0. In the hand-off SDC each delay is written as the budget plus the mean
arrival (inputs) or minus it (outputs), and the corner is chosen by the Tcl
variable ``caf_corner`` (``slow`` or ``fast``), which must be set before the
file is read. The SDC sources no file and sets no driving cell. Ports on
the east edge are loaded with 20 fF and every other port with 10 fF.

=================================  ==========  ===============  ===============
Ports                              Clock       ``func``, max    ``shift``, max
=================================  ==========  ===============  ===============
``smp_*``                          clk         3.40 ns in       16.0 ns in
``det_ready``, ``rpl_ready``       clk         3.75 ns in       16.0 ns in
``chn_*``, ``det_valid``,          clk         3.75 ns out      16.0 ns out
``det_data``, ``rpl_valid``,
``rpl_last``, ``rpl_path``,
``rpl_data``
``scan_en``, ``test_mode``,        clk         3.00 ns in       16.0 ns in
``scan_in[6:0]``
``scan_out[6:0]``                  clk         3.00 ns out      16.0 ns out
``rst_n``                          clk         0.00 ns in,      16.0 ns in
                                               7.5 ns bound
``ring_in_*``, ``scan_in[7]``      ring_clk    16.0 ns in       16.0 ns in
``ring_out_*``, ``scan_out[7]``    ring_clk    16.0 ns out      16.0 ns out
``ring_rst_n``                     ring_clk    0.00 ns in,      16.0 ns in
                                               7.5 ns bound
=================================  ==========  ===============  ===============

In the ``func`` mode both resets are bounded like a crossing (7.5 ns from
the pin, clock latency ignored) and have no hold check. In the ``shift``
mode they are timed as ports with the 40% budget.

The ``func`` models leave the margins below against the ``func`` budgets on
the 0014fd7 layout, as ``make views-check`` reads them (ns). Input values
hold the block's 5% OCV, and clock-to-output values are nominal.

==============================  =========  =========  =========  =========
Ports                           setup,     hold,      setup,     hold,
                                slow       slow       fast       fast
==============================  =========  =========  =========  =========
west inputs (``smp_*``)         +2.115     +0.659     +3.162     +0.224
east outputs                    +2.554     +0.200     +3.021     +0.068
east inputs (ready)             +0.140     +0.844     +2.127     +0.285
==============================  =========  =========  =========  =========

The sign-off run meets every port budget with its own extraction at each
corner. Its worst setup path starts at ``det_ready`` (+0.015 ns at the slow
corner, section 13).

The ``shift`` models leave at least +0.129 ns of input hold (``ring_rst_n``,
fast) and +0.045 ns of output hold (``scan_out[3]``, fast) against the
shift budgets, and over 16 ns of setup. With the SDC's 5% derates applied
to the model's clock-to-output the ``scan_out[3]`` hold margin is -0.006 ns
under the hand-off SDC, which counts the budget from the mean arrival.
Sign-off counts minimum delays from the early arrival of a reference
register and passes it (section 13).

6. Pins and neighbours
======================

Pins on the west and east edges are 1.2 x 0.2 um on Metal3, pins on the
north and south edges 0.2 x 1.2 um on Metal2, each touching its edge. The
order below is that of ``caf.pins`` (specification section 9.4), north to
south on the west and east edges and west to east on the north and south
edges, with the centres of the first and last pin on the 0014fd7 layout.

======  ============  =====  ===========================================  ==================
Edge    Stretch       Pins   Order                                        First to last (um)
======  ============  =====  ===========================================  ==================
west    middle        43     ``smp_b_valid``, ``smp_b_i[9:0]``,           y 1146.18 to
                             ``smp_b_q[9:0]``, ``smp_sync``,              169.26
                             ``smp_a_valid``, ``smp_a_i[9:0]``,
                             ``smp_a_q[9:0]``
east    above         56     ``chn_b_valid``, ``chn_b_index[2:0]``,       y 1156.26 to
        ``u_list``           ``chn_b_i[11:0]``, ``chn_b_q[11:0]``,        1002.12
                             ``chn_a_valid``, ``chn_a_index[2:0]``,
                             ``chn_a_i[11:0]``, ``chn_a_q[11:0]``
east    below         118    ``det_ready``, ``det_valid``,                y 838.74 to
        ``u_list``           ``det_data[63:0]``, ``rpl_ready``,           160.44
                             ``rpl_valid``, ``rpl_last``, ``rpl_path``,
                             ``rpl_data[47:0]``
north   SRAM gap      20     ``ring_rst_n``, ``ring_in_frame``,           x 833.76 to
                             ``ring_in_data[7:0]``, ``ring_clk``,         1271.52
                             ``ring_out_frame``, ``ring_out_data[7:0]``
south   SRAM gap      20     ``scan_in[7:0]``, ``scan_en``, ``rst_n``,    x 833.76 to
                             ``clk``, ``test_mode``, ``scan_out[7:0]``    1271.52
======  ============  =====  ===========================================  ==================

The edges face the neighbours below.

=====  ======================  ==============================================
Edge   Neighbour               Ports
=====  ======================  ==============================================
west   dual down-converter,    path B north of ``smp_sync`` and path A south
       abutting                of it. The down-converter retimes the station
                               sync to ``clk``.
east   recorder and host       channelized streams above ``u_list``,
       interface, across a     detection and replay below it
       channel
north  register ring           ring ports and ``ring_clk``
south  clock, reset and test   ``clk``, ``rst_n`` and the scan ports
=====  ======================  ==============================================

The channelized ports have no back-pressure, so the recorder must take a
channel in every cycle in which a valid is high. The detection and replay
ports use valid and ready (interface sections 6 and 7).

7. Supplies
===========

The block has one supply domain with the nets ``VDD`` and ``VSS``. The
SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins are joined to them inside.
The supply pins are on TopMetal1 only, as listed below for the 0014fd7
layout (LEF and ``flow/pdn.tcl``).

=========  ==============================  ========================================
Net        Shapes                          Position (um)
=========  ==============================  ========================================
``VDD``    27 straps 4.0 um wide           x 72.46 to 2038.06 at a pitch of 75.60,
                                           y 2.40 to 1313.04
``VDD``    2 outer ring sides 5.0 um wide  x 1.26 and 2099.02, y 2.40 to 1313.04
``VSS``    28 straps 4.0 um wide           x 34.66 to 2075.86 at a pitch of 75.60,
                                           y 2.40 to 1313.04
``VSS``    2 inner ring sides 5.0 um wide  x 8.26 and 2092.02, y 9.40 to 1306.04
=========  ==============================  ========================================

All shapes are upright, and each x is a left edge. The ring sides are those
of the core ring (Metal5 and TopMetal1) between the core and the outline.
The chip's TopMetal2 grid crosses the block and connects to the TopMetal1
straps by vias.

The block is allowed a static drop of 3% on each rail from its TopMetal1
pins down to the cells, and the drop of the chip's grid down to those pins
adds to it. The sign-off run of the 0014fd7 layout measured the drop
below on the workload, with ideal supplies on the pin shapes (29 for VDD,
30 for VSS).

=======  ==================  ===================
Rail     Drop                Share of the 3%
=======  ==================  ===================
VDD      0.078% (0.94 mV)    2.6%
VSS      0.101% (1.22 mV)    3.4%
=======  ==================  ===================

8. Power
========

The sign-off runs give the power below on the workload
(``test=workload``, seed 4, 307.6 us) in the ``func`` mode at the typical
corner (1.20 V, 25 C), for base 1.2 and the 0014fd7 layout. The leakage of
base 1.2 holds that of its decap cells, about 0.05 mW.

=======================  ==========  ==========
Part                     Base 1.2    0014fd7
=======================  ==========  ==========
total (mW)               99.71       100.53
internal                 72.54       73.25
switching                27.10       27.26
leakage                  0.070       0.018
of which clock network   37.11       38.04
of which SRAMs           4.82        4.82
=======================  ==========  ==========

9. Obstructions and TopMetal2
=============================

The LEF obstructs Metal1 to TopMetal1 over the whole outline, and the pins
are its only other shapes. TopMetal2 and TopVia2 hold nothing and belong to
the chip. The chip must not route over the block below TopMetal2. The LEF
carries no halo. The 4 um halos around the SRAMs and the core ring lie inside
the outline. Any placement halo around the block is the chip's
choice.

10. Test
========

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
at 40 ns, and both resets are held high. The chains of the 0014fd7 layout
(``scan_chains.tsv`` of the flow) are listed below.

======  ============  =================  ==================  ============
Chain   Clock         Input              Output              Flops
======  ============  =================  ==================  ============
0 to 6  ``clk``       ``scan_in[0..6]``  ``scan_out[0..6]``  1,178 or 1,179
7       ``ring_clk``  ``scan_in[7]``     ``scan_out[7]``     84
======  ============  =================  ==================  ============

Each chip analysis takes the block's model as listed below.

==============================  ======================  ===================================
Chip analysis                   Model                   Block test pins
==============================  ======================  ===================================
functional                      ``caf_func_*.lib``      ``scan_en`` 0, ``test_mode`` 0
scan shift                      ``caf_shift_*.lib``     both 1 by case analysis, which
                                                        turns off their arcs
shift-to-capture and            ``caf_shift_*.lib``     ``scan_en`` free, ``test_mode`` 1
capture-to-shift transitions,
capture
resets in test (recovery and    ``caf_shift_*.lib``     ``test_mode`` 1, resets free
removal)
==============================  ======================  ===================================

The ``shift`` models are written with ``scan_en`` and ``test_mode`` free,
so each flop's functional and scan inputs are both timed, and every input
arc is the worst of the two. The arcs are times from the block's clock pin
and do not depend on the period, so a capture at the functional clock is
timed with the same models and the chip's 7.5 ns capture clock. The
``scan_en`` values are listed below in ns (setup before and hold after the
clock edge at the block pin).

============  ================  ================  ================  ================
Clock         setup, slow       hold, slow        setup, fast       hold, fast
============  ================  ================  ================  ================
``clk``       3.000             1.225             1.247             0.609
``ring_clk``  4.186             -2.074            1.756             -0.888
============  ================  ================  ================  ================

At 7.5 ns the chip must therefore bring ``scan_en`` to the block pin at
least 3.000 ns ahead of the capturing ``clk`` edge at the slow corner, less
its own uncertainty and OCV. The block's sign-off times ``scan_en`` in the
``shift`` mode only, where it is held at 1.

The SRAMs are not in the chains. Their BIST ports (``A_BIST_EN``,
``A_BIST_CLK``, ``A_BIST_REN``, ``A_BIST_WEN``, ``A_BIST_MEN``,
``A_BIST_ADDR``, ``A_BIST_DIN`` and ``A_BIST_BM``) are tied low by tie cells
inside the block and ``A_DLY`` is tied high, in all five SRAMs of the
0014fd7 netlist. None of them is brought out, so the SRAMs cannot be tested
by their BIST from the chip.

11. Register ring
=================

Every node of the chip's ring, this one included, forwards a frame one
``ring_clk`` cycle after it receives it and decrements byte 0 (the hop
count). The node that receives a hop count of 0 is addressed and forwards
0xFF, so no later node answers. To reach the node ``k`` places downstream
of the master (the first node being place 0), the master sends a hop count
of ``k``. The block adds one cycle of latency to the ring and takes one
place. The ring outputs come straight from registers. The chip must route
from one node to the next within the next node's 16 ns input budget, with
the ``ring_clk`` skew between neighbours kept below the data's own delay
for hold.

The master must keep the frame rules (at least 12 bytes, at least 4 idle
cycles between frames), start the first frame after ``ring_rst_n`` with
byte 0 at the fifth ``ring_clk`` edge after the pin rises or later, and
repeat an access answered ``busy`` or ``core in reset`` (interface sections
2 and 8).

12. What the views leave out
============================

The views do not contain the following.

* The chip's own OCV on the block's delay arcs. The models' setup and hold
  values hold the block's 5% derates (section 2.1), and their
  clock-to-output and clock tree arcs are nominal, so the chip must derate
  the block's delay arcs as it derates its own cells.
* Input slew. The models are written with no driving cell, so every setup
  and hold value is for an ideal edge at the pin. The input pins' own
  capacitance is in the models.
* A typical corner model, and power data in the models.
* Fill cells, in both netlists (section 2.2). The logical netlist leaves
  out the antenna diodes too.
* Corner parasitics. ``caf.spef`` is the flow's single extraction, which
  the models and the SDC's arrivals were measured on. The sign-off run uses
  its own extraction at each corner, hence the differences in section 3.1.

The models were compared with the block's own STA on the same SPEF and
hand-off SDC at every port (section 2.3). On base 1.2 the largest
optimism of a delivered model is +0.14 ps (``func``, slow), +0.13 ps
(``func``, fast), +0.42 ps (``shift``, slow) and +0.14 ps (``shift``,
fast), and the largest pessimism is 0.01 ps, all on output hold or setup,
against a tolerance of 1 ps. On the 0014fd7 layout they were +0.14, +0.04,
+0.41 and +0.07 ps.

13. Status and margins
======================

The current layout passes the whole sign-off run (SIGNOFF PASS) and the
project's own checks, the GDS antenna check among them
(runs/eighth_layout.rst). Release 1.2 was signed off in the same way
(runs/sixth_layout.rst), but its GDS breaks the antenna rule on one SRAM
address net (243.5 against 200), which neither saw. The items below are
margins that the chip team should know, on the current layout, with
release 1.2's in parentheses.

The worst setup path in the sign-off run is ``u_cfar/scale[6]`` to
``u_cfar/partial[3][24]``, +0.027 ns at the slow corner, inside the block
(+0.026 ns). ``det_ready``, whose path to the list count was the worst on
the 0014fd7 layout, has +0.251 ns in the slow model (+0.253 ns), so the
chip should still deliver it within its 3.75 ns budget with little to
spare.

Output hold at the east edge has the least margin at the fast corner:
+0.079 ns in the fast model, at ``rpl_data[7]`` (+0.085 ns), and in the
``shift`` mode ``scan_out[3]`` has +0.056 ns (+0.057 ns), or +0.004 ns
with the SDC's derates on the model's arc (+0.005 ns). The project's
constraints count each budget from one reference register's arrival,
early for the minimum delays and late for the maximum, about 5% of the
arrival either side of the mean. The chip must not clock its capture
registers of ``rpl_data``, ``det_data`` and ``scan_out`` later than the
block's mean arrival.

Inside the block, the clock of ``u_list`` leads the registers' mean
arrival by only 0.007 ns at the fast corner (0.009 ns), against the
allowed 0 to 0.5 ns, and the registers' arrivals spread over 0.471 ns at
the slow corner (0.473 ns) against 0.5 ns.

14. Spare cells and metal-only changes
======================================

From layout base 1.2 the block carries 85 groups of spare cells, each of two
``sg13g2_inv_1``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one
``sg13g2_o21ai_1``, one ``sg13g2_a21oi_1``, one ``sg13g2_mux2_1``, one
``sg13g2_buf_8`` and one ``sg13g2_sdfrbpq_1``, with four ``sg13g2_tielo``
holding their inputs low (specification section 13.1). Every standard-cell
site lies within 150 um of a group. ``caf_spares.txt`` lists each spare cell
with its master, the lower left corner of its cell in um and its
orientation. The spare cells are in the GDS, in both netlists and in the
SPEF's tie nets. Their outputs are open, so they add no load and no timing
path, and the chip's STA sees the spare flops as unclocked registers.

A metal-only change of the block is made as a scripted stage on the final
database, in the order below, so that the base layers stay as they are.

1. Find the change's cells in the new RTL's synthesis and the nearest spare
   of each function in ``caf_spares.txt``. A spare flop joins the clock at a
   leaf net of the tree near it. Its clock arrival and hold are then the
   change's to check.
2. In a copy of ``6_final.odb``, open an incremental global route
   (``global_route -start_incremental``), clear the spare's ``dont_touch``,
   disconnect its inputs from the tie net and connect them and its output
   to the change's nets. Nets that lose a load or a driver are connected
   anew in the same way. No cell is added, moved or resized.
3. Take up the wires of every net touched (``odb::dbWire_destroy``), close
   the global route (``global_route -end_incremental``) and route with
   ``detailed_route``. Repeat antenna repair only with the diodes already
   placed, since a new diode is a base-layer change.
4. Write the result as ``6_1_fill.odb`` with its SDC in a flow variant of
   its own, and run the flow's final report and GDS steps on it.
5. Sign it off with a configuration of its own that holds the locked limits
   and a ``[frozen]`` table on the released database that keeps
   ``base_layers``: the same cells in the same places, fill and decap
   included. Run ``make antenna-check`` on its GDS as well, since a spare
   joined to a net of an SRAM pin has no diode of its own and sign-off
   does not see the metal inside the SRAMs (specification section 9.6).

The router may move wires of nets that were not touched, on any metal. The
``[frozen]`` check judges only the base layers, so that is allowed, and the
chip's own checks must then take the new block views as a whole.
