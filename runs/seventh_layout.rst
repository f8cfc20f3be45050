.. ============================================================================
.. seventh_layout.rst : layout base 1.3, clock gating
.. ============================================================================

==============================================================
Seventh layout: base 1.3 with clock gates from synthesis
==============================================================

1. Change
=========

On base 1.2 (commit 147fa40) the clock network drew 37.11 of the 99.71 mW
on the workload, and only the lanes, the CFAR, the replay and the
coefficient bank sat behind the RTL's seven clock gates. Base 1.3
(``make ... LAYOUT=1.3``, built in ``build/flow-1.3``) gates every register
bank of 8 or more that shares a load enable, with the RTL, the floorplan,
the constraints, the spare groups and the decap of base 1.2 (specification
section 14).

* ``flow/synth_gated.tcl`` runs the platform's synthesis script with
  Yosys's ``clockgate`` on ``sg13g2_slgcp_1`` ahead of flop mapping, for
  banks of 8 or more: 125 gates beside the RTL's seven.
* The floorplan hook joins each new gate's test enable to ``scan_en``
  (``flow/floorplan_size.tcl``).
* ``flow/gate_placement.tcl`` splits banks that lie in parts more than
  300 um apart, with a copy of the gate for each part (115 copies), and puts
  every gate at the mean place of its loads after global placement.
* The post-tree hook gives a gate whose output net spans more than 40 um a
  ``sg13g2_buf_16`` driver, chooses the SRAM taps against the fast corner
  too, and the ECO clock stage moves a tap whose fast lead falls below
  0.075 ns. The ECO route stage checks the placement before its fill.
* ``signoff/caf-1.3.toml`` adds the total power goal of at most 94.0 mW.

2. Analysis
===========

``make gate-analysis`` (specification section 14, table
``runs/clock_gating_estimate.tsv``) estimated, before any layout run, a
clock network of 24.7 mW and a total of 77.9 mW for the 125 banks of 8 or
more, from base 1.2's tree power by cell (its record run's power report)
and each gate's duty on the workload run.

3. Runs and faults
==================

The runs below were made at 8 threads in the stage build and in clean
checkouts of the release candidate side by side. The tree and the route
stage's database came out the same in both (SHA-1 prefixes
57c495e358ee675ce781 of ``4_cts.odb`` and 73fb82986160c5059761 of
``5_2_route.odb``).

3.1 Synthesis and floorplan
---------------------------

Yosys's own commands reach its Tcl interpreter through its ``unknown``
handler, so ``rename dfflibmap`` failed (``command doesn't exist``);
``flow/synth_gated.tcl`` now defines a procedure ``dfflibmap`` that runs
``yosys clockgate`` and then ``yosys dfflibmap``. Synthesis with banks of
8 or more gave 125 gates, and the floorplan hook joined their 125 test
enables to ``scan_en``. The synthesised area fell from 1,334,966 to
1,249,711 um2 and the cell count from 59,236 to 47,924 (``synth_stat.txt``
of base 1.2 and 1.3, macros included), since the enable multiplexers went.
The scan chains took 8,252 registers on ``clk`` through 127 gates and 84
on ``ring_clk`` through 5, in chains of 1,178 and 1,179 as on base 1.2.

3.2 Clock tree
--------------

The first tree (commit 7a2e567) reached only 8,044 of the 8,252 registers
from ``clk``: two moves of one levelling round had closed a loop of two of
the tree builder's delay buffers (``u_replay/delaybuf_29_clk`` and
``delaybuf_31_clk``, each driving the other), which cut 208 registers and
five gates off the clock. A branch moved in a round, and every net under
it, now stays for the rest of the round, and a round that reaches fewer
registers than the first stops the stage (commit 75d010c).

With the loop gone, the arrivals still spread 0.69 ns after levelling at
the placement estimate (3.060 to 3.753 ns). The late ones were whole
gated banks: the ring writer's frame words (three banks of 29 registers,
+0.20 to +0.24 ns) and an SRAM's read data (64 registers, +0.25 ns), each
bank in parts far apart with one gate in the middle and a subtree of three
or four levels. Splitting banks into parts of at most 300 um, each with a
copy of its gate (commit bad2040), brought the spread to 0.31 ns
(3.970 to 4.280 ns).

The global route's estimate of that tree then showed a gate driving a
314 um net round ``u_list`` (``u_search/_1635_``, 1.86 ns from its clock
pin to its output) and its registers late enough to miss hold by 0.89 ns
(``u_writer/delay[7]`` to ``u_search/issue_base[2]``, scan data, slow
corner estimate); hold repair stopped at -0.771 ns. Eight gates drove nets
of 115 to 320 um. A gate whose output net spans more than 40 um now gets a
``sg13g2_buf_16`` of its own, before levelling and again after it (10 and
2 gates, commit ee82b6f); the arrivals spread 0.35 ns after levelling and
0.48 ns after the second drivers at the estimate (3.829 to 4.310 ns), the
early end left to the ECO clock stage as on base 1.2. Forbidding moves
onto a gate's output instead left one register 0.38 ns late (0.58 ns), and
was dropped.

The tree builder balances the gates' tree against the registers' tree with
311 delay buffers (``sg13g2_buf_16``), 286 of them above any gate, and the
mean insertion delay at the estimate rose from 2.52 ns (base 1.2) to
4.16 ns. Trials on the placed database, the tree builder alone:

=================================  ============  =====================
Option                             Delay bufs    Arrivals (ns)
=================================  ============  =====================
as the flow                        311           3.849 to 4.547
``-delay_buffer_derate 0``         311           3.849 to 4.547
``-balance_levels``                311           3.849 to 4.547
``-no_insertion_delay``            0             2.034 to 4.351
=================================  ============  =====================

Sizing the delay buffers down after the builder (281 to ``buf_4``, 21 to
``buf_8``) left 0.59 ns after levelling and -0.06 ns of setup at the
estimate, so the flow keeps them as built. A walk of the tree of commit
bad2040, each buffer weighted by the duty of the gates above it
(``scripts/gate_activity`` on the base 1.3 netlist), gave the switching of
1,296 buffers running on every edge against 1,560 on base 1.2; at base
1.2's 22.6 uW a buffer that put the clock network near 31 mW rather than
the 24.7 mW of section 2, whose estimate did not know of the delay
buffers. This walk was a one-off script, not kept; the measured figures
are in section 4.
