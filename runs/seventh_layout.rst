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

3.3 Routing and the ECO stages
------------------------------

The figures of this section come from the stage build (``build/flow-1.3``
of main, the flow of commit ee82b6f), whose tree and routed database were
the same as the clean checkout's.

* Route: the first detailed routing ended with no marker; the antenna
  repair found 10 and then 1 violation and routed twice more, in 50 min
  49 s beside the other runs.
* ECO route, on the extraction: setup -0.392 ns and hold -0.094 ns before
  repair; 172 cells added or resized, 63,017 wires taken up (most of them
  the neighbours of decap placed anew) and three antenna rounds, about
  50 min. After it setup -0.076 ns at ``det_ready`` to
  ``u_list_ctrl/u_stream/credit[1]``, through two hold delay cells
  (``sg13g2_dlygate4sd3_1``, 0.715 and 0.801 ns at slow), and hold
  +0.039 ns.
* ECO slew, first round: 12 slew and load violations, among them the
  807 um net from ``u_ring_b1``'s tap, which got a buffer. After it setup
  -0.494 ns at ``u_ring_b1/u_mem/A_ADDR[2]`` from ``u_writer/count_b[1]``,
  through six hold delay cells (4.1 ns at slow), and that path's hold at
  fast had 0.872 ns to spare: the delay cells were placed while the long
  tap net held the SRAM's clock late, and the split net brought it early.
  The second round had 2 violations and added 2 buffers.
* ECO clock, on the slew round's extraction: register arrivals 3.462 to
  4.467 ns at slow, a spread of 1.005 ns around a mean of 3.885 ns, where
  the tree's estimate after the post-tree hook had 3.829 to 4.310 ns. The
  stage put 62 buffer stages in front of early branches and moved the taps
  of ``u_ring_b0`` (lead 0.093 ns slow, 0.041 ns fast) and ``u_ring_b1``
  (0.163 and 0.067 ns) to earlier nets.

The placement estimate, on which the post-tree hook levels, has missed the
routed arrivals of this deeper tree by far more than on base 1.2 (0.444 ns
estimated, 0.473 ns final); the late end, which no ECO stage pulls in, is
what breaks the spread budget.

4. Result
=========

