.. ============================================================================
.. eighth_layout.rst : base 1.2 with diodes at the SRAM pins
.. ============================================================================

====================================================
Eighth layout: base 1.2 with diodes at the SRAM pins
====================================================

1. Fault
========

The kit's antenna deck, changed so that a driver or diode protects a gate
only from the layer at which the metal joins them, found one net of the
release 1.2 layout over the limit in its GDS::

    u_ring_b1/u_mem/A_ADDR[4] (net u_ring_b1/net30189): 244 on Metal3, against 200

Sign-off's antenna check and the flow's ``check_antennas`` read the routed
database, in which the SRAM is an abstract with its pins' gate areas but
none of its own metal, so both passed. The SRAM's own wire takes up to 41%
of the limit, and this address net reaches its driver only on a higher
metal.

2. Change
=========

* ``flow/eco_antenna.tcl``, a stage after the ECO clock stage (``make
  eco-antenna``), places an ``sg13g2_antennanp`` beside every SRAM input
  that carries a signal and beside every gate input that an SRAM output
  drives, legalises them with every other cell locked and routes their
  nets again (specification section 9.6). The clock stage's result is kept
  as ``5_7_eco_clock.odb``, so the stage can run again on its own.
* ``scripts/check_antenna_gds.py`` runs the stricter deck on the final GDS
  and fails on a gate over 220 or any other item (``make
  antenna-check``, part of ``make own-checks``). ``make antenna-check-fail``
  runs it on two gates that ``tests/cases/antenna/antenna_case.py`` writes,
  at ratios of 300 and 210, and is a CI step.

3. Rehearsal
============

Copies of the stage ran on the route stage's database at 6 threads, beside
the flow's own ECO stages, before the ECO clock stage's result existed.

=================================  ================  ================
Figure                             all SRAM inputs   signal inputs
=================================  ================  ================
diodes                             1,730             694
nets routed again                  1,826             860
farthest diode from its pin        125.8 um          95.3 um
diodes beyond 20 um                281               61
violations after the first pass    6,554             1,975
router passes to 0 violations      16                7
detailed routing (min)             about 90          22.4
``check_antennas`` after routing   2 nets            0
=================================  ================  ================

With a diode on every SRAM input, the 1,036 inputs held by tie cells put
220 of their diodes more than 20 um from their pins, in the crowded rows
in front of ``u_list``, and the routing needed a further antenna round,
during which the copy was stopped. Those nets already carry a diffusion,
the tie cell's output, joined on Metal1, so the stage leaves them without
a diode. The other 61 diodes beyond 20 um are at ``u_list``'s data inputs.

The GDS of the signal-input copy (final report and GDS steps of the flow,
no ECO stage) passed the stricter check in 27 min at 4 threads::

    gate at (18.445, 668.260) um: over 200 from Metal2, worst ratio 200.8, stands
    gate at (18.445, 666.295) um: over 200 from Metal2, worst ratio 200.8, stands
    gate at (2086.205, 792.780) um: over 200 from Metal4, worst ratio 200.7, stands
    gate at (2086.205, 791.055) um: over 200 from Metal4, worst ratio 200.7, stands
    gates over the limit of 200: 4, of which over 220: 0
    check_antenna_gds: PASS

4. Result
=========

The flow stages up to the ECO clock stage ran at 8 threads from an empty
build folder at commit 19291b8 and gave release 1.2's databases again
(``6_1_fill.odb`` and, from the final stage, ``6_final.odb`` with the
SHA-256 prefix dd5064d633c56757). On that GDS the stricter check failed as
reported, in 24 min at 4 threads::

    gate at (1700.380, 1216.930) um: over 200 from Metal3, worst ratio 243.5, MISS
    gates over the limit of 200: 8, of which over 220: 2
    check_antenna_gds: FAIL: 2 gates over 220 and 0 other items
    antenna_sites: (1700.380, 1216.930) Metal3 243.5 in u_ring_b1/u_mem (RM_IHPSG13_1P_256x64_c2_bm_bist)

The check counts gate polygons, and each site here has two. The other six
polygons were at 200.1 to 200.8, under the 220 that may stand.

The antenna stage then ran on the clock stage's result at 8 threads in
18 min, 12 min 16 s of it in detailed routing (1,878, 185, 117 and 0
violations)::

    eco_antenna: 694 diodes, 374 at SRAM inputs and 320 at gates driven by SRAM outputs, 1036 SRAM inputs on tie nets
    eco_antenna: farthest diode 72.6 um from its pin, 56 beyond 20 um
    eco_antenna: 851 nets to route again

