.. ============================================================================
.. sixth_layout.rst : layout base 1.2, spare cells and decap
.. ============================================================================

==============================================================
Sixth layout: base 1.2 with spare cells and decap
==============================================================

1. Change
=========

Layout base 1.1 (commit 0014fd7) held no spare cells, so a fault found
after the masks would have needed every layer again, and its whitespace,
about 0.97 mm2 of row area, held only fill cells without devices. Base 1.2
(``make ... LAYOUT=1.2``, built in ``build/flow-1.2``) adds both with the
RTL, the floorplan and the constraints unchanged (specification section
13).

* ``flow/spare_cells.tcl`` runs at the end of the global placement hook,
  after the scan chains are stitched, and places 85 groups of 11 spare
  cells and 4 tie cells, fixed, on free sites.
* ``flow/decap.tcl`` fills each gap with ``sg13g2_decap_8`` and
  ``sg13g2_decap_4`` before detailed routing (the route stage's
  ``PRE_DETAIL_ROUTE_TCL``) and again in each ECO stage before its own
  routing.
* ``scripts/check_spares.tcl`` and ``scripts/check_decap.tcl`` judge the
  result, in ``make own-checks`` and, for the spares, in CI's floorplan
  step.

2. Runs and faults
==================

The runs below were made at 8 threads in the stage build and in a clean
checkout side by side. The route stage's database came out the same in
both (SHA-1 prefix fd09906b14fbb025 of ``5_2_route.odb``).

2.1 Global placement hook
-------------------------

The first global placement stopped in the hook::

    Error: global_place.tcl, 78 can't read "block": no such variable

