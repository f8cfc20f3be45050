.. ============================================================================
.. third_layout.rst : floorplan of review R15 and timing closure run
.. ============================================================================

=============================================
Third layout: list SRAM floorplan and closure
=============================================

1. Cause
========

The whole sign-off run on the 6ef0993 layout (runs/second_layout.rst)
missed setup in ``func`` by 1.635 ns. Its worst path ran from
``u_search/met_base`` to ``u_cfar/stage_mask`` round the west end of
``u_list``, because the sequencer and registers sat north of the list SRAM
and the CFAR south of it. The same layout counts 469 nets with pins on both
sides of ``u_list`` within its span (357 mm of half-perimeter, 448 mm
routed). The parasitic estimates made it worse: placement read +0.022 ns
on the same netlist that extracts at -1.635 ns, because the Metal4 and
Metal5 capacitance of the estimates was a half to two thirds of the
extraction's, sign-off's slow corner scales capacitance by 1.12, and the
detours round ``u_list`` appear only in the global routes
(runs/estimates.rst). Run C's worst path was the window file's read select,
buffered as a chain of seven ``buf_1`` (6.0 ns).

2. Fixes taken into one run
===========================

The flow of commit d05f849 (RTL change in 52b45ca) holds these changes:

* ``u_list`` faces south with a 160 um strip north of it. The list
  controller and the CFAR are in a box on its pin side, the registers in a
  box at the north gap just west of it, and the sequencer, which holds the
  search's read pipeline, is placed freely (review findings R15, R18).
* The boxes scale placed positions into the box and pack in that order.
  Packing straight from global placement had tripled the east units' net
  length (R19). The window spine cells go to the rows of the slices that
  they reach, and the re-placement around the boxes is no longer
  timing-driven, whose buffering had put select buffers 500 um outside the
  window block.
* One copy of the window file's read address registers per quadrant of
  four slices (R16).
* Wire RC of every estimate fitted to the extraction, per corner
  (``flow/set_rc.tcl``), and 0.3 ns of setup margin in every repair.
* A data transition limit of 0.75 ns in both modes, repaired to 85% (R17).
* SRAM clock taps nearer a 0.25 ns lead (R20), the register-arrival
  spread judged at 0.5 ns, clock nets over the fanout limit split.
* The ECO repairs hold on the extraction first, read per corner at
  sign-off's capacitance scale, then slew, load and setup on the
  calibrated global routes.
* The frozen outline is kept whatever the netlist gives (R23).

3. Placement and global routing
===============================

The floorplan check on the placement of this flow gives the figures
below, against the 6ef0993 placement.

=====================================  =============  =============
Figure                                 6ef0993        d05f849
=====================================  =============  =============
nets across ``u_list``                 469            252
their half-perimeter                   357 mm         188 mm
longest read-port path (HPWL sum)      345.5 um       290.5 um
window file density                    69.9%          70.2%
density south of ``u_list``            58.3%          54.6%
density north of ``u_list``            47.7%          44.3%
density of the band west of it         49.0%          51.2%
=====================================  =============  =============

The nets that still cross ``u_list`` belong to the ring writer and the
replay engine, which serve ``u_ring_b1`` north of it as well as
``u_ring_a1`` south of it, and the replay engine's stream to its pins
south-east. They carry ring data with a whole cycle, and none of them is
on a path that failed.