``check_antennas`` found nothing after routing, so no further diodes were
added. The final database has the SHA-256 prefix 9b23abf96dbbf352. The
stricter check on its GDS passed (24 min 20 s at 4 threads)::

    gates over the limit of 200: 4, of which over 220: 0
    check_antenna_gds: PASS
    antenna_sites: (18.445, 668.260) Metal2 200.8 in hold32067 (sg13g2_dlygate4sd3_1)
    antenna_sites: (2009.515, 825.260) Metal4 200.1 in u_fft/east_data_q\[203\]$_DFF_PN0_ (sg13g2_sdfrbpq_1)

The remaining two sites are a hold buffer on the input net of a west pin,
whose driver lies outside the block, and a register on the east side;
both stood on release 1.2 too.

The whole sign-off run (``signoff run signoff/caf.toml --record``, 8
jobs), ``make own-checks`` and ``make views`` ran side by side on this
layout. Sign-off failed one check::

    FAIL  electrical   13 of 19 items passed, 492 s
        fail slew/func/slow_1p08V_125C: 7 pins over; worst u_list/u_mem/A_DIN[42] 0.8916 ns (at most 0.5952), u_list/u_mem/A_DIN[45] 0.8557 ns (at most 0.5952)
        fail slew/func/typ_1p20V_25C: 5 pins over; worst u_list/u_mem/A_DIN[42] 0.7285 ns (at most 0.476), u_list/u_mem/A_DIN[45] 0.6964 ns (at most 0.476)
        fail slew/func/fast_1p32V_m40C: 5 pins over; worst u_list/u_mem/A_DIN[42] 0.6048 ns (at most 0.38), u_list/u_mem/A_DIN[45] 0.5766 ns (at most 0.38)

The ``shift`` mode fails on the same pins. These data inputs of ``u_list``
are driven by ``buf_4`` and ``buf_8`` cells 200 to 750 um away, which the
slew rounds had left just inside the SRAM's limit. The diode, 19 to 31 um
from the pin in front of ``u_list``, and the net's new route pushed them
over. The antenna stage does no slew repair after its routing, so the
miss stands in ``signoff/pending``. The fix is a slew repair on the
stage's extraction, as in the slew stage, followed by routing of the nets
that it changes; a buffer placed near the pin also leaves the SRAM input
on a short net.

The run ended::

    figures: ... cell_area_um2=1.1991e+06 wire_length_um=4.1455e+06
    power_mw=99.715 period_ns=7.5 setup_slack_ns=0.027002
    hold_slack_ns=0.063602 ...
    SIGNOFF FAIL caf (not signed off): 28 passed; failed: electrical; not
    applicable: frozen, rebuilt, levels, faults, record

DRC (50 min beside the other runs), LVS, antenna, routing, IR (0.091%),
gatesim, equivalence and the rest passed, and ``runs/signoff.csv`` holds
this run's figures. With the miss in ``signoff/pending`` a run ends
SIGNOFF OPEN.

The own checks passed (24 min 51 s), the views check passed 48 of 48.

=================================  ================  ================
Figure                             release 1.2       with diodes
=================================  ================  ================
SRAM pin diodes                    0                 694
all antenna diodes                 227               921
worst GDS antenna ratio            243.5             200.8
setup slack, slow (ns)             +0.026            +0.027
hold slack, fast (ns)              +0.064            +0.064
power (mW)                         99.71             99.72
register clock spread, slow (ns)   0.473             0.471
``u_list`` clock lead, fast (ns)   0.009             0.006
SRAM clock leads, slow (ns)        0.201 to 0.319    0.202 to 0.317
``det_ready`` setup, slow model    +0.253 ns         +0.244 ns
east output hold, fast model       +0.085 ns         +0.079 ns
``scan_out[3]`` hold, fast shift   +0.057 ns         +0.056 ns
model (SDC derates on the arc)     (+0.005 ns)       (+0.004 ns)
data slew at SRAM pins             met               7 pins over
=================================  ================  ================

5. Slew repair in the stage
===========================

``flow/eco_antenna_slew.tcl`` now runs twice at the end of ``make
eco-antenna``, as a stage of its own that restarts from the diode step's
database (``5_8_eco_antenna.odb``). It reads the stage's extraction and
repairs every pin over its limit. A violating SRAM input gets a
``sg13g2_buf_4`` under its pin that drives the pin and its diode, so that
the long wire ends at a standard-cell input (0.75 ns limit) and the diode
stays on the short net. Any other violating net gets a stronger driver or
a ``sg13g2_buf_8`` at the centre of its loads. ``repair_design`` on the
placement estimates follows, new and resized cells alone are legalised,
and the changed nets are routed again with the antenna rounds.

