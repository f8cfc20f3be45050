.. ============================================================================
.. first_layout.rst : first routed layout and whole sign-off run
.. ============================================================================

==========================================
First routed layout and whole sign-off run
==========================================

1. Run
======

The flow of commit d7203d3 (``make layout``, 8 threads) took the design
from synthesis to GDS: 55,439 logic cells at ``LANES`` = 3, scan flops and
eight stitched chains, clock tree, global and detailed routing on Metal2 to
Metal5, antenna repair, fill cells without decap and stream-out. A whole
``signoff run signoff/caf.toml`` then ran on that database and GDS (copied
aside as build/snap1, 6 threads, 40 minutes).

==============================  =================================
Stage                           Figure
==============================  =================================
Synthesis                       1.1 min
Global placement with boxes     8.3 min, WNS +0.013 ns (ideal)
Clock tree, repair              2.2 min, WNS +0.003 ns, 397 hold
                                buffers
Global route                    6.6 min, no overflow, WNS
                                -1.036 ns before repair and
                                -0.125 ns after
Detailed route                  25.5 min, 0 markers, 0 antenna
                                violations
Final report (flow SPEF)        WNS -0.680 ns, TNS -17.3 ns
==============================  =================================

2. Sign-off verdict
===================

``SIGNOFF FAIL``: 26 checks passed, among them bench, gatesim, coverage,
mutants, equiv, rtl, crossings, structure, routing, antenna, grid, ir,
power, drc and lvs. Four failed::

    FAIL  slack        33 of 42 items passed
      setup/func/slow_1p08V_125C: -1.3558 ns, u_search/dwell_count[2] to
        u_search/dwell_count[3]; 187 of 16702 endpoints miss
      hold/func/fast_1p32V_m40C: -0.11909 ns, u_list_ctrl/u_stream/
        write_ptr[0] to u_list_ctrl/u_stream/credit[0]/SCD
      setup/shift/slow_1p08V_125C: -13.933 ns, rst_n to
        u_ring_node/u_ready_sync/stage1_q/D
      removal/shift/fast_1p32V_m40C: -0.003833 ns, rst_n to
        u_core_reset/stage1_q/RESET_B
    FAIL  clocks       14 of 16 items passed
      port_skew/func/slow_1p08V_125C/clk: 0.69421 ns (at most 0.5),
        u_list_ctrl/u_stream/read_ptr[0] at 2.739, mean 2.045
    FAIL  electrical   6 of 19 items passed
      capacitance: u_list/rdata[25]/Q 574.2 fF (at most 300)
      slew: u_list_ctrl/u_stream/_2298_/A 3.698 ns (at most 2.507),
        u_list/u_mem/A_BM[49] 1.129 ns at typical (at most 0.476)
    ERROR record       runs/signoff.csv has no row for caf

Figures from the same run: power 98.3 mW on the workload, static drop
0.09% (1.07 mV) with the supplies fed at the 29 TopMetal1 pin shapes,
clock latency 2.04 ns and skew 1.05 ns on ``clk`` at the slow corner,
clock-pin slew 96 ps at typical, 0 DRC markers, utilization 59.8%, die
2,105.36 x 1,315.85 um.

3. Diagnosis
============

* Setup in ``func``: the boxes of review R9 beside ``u_list`` are as wide
  as the macro (784 um) and 68 to 300 um tall, so nets inside the CFAR,
  sequencer and registers are stretched. The worst path has a weak cell
  driving 0.10 pF with 1.75 ns of slew. Nothing repairs timing after
  detailed routing.
* Hold at the fast corner and port skew: the list controller's stream
  buffer sits far from its clock branch; its read pointer's clock arrives
  0.69 ns after the mean.
* Capacitance and slew: the SRAM wrapper's output register of ``u_list``
  drives the list controller across its box, and the tie cells of the
  macros' byte-mask pins drive long nets. No design repair runs after
  routing.
* ``shift`` setup from ``rst_n``: with ``test_mode`` high the reset
  synchronizers are bypassed, so ``rst_n`` (16 ns of input delay in
  ``shift``) reaches the ring-domain synchronizer of the core's reset
  state. The SDC's crossing bound of 7.5 ns from ``clk`` to ``ring_clk``
  then applies to a port path, which it was not meant for.
* ``shift`` removal from ``rst_n``: 4 ps at the fast corner, because the
  flow repairs hold with the functional SDC, in which ``rst_n`` has no
  hold check.

4. Fixes
========

The ``shift`` SDC now puts the 7.5 ns crossing bound only on
register-to-register paths, so the port path from ``rst_n`` keeps its 40%
budget (commit of this record). The early sign-off on the same database
then passed ``constrained``, ``exceptions`` and ``sdc``; the whole run that
followed is in section 5.

A second flow iteration was tried and is not in the flow, because it did
not reach a routed layout in time:

* Near-square boxes beside ``u_list`` (south 509 x 465 um, north
  250 x 246 um), the coefficient read-back kept with the registers, and
  the 246 SRAM capture flops fixed in the first row outside each halo.
  Placement: +0.070 ns (first pass +0.013 ns); the read-back path gained
  2.44 ns.
* SRAM clock pins disconnected before the tree and hung on the register
  tree after it, leading the register mean by 0.04 to 0.29 ns after the
  tree (first pass: 0.14 to 0.34 ns late).
* The boxes made the area over ``u_list`` overflow in global routing with
  Metal3 at 0.5 (1,241 growing to 1,414); at 0.30 it reached no overflow.
* After the tree, -0.111 ns (``det_ready`` to ``list_count[8]``); at global
  route, after the flow's repair, -0.019 ns, but the database read again
  gave -3.442 ns: nets routed after the repair, from ``u_writer/cap_busy``
  to ``u_ring_a1/u_mem/A_DIN[37]`` through a ``buf_8`` driving 0.67 pF.
  Incremental ``repair_design`` there stopped the global router (GRT-0183).
* A post-route repair on the first-pass layout took setup from -0.680 to
  -0.437 ns and hold from -0.152 to +0.060 ns in the flow's report, but the
  incremental detailed route failed twice (DRT-1010 on wires at SRAM and
  port pins; 172,663 markers once the touched nets' wires were removed).

Registering the ring write data and enables beside each ring SRAM would
shorten the writer's paths; it is an RTL change and was not made.

5. Whole run after the fixes
============================

The whole run on the same layout at commit b127d1f, with ``--record``
(``runs/signoff.csv``), ended SIGNOFF FAIL with 26 checks passed. The
``shift`` setup from ``rst_n`` is gone. It uncovered the next path in that
mode, which the SDC bounds as a crossing::

    fail setup/shift/slow_1p08V_125C: -1.3037 ns (at least 0),
      u_ring_node/acc_addr[7] to u_regs/acc_rdata[4]; 10 of 16698
      endpoints miss

The coefficient bank's read-back multiplexer lies by the filter, across the
die from the ring node and the registers, so the held address's path to the
held read data exceeds the 7.5 ns bound. It was added to
``signoff/pending``. Every other figure equals the first run's. The same
flow, rebuilt with ``make signoff`` from a clean checkout of ecc2c4e, gave
the same 87 figures (simulation time aside), and its own checks passed:
read-port paths 235 um, aspect 1.6000, 257 of 257 pins in order, eight
chains shifted, no control output unknown after reset.
