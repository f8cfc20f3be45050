.. ============================================================================
.. second_layout.rst : second layout iteration and sign-off runs
.. ============================================================================

====================================
Second layout iteration and sign-off
====================================

1. Changes from the first layout
================================

The first whole sign-off run (runs/first_layout.rst) left setup, hold,
removal, port skew, electrical limits and the SRAM clock pins open. The
flow of commit ad9c622 took these fixes into one run:

* SRAM clock pins are disconnected before the tree (``flow/cts_macros.tcl``)
  and joined after it to a register-tree net that leads the register mean
  (``flow/post_cts.tcl``), in place of the tree builder's macro tree, which
  clocked them up to 0.82 ns late.
* The boxes beside ``u_list`` are near-square (south 509 x 465 um, north
  250 x 246 um), and the coefficient read-back multiplexer stays with the
  registers instead of the filter.
* SRAM capture flops go to the first row outside each halo, and the tie
  cells of the SRAMs' idle pins to the row behind them. Tie nets of up to
  570 um had given 1.1 ns of slew.
* Each scan port gets a buffer at its pin after the chains are stitched.
* The flow SDC takes back the functional hold exclusion on ``rst_n`` and
  ``ring_rst_n``, which ``shift`` checks as ports.
* Hold repair keeps 60 ps of margin instead of 30.
* A scripted ECO stage (``flow/eco_route.tcl``) repairs the routed layout
  and routes it again.

2. Run A: commit ad9c622
========================

The flow ran from synthesis to GDS in about 85 minutes at 8 threads. Its
stage figures were:

==========================  =================================================
Stage                       Figure
==========================  =================================================
global placement, boxes     8.0 min, WNS -0.19 ns after detailed placement
clock tree and repair       SRAM taps 63 to 471 um from their pins, leading
                            by 0.06 to 0.18 ns; WNS -0.15 ns, hold +0.06 ns,
                            205 hold buffers
global route                no overflow; WNS -0.095 ns after the flow's
                            repair, -1.14 ns in the stage report after the
                            incremental reroute and antenna repair
detailed route              27.6 min, 0 markers
ECO (extracted)             before -1.265 ns, hold -0.031 ns, TNS -50.7 ns;
                            after -1.288 ns, hold +0.045 ns, TNS -5.4 ns
==========================  =================================================

The whole sign-off run on this layout (build/signoff/full3) ended SIGNOFF
FAIL with 24 checks passed. The ``shift`` crossing, hold at every corner,
removal, port skew and the scan port buffers, all open before, passed. It
failed on these:

::

    fail setup/func/slow_1p08V_125C: -2.0813 ns (at least 0),
      u_writer/cap_busy$_DFFE_PN0P_/Q to u_ring_a1/u_mem/A_DIN[32]
    fail slew/func/typ_1p20V_25C: 701.65 ps (at most 150),
      u_ring_b1/rdata[21]$_DFFE_PP_/CLK; 1 of 8162 pins over
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst
      clkbuf_0_ring_clk/X 16 (at most 8)
    fail rule/M2.d: 56410 of 'Min. Metal2 area (um2) = 0.144'

Each has its own cause:

* The ECO stage extracted parasitics after routing and wrote the database
  afterwards. Extraction drops the routed wires' patches, which gave the
  56,410 Metal2 min-area markers (and 5,389 on Metal3, 1,952 on Metal4).
* The ECO repaired on extracted parasitics, where the nets it created had
  none (EST-0027). It left a ``buf_1`` driving 0.21 pF into
  ``u_ring_a1``'s ``A_DIN[32]``: 2.0 ns of slew there, for which the SRAM
  wants 0.755 ns of setup.
* Synthesis built the B rings' load select from two ``nand2`` and further
  gates, so the search for capture flops, three levels deep, placed only
  54 of the 128 B-ring flops. ``u_ring_b1/rdata[21]`` stood 380 um from its
  pin, on a net whose tree buffer lay south of ``u_list`` while its loads
  were north of it.
* The tree builder gave the ``ring_clk`` root 16 loads.

3. Run B: not kept
==================

A run with ``set_max_transition 0.75`` in the flow SDC, a setup margin of
0.3 ns for repair and an SRAM clock lead of 0.1 ns stopped in global
routing with 136 overflows (101 on Metal5), at x = 1,250 to 1,325 um
beside the north box, where the nets between the boxes north and south of
``u_list`` pass its west end. The tree's repair with the margin had ended
at the same -0.15 ns as run A. None of its settings was kept as it was.

4. ECO round 2 on run A's routed database: commit 6ef0993
=========================================================

The ECO stage was changed to repair between ``global_route
-start_incremental`` and ``-end_incremental`` on global-route parasitics,
so that its new nets have routes, and to write the database before the
extraction. On run A's routed database it gave:

==================  =========  =========  =========
Figure              before     repair     after
==================  =========  =========  =========
setup WNS (ns)      -1.265     -0.056     -0.881
setup TNS (ns)      -50.7      -5.3       -3.2
hold WNS (ns)       -0.031     +0.060     -0.027
==================  =========  =========  =========

The repair's own view was 0.8 ns better than the extraction after the new
routing. The worst path after it drives 0.365 pF from a ``nand2b_1`` with
3.5 ns of slew, from ``u_search/met_base[2]`` in the north box to
``u_cfar/stage_mask[1]`` in the south box, round the west end of ``u_list``.

