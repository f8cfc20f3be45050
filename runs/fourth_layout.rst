.. ============================================================================
.. fourth_layout.rst : setup, clock spread and slew closure run
.. ============================================================================

=============================================
Fourth layout: setup, clock spread and slew
=============================================

1. Cause
========

The whole sign-off run on the 9c48141 layout (runs/third_layout.rst) left
four classes open, each read from its report:

* Setup in ``func`` at slow, -0.394 ns on 8 endpoints. The worst path is
  the CFAR threshold product, ``u_cfar/sum`` to ``u_cfar/product_high``, a
  4 by 24 bit product in one cycle through 33 cells. The second is
  ``det_ready`` to ``u_list_ctrl/list_count`` (-0.286 ns): synthesis shared
  one adder for the count's +1 and -1 and put ``det_ready`` ahead of its
  carry chain.
* Register clock spread 1.004 ns at slow (own check), port skew 0.762 ns.
  The 516 latest registers (2.3 to 2.86 ns against a mean of 2.12 ns) lie
  in the strip north of ``u_list``. Their tree nets came from drivers south
  of ``u_list`` as straight nets, for example ``clknet_6_60_0_clk_regs``
  from (1863, 839) to (1863, 1005) um. Signals have no vertical layer over
  an SRAM (its Metal4 is covered by obstructions and supply pins every 5.62
  um), so the route went round one end, 0.59 ns later than the tree's
  placement estimate said.
* 23 pins over the 0.75 ns data slew limit at slow, all on nets that the
  second routing of the ECO took round ``u_list``. The resizer, run on the
  extraction, saw none of them, because it estimates every net that it
  looks at from placement.
* One read address net of 426.4 um against the 400 um limit
  (``rd_b_entry_q[36]``, own check).

2. Fixes taken into one run
===========================

* RTL (commit 18317e3): the scale product over two stages, and the list
  count formed as count+1 and count-1 ahead of ``det_ready`` with an AND-OR
  select. Bench, coverage and mutants pass; dwell 39,848 cycles.
* Clock tree (``flow/clock_balance.tcl``, specification section 10):
  loads across an SRAM from their driver move behind a buffer at the
  nearer end of the SRAM; the SRAM clock pins hang on buffers of their own,
  chosen before and after levelling; register arrivals are levelled in up
  to eight rounds on new estimates.
* Repair buffer chains: the setup repair at placement strung 130
  ``rebuffer`` cells in chains (one of 40 cells, -1.81 ns after the tree on
  a run that was stopped), and the repair after the tree 103 more. Each run
  of three or more single-load rebuffer cells is removed and setup is
  repaired again by sizing only (``flow/buffer_chains.tcl``), also after
  the global route's repair.
* ECO second round (``flow/eco_slew.tcl``): each net over the slew or load
  limit on the extraction of the rerouted layout gets a stronger driver, or
  a ``buf_8`` where there is none, then the resizer's own repair, and the
  touched nets are routed again. On a copy of the 9c48141 layout it took
  the 23 slew pins to 1 (``u_writer/_2191_/A``, 0.983 ns, a long wire whose
  driver was already a ``buf_16``).

3. Placement, tree and global route
===================================

Setup with the sign-off constraints at the slow corner
(``make stage-timing``, platform wire values).

===============================  =============  =============
Stage                            9c48141        this run
===============================  =============  =============
placement, ideal clocks          +0.067 ns      +0.437 ns
after the tree                   -0.244 ns      +0.301 ns
global route                     -0.242 ns      -0.127 ns
global route TNS                 -0.484 ns      -0.884 ns
global route overflow            0              0
===============================  =============  =============

The register arrivals of ``clk`` after the tree, on placement estimates
with ``flow/set_rc.tcl``, spread from 2.2 to 2.7 ns (8,252 registers, 5,582
between 2.5 and 2.6 ns), against 2.26 to 2.87 ns on the 9c48141 tree. The
SRAM clock leads on the same estimates are 0.159 to 0.309 ns.

4. Routed layout and sign-off
=============================