The flow sources a hook inside a procedure, so the variables that the
spare script's own procedures shared were local to it. They now live in a
namespace of their own. A first version also named each tie net as its tie
cell, which the netlist reader of sign-off rejected on a probe database
(``Cannot add cell `\spare_g00_tie0' because a signal with the same name
was already created``). The nets are now ``spare_gNN_tieN_net``.

The flow's own setup check after global placement then warned::

    Warning: There are 85 unclocked register/latch pins.

These are the spare flops' tied clock pins. ``flow/check_setup.tcl`` now
passes the warning only when every pin it lists is a spare flop's clock.
A copy with one design flop's clock pin cut still failed (86 unclocked
pins and 5 unconstrained endpoints).

2.2 Route stage
---------------

The first route stage placed decap with the flow's filler placer, which
fills every site, and stopped in the antenna repair after detailed
routing::

    [ERROR DPL-0036] Detailed placement failed.

Its diodes found no free site. ``flow/decap.tcl`` now places the decap by
row: each gap takes the wide decap first, then the narrow one, and the
remainder, less than 1.92 um, stays empty until the fill after routing.
On the 1.1 placement it gave the same 73,775 decap cells as the filler
placer. The second route stage passed, in 58 min 13 s against 30 min 30 s
for base 1.1: after the first routing the antenna repair inserted 33
diodes and then 2 and 2 more, and each round routed the design again.

2.3 ECO stages
--------------

The ECO stage's slew round stopped on its first violator, an SRAM data
pin::

    [WARNING STA-0363] pin 'u_list/u_mem/A_DIN\[39\]' not found.

The script escaped every bracket, which serves instance names with
brackets but not a macro's bus bit. It now tries the plain name first. The
slew round became a stage of its own (``make eco-slew``), which reads the
ECO route's result (``5_5_eco.odb``), so a change to it no longer routes
the whole design again.

The first slew round then left 3 of its 7 misses on its own extraction::

    u_list/u_mem/A_DIN[39]                  0.380    0.452   -0.072 (VIOLATED)
    u_list_ctrl/u_stream/queue[0][60]$_DFFE_PP_/D    0.750    0.788   -0.038 (VIOLATED)
    eco_slew: 3 slew and load violations after, 7 before

The SRAM pin's net was already driven by a ``buf_16``, so what remained
was the wire. A second round (``CAF_SLEW_ROUND=2``) reads the first one's
extraction, and where a driver has no stronger form its new ``buf_8``
stands at the centre of the loads that it takes over.

The ECO clock stage stopped in its last placement check::

    [INFO DPL-0001] Placed 272466 filler instances.
    [WARNING DPL-0005] Overlap check failed (240842).

The filler placer used the grid of the stage's last legalisation, which
did not hold the decap placed after it. The same steps on the ECO route's
result gave 272,845 fill cells and the same error, and with a
``check_placement`` before the fill, which reads the database again, 36,359
fill cells and no overlap, as the route stage had. The slew and clock
stages now check the placement before the fill. The ECO route stage
escaped it on this layout because its antenna repair legalised 17 diodes
on a fresh grid after the decap, and it is left unchanged so that its
result stands. Should it meet a layout that needs no diode, its placement
check stops it.

3. Result
=========

``make signoff LAYOUT=1.2 SIGNOFF_FLAGS=--record HANDOFF_UPDATE=1`` ran in
a clean checkout with an empty build folder and HOME. It was started at
a11222c and brought, between the stages that failed above, to 389c732; the
build folder kept the finished stages, whose keys the fixes did not touch.
It ran in 1 h 40 min after the last restart (6,000 s, from the slew stage
on) and ended::

    figures: ... cell_area_um2=1.1953e+06 wire_length_um=4.1407e+06
    power_mw=99.707 period_ns=7.5 setup_slack_ns=0.025806
    hold_slack_ns=0.063602 ...
    SIGNOFF PASS caf: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record
    check_spares: PASS
    check_decap: PASS
    own-checks: PASS
    signoff: PASS

The final database has the SHA-256 prefix dd5064d633c56757, and the views
check passed 48 of 48 (``spare list  1275 cells in 85 groups, fixed, in
both netlists  PASS``). The stage build of this checkout gave the same
route and ECO route databases (SHA-1 prefixes fd09906b14fbb025 and
cc5e2873dd7e49e2).

The table below compares the sign-off figures with those of base 1.1, from
the ``--release`` run of 119b0be on the 0014fd7 layout. DRC and LVS times
are wall times of one check while the others ran beside it at 8 jobs, so
they vary with the load: the 1.2 run above ran the kit's extra DRC rules,
which a ``--release`` run leaves out (section 4 gives the ``--release``
times).

=================================  ===============  ===============
Figure                             Base 1.1         Base 1.2
=================================  ===============  ===============
placed cells (no fill or decap)    72,426           73,730
cell area (um2)                    1,179,991        1,195,292
utilization (cells and macros)     62.24%           62.82%
wire length (um)                   4,123,595        4,140,712
vias                               492,901          496,058
setup slack, slow (ns)             +0.015           +0.026
hold slack, fast (ns)              +0.063           +0.064
power (mW)                         100.53           99.71
of which leakage (mW)              0.018            0.070
of which clock network (mW)        38.04            37.11
static IR drop                     0.101%           0.091%
clock-pin slew, typical (ps)       147              99
port registers' clock skew (ns)    0.230            0.256
DRC, ``--release`` (min)           13.8             11.8
LVS, ``--release`` (min)           10.2             9.9
decap cells                        0                72,566
spare cells, ties aside            0                935
antenna diodes                     168              227
=================================  ===============  ===============

Of the 1,304 placed cells more than on base 1.1, 1,275 are the spare
groups, which take 16,348 um2, so the other cells' area fell by 1,047 um2.
The worst setup path moved from ``det_ready`` to the list count
(+0.015 ns) to ``u_cfar/scale[6]`` to ``u_cfar/partial[3][24]``
(+0.026 ns). The leakage grew by 0.052 mW, close to the decap's Liberty
value of 0.053 mW. The decap's 145,132 devices left the DRC and LVS times
within the spread of the load: DRC 11.8 against 13.8 min and LVS 9.9
against 10.2 min in the ``--release`` runs, and DRC with the extra rules
31 min against 33 min in the record runs (runs/fifth_layout.rst). The detailed routing took 58 min against 30 min, since
each of its three antenna rounds routed the design again.

4. Margins of the integration notes
===================================

The thin margins of the integration notes (section 13) on base 1.2,
from the same run:

==================================  ==============  ==============
Margin                              Base 1.1        Base 1.2
==================================  ==============  ==============
worst setup path, slow              +0.015 ns       +0.026 ns
``det_ready`` setup in the model    +0.140 ns       +0.253 ns
east output hold in the fast model  +0.068 ns       +0.085 ns
``scan_out[3]`` hold, fast shift    +0.045 ns       +0.057 ns
model (SDC derates on the arc)      (-0.006 ns)     (+0.005 ns)
clock-pin slew at typical           147 of 150 ps   99 of 150 ps
``u_list`` clock lead at fast       0.015 ns        0.009 ns
==================================  ==============  ==============

Every margin is held or wider but ``u_list``'s clock lead at the fast
corner, which is 6 ps thinner. The post-tree hook picks the SRAM clock's
tap by its lead at the slow corner, 0.248 ns on this layout against the
0.25 ns target, and the lead at fast follows from the tap's branch. The
check allows 0 to 0.5 ns, so 0.009 ns passes with 9 ps to spare.

5. Not checked
==============

* The spare cells have not been used in a change. The steps of a
  metal-only change (integration notes, section 14) were written from the
  tools' documented behaviour and have not been run.
* The decap's capacitance is an estimate from the gate oxide; no
  extraction of the supply network or dynamic drop analysis was run.
* The ECO route stage keeps the fill step that missed the decap in the
  clock stage (section 2.3), since its antenna repair refreshed the grid
  on this layout.