The whole sign-off run on this layout, run twice (the second time with
``--record``, which wrote ``runs/signoff.csv`` and ended SIGNOFF OPEN with
26 checks passed), passed DRC, routing, LVS,
antenna, IR (0.15%), power (99.8 mW), the ``shift`` mode (+0.925 ns),
removal and port skew (0.120 ns against 0.5). It leaves open, each in
``signoff/pending``::

    fail setup/func/slow_1p08V_125C: -1.6353 ns (at least 0),
      u_search/met_base[2]$_DFFE_PN0P_/Q to u_cfar/stage_mask[1]$_DFFE_PN0P_/D;
      88 of 16700 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.01241 ns (at least 0),
      u_writer/frame1_word1[59]$_SDFFCE_PP1P_/Q to u_ring_b1/u_mem/A_DIN[59];
      12 of 16695 endpoints miss
    fail slew/func/typ_1p20V_25C: 651.82 ps (at most 150),
      u_ring_b1/rdata[21]$_DFFE_PP_/CLK; 1 of 8162 pins over
    fail slew/func/slow_1p08V_125C: 77 pins over; worst u_cfar/_4794_/A1
      3.936 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 101 pins over; worst
      u_regs/place36671/X 488 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst
      clkbuf_0_ring_clk/X 16 (at most 8)

5. Run C: not in the flow
=========================

A third run, from a copy of commit 6ef0993 with the fixes below, reached a
routed layout and a whole sign-off run, but it misses the plan's SRAM
clock budget and one antenna rule, so its changes are not in the flow.
Its patch is kept outside the repository.

* The capture flop search goes five levels deep (320 of 320 flops placed at
  their pins, 246 before).
* A tree buffer up to 40 um beyond an SRAM's edge, not 12, is a candidate
  for the move to its loads' side (4 moved, among them the buffer of
  ``u_ring_b1/rdata[21]``).
* A clock net with more than 8 loads is split into groups of 8 behind new
  buffers (the ``ring_clk`` root, 16 loads, now drives 2).
* The SRAM clock tap aims at 0.1 ns of lead, within 0.02 to 0.30 ns.
* Global routing adjustments of 0.25 on Metal3 and 0.10 on Metal5, after a
  first try at 0.30 and 0.15 overflowed 6 times on Metal5 between the north
  box and ``u_ring_b1``.
* The post-route repair holds slew to 0.75 ns.

==========================  =========================
Stage                       Figure
==========================  =========================
tree and repair             WNS -0.09 ns, hold +0.06
global route                no overflow, WNS -0.08 ns
detailed route              0 markers
ECO, extracted before       WNS -2.308 ns, hold
                            -0.130 ns, TNS -21.95 ns
ECO repair (global routes)  641 nets, 493 buffers,
                            WNS +0.002 ns
ECO, extracted after        WNS -0.777 ns, hold
                            -0.139 ns, TNS -1.93 ns
==========================  =========================

Its whole sign-off run passed 26 checks, among them DRC, LVS, routing,
clock-pin slew (82 ps), capacitance and fanout, which are open on the
layout of commit 6ef0993. It compares with that layout as follows.

==========================  ==================  ==================
Figure                      commit 6ef0993      run C
==========================  ==================  ==================
setup, ``func``, slow       -1.635 ns, 88       -1.349 ns, 34
                            endpoints           endpoints
hold, fast                  -0.012 ns           -0.048 ns
port registers' arrival     0.120 ns            0.488 ns
clock-pin slew, typical     652 ps              82 ps
pins over slew, slow        77                  1
pins over capacitance       101                 0
antenna                     pass                1 net (ratio 272)
SRAM clocks against the     0.22 to 0.30 ns     up to 0.24 ns late
mean, slow                  early               (``u_list``,
                                                ``u_ring_a1``)
==========================  ==================  ==================

Its worst setup path is the window file's entry select
``rd_b_entry_q[10]``, whose fanout to the 16 slices the placement repair
buffered as a chain of seven buffers, mostly ``buf_1`` (6.0 ns in all).
The SRAM taps chosen at 0.1 ns of lead ended late once the ECO had
resized the tree's neighbourhood, so a lead target below about 0.2 ns does
not hold through routing. The global route and the extraction after
detailed routing differed by more than 2 ns on the worst path, so the
routed layout and not the global route must judge the next change.

6. Own checks on the layout of commit 6ef0993
=============================================

``make own-checks`` passed on the final layout of commit 6ef0993. The SRAM
clock pins lead the register mean by 0.22 to 0.30 ns at the slow corner
and 0.09 to 0.12 ns at the fast one, inside the plan's 0 to 0.5 ns. The
same check fails on the first layout (build/snap1), where the SRAMs lag
the mean by 0.03 to 0.23 ns::

    clk at u_list                  +0.230 ns from the register mean   -0.500 to 0.000 ns MISS
    check_clocks: FAIL at slow, 5 misses

==============================  ===========================  ==============
Figure                          Value                        Limit
==============================  ===========================  ==============
read-port length, routed        274.7 um                     <= 400 um
die aspect ratio                1.6000                       1.6 within 1%
pins in order                   257 of 257                   all
clk skew at registers, slow     0.746 ns                     reported
clk tree slew, slow             0.677 ns on
                                ``u_ring_b1/rdata[21]``      no SDC limit
scan chains shifted             8 of 8                       all
control outputs unknown after   0                            0
reset
==============================  ===========================  ==============