The routed layout of the flow of commit 159f1ce (run A) read -0.232 ns of
setup on its extraction before the ECO and -0.155 ns after it, with 0 slew
or load violations after the slew round (8 before it). The whole sign-off
run on it gave these lines::

    OPEN  slack   fail setup/func/slow_1p08V_125C: -0.21861 ns (at least 0),
                  det_ready to u_list_ctrl/list_count[3]$_DFF_PN0_/D;
                  4 of 17048 endpoints miss
    FAIL  electrical  nothing fails under the pending row caf:electrical:slew/*
    FAIL  clocks      nothing fails under the pending row caf:clocks:port_skew/...

The CFAR path and the slew pins were gone and the port skew was within
budget (0.307 ns). ``det_ready`` still missed: its capture register
``list_count[3]`` was clocked at 1.82 ns against the 2.18 ns of the
reference register, and ``scripts/check_clocks.tcl`` measured a spread of
0.554 ns at slow and ``u_list``'s clock 0.036 ns after the mean at fast.

``flow/eco_clock.tcl`` was added as a stage after the ECO. Its first
version (run B, commit ccb0f89) delayed the 19 branches whose registers
all arrived more than 0.12 ns before the mean (29 buffers): the spread fell
to 0.437 ns and sign-off's setup to -0.069 ns on 2 endpoints, the same
path. Its second version (run C, commit 3a351e7) also put one stage in
front of the two leaves that ended setup misses and moved the taps of
``u_list``, ``u_ring_a1`` and ``u_ring_b0`` 0.15 ns earlier.

==========================================  =============  =============  =============  =============
Figure (sign-off, slow unless named)        9c48141        run A          run B          run C
==========================================  =============  =============  =============  =============
setup, ``func``                             -0.394 ns      -0.219 ns      -0.069 ns      +0.014 ns
setup endpoints missing                     8              4              2              0
hold, fast                                  +0.038 ns      +0.063 ns      +0.063 ns      +0.063 ns
port registers' clock from the mean         0.762 ns       0.307 ns       0.229 ns       0.229 ns
register arrival spread (own check)         1.004 ns       0.554 ns       0.437 ns       0.437 ns
least SRAM clock lead at fast (own check)   +0.049 ns      -0.036 ns      -0.034 ns      +0.015 ns
pins over the 0.75 ns data slew             23             0              0              0
clock-pin slew at typical                   76 ps          147 ps         147 ps         147 ps
longest read address net (own check)        426.4 um       429.1 um       429.1 um       429.1 um
==========================================  =============  =============  =============  =============

Runs A and B ended SIGNOFF FAIL only because pending rows named items
that no longer failed. Run C's first sign-off was stopped once its slack,
clocks and electrical groups had passed, the closed rows were taken out of
``signoff/pending``, and the whole run was made again.

The whole run on run C's layout, with the closed rows taken out of
``signoff/pending``, ends::

    SIGNOFF PASS caf: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

with setup +0.014 ns (``det_ready`` to ``u_list_ctrl/list_count[3]``),
hold +0.063 ns, port skew 0.229 ns, clock-pin slew 147 ps against 150 ps,
IR drop 0.101%, 100.5 mW on the workload, 55,708 logic cells and
1,179,774 um2 of cell area. It is recorded in ``runs/signoff.csv``. The
project's own checks on the same layout pass except ``check_layout``
(section 5): clock spread 0.437 ns at slow, SRAM leads 0.214 to 0.322 ns
at slow and 0.015 to 0.140 ns at fast, scan shift through all 8 chains,
four-state reset. The hand-off views pass their own check (24 of 24).

5. Not done or not checked
==========================

* Setup, the clock-pin slew and the SRAM lead at fast pass with little to
  spare (+0.014 ns, 147 of 150 ps, 0.015 ns).

* The read address net ``u_search/u_window/_0565_`` stays at 429.1 um
  routed. The quadrant copies of the read address (R16) each drive four
  slices, and the window block spans more than 400 um across them. A
  repeater near the far slices would split the net, at the cost of its
  delay on the one-cycle window read. It has not been tried, and the item
  stands in ``signoff/pending``.
* The levelling of the tree works on placement estimates, which read the
  detour round ``u_list`` only once the round buffers exist. The routed
  spread (0.437 ns) is close to the 0.5 ns budget; the late end is the
  replay's registers in the strip north of ``u_list``.
* The ECO slew round was shown on a copy of the 9c48141 layout to leave 1
  of 23 pins (``u_writer/_2191_/A``, a long wire whose driver was already a
  ``buf_16``); a wire of that kind needs a repeater, which the round does
  not place.