The placement log gives each box's net length as global placement had it
and after packing (signal nets touching the box's cells, half-perimeter).
The list box still doubles its units' net length, since its partners are
placed again around it.

=====================  ===========  ==========
Box                    placed       packed
=====================  ===========  ==========
window file            128,560 um   257,572 um
list controller, CFAR  198,264 um   710,746 um
registers              116,404 um   251,196 um
=====================  ===========  ==========

Setup at the slow corner with the sign-off constraints and the fitted
estimates (``scripts/compare_estimates.tcl``), on the stage databases:

==============================  ==========  =========  ======
Stage                           worst       TNS        failing
==============================  ==========  =========  ======
placement (``3_place``)         +0.067 ns   0          0
clock tree (``4_cts``)          -0.244 ns   -0.247 ns  2
global routes (``5_1_grt``)     -0.242 ns   -0.484 ns  5
==============================  ==========  =========  ======

Global routing ended with no overflow (5.44 m of wire). The repair after
it, with the flow's constraints and 0.3 ns of margin, ended at -0.095 ns
on ``u_list_ctrl/list_count``, whose path starts at the ``det_ready`` pin.
The old worst endpoint, ``u_cfar/stage_mask[1]``, has +4.5 ns. The SRAM
clocks were tapped 282 to 621 um from their pins and led the register mean
by 0.105 to 0.264 ns after the tree.

4. Routing and the post-route repair
====================================

Detailed routing took 21.5 minutes at 8 threads. Extracted at sign-off's
slow-corner scale before the repair, the routed layout read -0.528 ns of
setup (TNS -2.733 ns) and -0.007 ns of hold. The first post-route repair
stopped in ``repair_design`` on a net with one pin more than its global
route (RSZ-0074), after the hold buffers had been added on the extraction.
The incremental router now takes those nets before the estimates.
The global-route estimates then stopped ``repair_design`` again on a
four-pin net inside one routing cell (``u_fft/_08350_``, RSZ-0074), so the
repair now works on the extraction itself, with placement estimates for
every net that it changes. Its first run strung 35 ``buf_1`` on one path of
the CFAR threshold multiplier (``u_cfar/sum[2]`` to
``u_cfar/product_high[9]``), which the repair read as met and which
extracted at -2.267 ns after routing. The setup repair of the post-route
stage now sizes and swaps pins only.

After the second routing the post-route stage's own extraction read
-0.394 ns of setup (TNS -1.435 ns) and +0.038 ns of hold. Detailed routing
and each repair left no DRC marker and no antenna violation.

5. Sign-off
===========

The whole ``signoff run signoff/caf.toml`` on this layout (flow of commit
9c48141) is recorded in ``runs/signoff.csv``. A ``--release`` run on the
same layout is in runs/release.rst. The figures below compare it with the
6ef0993 layout.

===============================  ===================  ===================
Figure                           6ef0993              9c48141
===============================  ===================  ===================
setup, ``func``, slow            -1.635 ns, 88 endp.  -0.394 ns, 8 endp.
setup, ``shift``, slow           +0.925 ns            +1.919 ns
hold, fast                       -0.012 ns            +0.038 ns
port registers' arrival          0.120 ns             0.762 ns
clock-pin slew, typical          652 ps               76 ps
data slew over the limit         77 pins (2.507 ns)   23 pins (0.75 ns)
capacitance over the limit       101 pins             0
fanout over 8                    1                    0
register arrival spread, slow    0.746 ns             1.004 ns
SRAM clock lead, slow            0.22 to 0.30 ns      0.163 to 0.390 ns
SRAM clock lead, fast            0.09 to 0.12 ns      0.049 to 0.187 ns
window read-port nets, routed    274.7 um             232.9 um
cell area                        1,115,854 um2        1,168,352 um2
IR drop                          0.15%                0.11%
workload power                   99.8 mW             99.1 mW
DRC, LVS, antenna                clean                clean
===============================  ===================  ===================

The remaining setup misses are two paths inside units, no longer wires
round ``u_list``::

    -0.394 ns  u_cfar/sum[2] -> u_cfar/product_high[27]   threshold multiplier
    -0.286 ns  det_ready -> u_list_ctrl/list_count[6]       count update

The CFAR multiplies the scale by the reference sum in one cycle. Yosys (``opt -full``) shares one adder for the
list count's +1 and -1 and puts ``det_ready`` in front of it, which a small
test of the same always block reproduces. Both need an RTL change: a
pipeline stage in the threshold product, and separate increment and
decrement results selected after the adders.

The port registers of the channelized outputs, in the strip north of
``u_list``, are clocked 0.76 ns after the register mean, and the register
arrivals spread by 1.004 ns. The tree was built by the stock builder with
the SRAM taps and the fanout split, and not to the 0.5 ns budget. The 23
slew misses sit on hold buffers and ring writer nets that the post-route
stage repaired on the extraction before the second routing, which then
lengthened them.

6. What was not done
====================

* The clock tree was not built to the 0.5 ns spread budget (no own trunk or
  balancing of the gated branches), so port skew regressed.
* The post-route stage has no second slew repair after its routing.
* The SRAM clocks are not tapped again after routing (review R20); the
  final check passed without it.
* The two RTL fixes above were not made; the RTL stays as frozen except for
  the read address copies.
* The global-route estimate's crash (RSZ-0074) on a four-pin net inside one
  routing cell was worked round, not reported upstream.