The final database of the stage build (``build/flow-1.3``, flow of commit
ee82b6f, 194 min from the tree to GDS at 8 threads beside the clean
checkout's run) was judged by ``signoff run signoff/caf-1.3.toml --only
power,slack,clocks,electrical,goals`` (``--out build/signoff-s13``) and
by ``scripts/check_clocks.tcl`` at both corners. It ended::

    FAIL  slack  41 of 42 items passed
      fail setup/func/slow_1p08V_125C: -0.47889 ns (at least 0),
      u_writer/cap_busy$_DFFE_PN0P_/Q to u_ring_b1/u_mem/A_ADDR[2];
      12 of 17285 endpoints miss, by 2.945 ns in all
    PASS  power  4 of 4 items passed
    FAIL  clocks 14 of 16 items passed
      fail slew/func/typ_1p20V_25C: 185.7 ps (at most 150),
      u_search/issue_base[4]$_DFFE_PN0P_/CLK; 1 of 8336 pins over
    figures: power_mw=79.597 period_ns=7.5 setup_slack_ns=-0.47889
      hold_slack_ns=0.048022

(``goals`` reported only the figures that the partial run did not make;
the power goal itself, 79.6 of at most 94.0 mW, holds.) The own clock
check gave::

    clk skew at registers   0.669 ns   <= 0.500 ns          MISS   (slow)
    clk at u_ring_b1        -0.028 ns  -0.500 to -0.050 ns  MISS   (fast)
    clock gate enables      0.710 ns worst setup of 247 gates    ok
        worst enable at u_list_ctrl/u_stream/_841__part3/GATE

So base 1.3 is **not** signed off. Against base 1.2's record run:

=================================  ===============  ===============
Figure                             Base 1.2         Base 1.3 (best)
=================================  ===============  ===============
power, workload, typical (mW)      99.71            79.60
of which clock network (mW)        37.11            31.51
of which sequential (mW)           38.21            23.80
of which combinational (mW)        19.57            19.48
of which SRAMs (mW)                4.82             4.80
leakage (mW)                       0.070            0.074
clock gates                        7                247
placed logic cells (no fill,       73,503           64,673
decap, taps or diodes)
their area (um2)                   1,194,057        1,178,533
hold delay cells (dlygate)         380              1,722
clock buffers                      1,734            2,778
design area, utilization (flow)    1,661,195, 63%   1,645,317, 62%
setup slack, slow (ns)             +0.026           -0.479
hold slack, fast (ns)              +0.064           +0.048
worst gate enable setup, slow      +1.312 (7)       +0.710 (247)
mean clock insertion, slow (ns)    2.139            3.839
register arrival spread, slow      0.473            0.669
SRAM leads, slow (ns)              0.201 to 0.319   0.097 to 0.437
SRAM leads, fast (ns)              0.009 to 0.144   0.028 to 0.202
clock-pin slew, typical (ps)       99               185.7
=================================  ===============  ===============

The cell counts, areas and buffer counts are read from the two final
databases (``6_final.odb``); the leads, spread and enables from
``scripts/check_clocks.tcl``; the rest from sign-off. Wire length, IR
drop, DRC and LVS come from the whole sign-off run of section 6.

``runs/pictures/seventh_gates.jpg`` (``make layout-image`` on this final
database) boxes each of the 247 gates in white; ``seventh_routed.jpg`` is
the plain picture.

4.1 The gating's effect
-----------------------

``make gating-report`` (``scripts/gating_report.py`` on both final
databases, sign-off's workload activity and its power report by instance)
gave::

    gating_report: clock gates 7 -> 247, area 215.9 -> 7618.7 um2
    gating_report: registers 8336 -> 8336 (spares left out)
    gating_report: register clock-pin toggles per clock toggle 5714.5 -> 2507.0, 56.1% removed
    gating_report: power by group (mW), before, after, change
      clock network     35.234   30.363   -4.871
      registers         38.208   23.797  -14.410
      logic             21.391   20.580   -0.811
      SRAMs              4.822    4.802   -0.020
      physical           0.053    0.055   +0.002
      leakage (all)      0.070    0.074   +0.003
      total             99.707   79.597  -20.110

Its clock network is the tree's buffers and gates (sign-off's clock group
also holds the clock nets' own switching, 37.11 and 31.51 mW). The
registers saved 14.4 mW against 9.45 mW estimated, and the logic 0.8 mW
that the estimate left out (the enable multiplexers). The clock network
saved 4.9 mW against 12.6 mW estimated: the tree builder's 311 delay
buffers and the deeper tree (mean insertion 3.839 against 2.139 ns at slow) run on
every edge. The total is 20.1 mW lower, 79.6 mW against the target of at
most 94.0 mW; the clock network, at 31.51 mW by sign-off, misses its
target of at most 31.5 mW by 0.015 mW.

The report was seen to fail on a bad input: with the activity file cut
short it stopped with ``no activity for u_cfar.sum[23]$_DFF_P_.CLK``.

4.2 Why it is not signed off
----------------------------

* Setup, -0.479 ns at ``u_ring_b1``'s address: the tap 807 um away, its
  slew buffer and the hold delay cells left behind (section 3.3). Commit
  cb7f397 keeps the taps within 450 um; on the same placement the taps lie
  64 to 226 um away. Hold delay cells with room to spare are not removed
  by any stage yet.
* Register arrival spread, 0.669 ns at slow, and one clock pin at 185.7 ps
  of slew (``u_search/issue_base[4]``, behind the gate whose bank straddles
  ``u_list``): the routed arrivals of the deeper tree differ from the
  placement estimate on which the post-tree hook levels, and no ECO stage
  pulls a late branch in.
* ``u_ring_b1``'s clock leads by only 0.028 ns at fast, below the 0.05 ns
  that base 1.3 asks.
* The clock network's 31.51 mW, 0.015 mW above its target.

5. Clean-checkout run
=====================

``make signoff SIGNOFF_FLAGS=--record HANDOFF_UPDATE=1`` ran in a clean
checkout of the release candidate (branch ``release-1.3`` at e80aa41: the
flow of ee82b6f with base 1.3 as the default) with an empty build folder,
at 8 threads beside the stage build, started at 02:26:57 and not
restarted. A first such run, from an earlier candidate (79f7011, before
the gate drivers), was stopped in its routing when the global route showed
the weak gate outputs (section 3.2).

Its flow stages finished at 05:55, 3 h 28 min, with the stage logs'
times (the stage build ran beside it throughout):

==========================  ==========
Stage (log)                 Ended
==========================  ==========
synthesis                   02:28
floorplan                   02:28
global placement            02:38
detailed placement          02:42
clock tree                  02:46
global route                02:57
detailed route              03:48
ECO route                   04:42
ECO slew, first round       05:10
ECO slew, second round      05:24
ECO clock                   05:50
final, GDS                  05:55
==========================  ==========

Its final database is the stage build's (SHA-1 prefix
aabff26339ed5cef30c3, SHA-256 prefix 428c2b57d988f350), so section 4
holds for it.

``make views`` then built the hand-off views of base 1.3 in the clean
checkout, and their check stopped the run at 06:06 (3 h 40 min in all)::

    east inputs setup slow       worst -0.008 ns at det_ready, 2 pins  MISS
    check_views: 47 of 48 checks pass, 1 MISS

``det_ready`` to the list stream's credit count is the path of section 3.3
that the ECO route left at -0.076 ns; the ECO clock stage brought it to
-0.008 ns in the model. Other margins of the integration notes' section 13
on these views, against base 1.2:

==================================  ==============  ==============
Margin                              Base 1.2        Base 1.3 (best)
==================================  ==============  ==============
``det_ready`` setup in the model    +0.253 ns       -0.008 ns
east output hold in the fast model  +0.085 ns       +0.035 ns
shift output hold, fast             +0.057 ns       +0.035 ns
model (SDC derates on the arc)      (+0.005 ns)     (-0.051 ns)
shift output hold, slow, derated    not read        (-0.093 ns)
==================================  ==============  ==============

All of them narrowed: every path into and out of the block now crosses a
tree 1.7 ns deeper at slow, whose 5% derates weigh more. Because the views
check failed, ``make signoff`` did not start the sign-off run; it was run
by hand on the same final database (section 6).

6. Whole sign-off run of the best layout
========================================

``signoff run signoff/caf-1.3.toml -D flow=build/flow-1.3/results/...
-j 12 --out build/signoff-r13`` ran by hand in the clean checkout on its
final database, started at 06:07. These checks passed: lock, design,
size, structure, placement, crossings, bench, antenna, equiv (247 gates
proved as load enables, with ``scan_en`` and ``test_mode`` at 0), grid,
macros, coverage (99.8% of lines, 99.6% of branches), parasitics,
electrical, corners, constrained, sdc, exceptions, power (79.60 mW),
gatesim (24 of 24 on the synthesised and final netlists), ir, lvs,
mutants (93.3% and 90.0%), rtl and routing. It failed on::

    FAIL  slack   setup/func/slow_1p08V_125C: -0.47889 ns (at least 0),
          u_writer/cap_busy$_DFFE_PN0P_/Q to u_ring_b1/u_mem/A_ADDR[2];
          12 of 17285 endpoints miss, by 2.945 ns in all
    FAIL  clocks  slew/func/typ_1p20V_25C: 185.7 ps (at most 150),
          u_search/issue_base[4]$_DFFE_PN0P_/CLK; 1 of 8336 pins over

DRC (with the kit's extra rules) passed too, in 31.9 min (1,914 s), and
LVS in 8.7 min (523 s), beside the other checks at 12 jobs; goals passed 5
of 5, the power goal of at most 94.0 mW among them. The record check
failed as it must, against base 1.2's record (power 79.597 against 99.707
mW, setup, synthesised cells 47,919 against 59,231, excepted endpoints
2,699 against 2,479). The run ended::

    figures: bench_dwell_cycles=39848 synth_cells=47919
      die_area_um2=2.7703e+06 core_area_um2=2.6444e+06
      cell_area_um2=1.1794e+06 wire_length_um=3.981e+06 power_mw=79.597
      period_ns=7.5 setup_slack_ns=-0.4...
    SIGNOFF FAIL caf (not signed off): 27 passed; failed: slack, clocks,
      record; not applicable: frozen, rebuilt, levels, faults

Its other figures against base 1.2's record run: placed cells 64,835
(73,730), cell area 1,179,414 um2 (1,195,292), utilization 62.22%
(62.82%), signal wire 3,980,999 um (4,140,712), vias 440,767 (496,058),
static IR drop 0.119% (0.091%).

7. Next steps
=============

* Take the near-tap rule (commit cb7f397) through routing, and remove hold
  delay cells whose path's hold at fast has room, as a scripted ECO step,
  before the slew round changes an SRAM's clock.
* Level the tree on the global route's parasitics as well as the
  placement's, and let the ECO clock stage move late branches to earlier
  nets, since the routed spread (1.005 ns before the ECO clock stage,
  0.669 ns after) is far from the 0.48 ns estimated.
* Weigh the tree builder's delay buffers: they hold 286 of the 311 on
  every edge. A tree whose gated branches match the free ones by their
  own depth would need fewer.
* Then a clean-checkout record in one piece, the views and their check,
  a ``--release`` run, and release 1.3.