The diode step's result was the database of section 4, so that step was
up to date and only the new stage ran, at 8 threads, in 22 min. Round 1
found on its extraction the pins that sign-off had reported, and the
flow's constraint also flags a gate input at 0.759 ns::

    u_list/u_mem/A_DIN[42]                  0.595    0.892   -0.296 (VIOLATED)
    u_list/u_mem/A_DIN[45]                  0.595    0.856   -0.261 (VIOLATED)
    u_list/u_mem/A_DIN[41]                  0.595    0.768   -0.173 (VIOLATED)
    u_list/u_mem/A_DIN[60]                  0.595    0.704   -0.109 (VIOLATED)
    u_list/u_mem/A_DIN[38]                  0.595    0.673   -0.077 (VIOLATED)
    u_ring_b0/u_mem/A_ADDR[2]               0.380    0.394   -0.014 (VIOLATED)
    wire31160/A                             0.750    0.759   -0.009 (VIOLATED)
    eco_antenna_slew: 7 nets, 6 SRAM pin buffers, 0 drivers sized, 1 load buffers
    [INFO RSZ-0039] Resized 3 instances.
    [INFO RSZ-0038] Inserted 3 buffers in 14 nets.
    eco_antenna_slew: 39 nets to route again
    eco_antenna_slew: 0 slew and load violations after, 7 before

Routing went from 420 violations after the first pass to 0 in three
more, one net needed an antenna repair round (3 more diodes in all), and
round 2 had nothing to repair. The pin buffers stand 12.4 to 48.4 um from
their pins. On the stage's extraction the SRAM pins now see 0.068 to
0.085 ns at slow, and the buffers' inputs 0.140 to 0.450 ns against
0.75 ns, since the nets' new routes are shorter than the ones that the
diode step had given them.

``make final`` gave the database with the SHA-256 prefix
fd249b356a09bee9 in 6.5 min. The whole sign-off run, ``make own-checks``
and ``make views HANDOFF_UPDATE=1`` ran side by side on it::

    PASS  electrical   19 of 19 items passed, 218 s
    figures: ... cell_area_um2=1.1992e+06 wire_length_um=4.1455e+06
    power_mw=99.717 period_ns=7.5 setup_slack_ns=0.027014
    hold_slack_ns=0.063611 ...
    SIGNOFF PASS caf: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

The run took 36 min 23 s, 2,173 s of it in DRC. The electrical check's
narrowest slew is now 0.7375 ns against 0.75 ns at a gate input of
``u_writer``, away from the SRAM pins. The own checks passed in 19 min,
the GDS antenna check among them, with
the same four gate polygons over 200 as in section 4::

    gates over the limit of 200: 4, of which over 220: 0
    check_antenna_gds: PASS
    antenna_sites: (18.445, 668.260) Metal2 200.8 in hold32067 (sg13g2_dlygate4sd3_1)
    antenna_sites: (2009.515, 825.260) Metal4 200.1 in u_fft/east_data_q\[203\]$_DFF_PN0_ (sg13g2_sdfrbpq_1)

The views check passed 48 of 48, and the hand-off SDC changed only in the
database hash that it names.

.. figure:: pictures/eighth_routed.jpg

   The final layout (``make layout-image`` on ``6_final.odb``). The diodes
   and buffers are too small to see at this scale.

=================================  ============  ============  ============
Figure                             release 1.2   diodes        slew repair
=================================  ============  ============  ============
SRAM pin diodes                    0             694           694
all antenna diodes                 227           921           924
buffers added after the diodes     0             0             10
worst GDS antenna ratio            243.5         200.8         200.8
setup slack, slow (ns)             +0.026        +0.027        +0.027
hold slack, fast (ns)              +0.064        +0.064        +0.064
power (mW)                         99.71         99.72         99.72
register clock spread, slow (ns)   0.473         0.471         0.471
``u_list`` clock lead, fast (ns)   0.009         0.006         0.007
SRAM clock leads, slow (ns)        0.201-0.319   0.202-0.317   0.202-0.317
``det_ready`` setup, slow model    +0.253 ns     +0.244 ns     +0.251 ns
east output hold, fast model       +0.085 ns     +0.079 ns     +0.079 ns
``scan_out[3]`` hold, fast shift   +0.057 ns     +0.056 ns     +0.056 ns
model (SDC derates on the arc)     (+0.005 ns)   (+0.004 ns)   (+0.004 ns)
data slew at SRAM pins             met           7 pins over   met
sign-off                           PASS          FAIL          PASS
=================================  ============  ============  ============

``make signoff NUM_CORES=6`` then ran in the same checkout at commit
9ab12c9, where every flow stage was up to date: the views check 48 of 48,
the hand-off SDC unchanged, SIGNOFF PASS with 30 checks (the record 16 of
16 against ``runs/signoff.csv``) and the own checks passing, in 65 min
22 s. CI (``.ci/run`` on a clean clone of 9ab12c9, empty HOME) passed 7 of
7.

6. Not checked
==============

* The layout was built stage by stage, not by a clean-checkout ``make
  signoff``, and no ``--release`` run or release was made from it.
* Layout bases 1.1 and 1.3 have the new stage in their flow but were not
  built with it.
* The diodes of the 1,036 tie nets that a first version of the stage
  placed were not taken through the stricter check, since that copy was
  stopped during its routing.
