.. ============================================================================
.. fifth_layout.rst : read address nets, clean-checkout sign-off, release
.. ============================================================================

==============================================================
Fifth layout: read address nets and clean-checkout sign-off
==============================================================

1. Cause
========

The whole sign-off run on the 3a351e7 layout (runs/fourth_layout.rst)
ended SIGNOFF PASS, and the project's ``scripts/check_layout.tcl`` failed
on one item: three nets from the window file's read address copies to the
read multiplexers routed longer than the 400 um limit.

===============================  ==========  ======  ==========================
Net                              Routed      Pins    Pin spread (um)
===============================  ==========  ======  ==========================
``u_window/_0565_``              429.1 um    9       148 x 110, driver at the
                                                     east end
``u_window/rd_b_entry_q[0]``     411.8 um    9       156 x 102
``u_window/net25906``            408.6 um    9       131 x 113
===============================  ==========  ======  ==========================

Each joins a driver and eight loads in two groups, one beside the driver
and one a slice or two away, and the router's tree over them is longer
than the limit although the half-perimeter is about 250 um. Twenty-one
more read address nets routed between 350 and 400 um. With the slow extraction
of the sign-off run and ideal clocks, the worst path through each of the
three nets has 4.112 to 4.347 ns of setup slack (``report_checks
-through`` on the 3a351e7 database), so a buffer's delay on them does not
bind.

2. Fix
======

``flow/read_net_split.tcl``, run by the ECO clock stage after its hold
repair (``flow/eco_clock.tcl``), splits every read address net longer than
350 um routed. A ``buf_2`` drives the loads farthest from the driver. The
threshold stands 50 um below the limit, because one net routed again
comes out a few microns different (426.4 and 429.1 um for the same net on
two routings of one placement, runs/fourth_layout.rst). The touched nets
are routed again in the same stage.

Two versions were run on the 3a351e7 stages (placement to ECO unchanged,
so their results were reused by content; only the ECO clock stage and the
final stage ran again).

* First version (commit f7f2494): the buffer took the loads nearer a
  second centre than the driver (two means, one held at the driver) and
  stood at their centre. 24 nets were split and the longest read address
  net routed 399.1 um: ``rd_b_entry_q[30]``, 375.7 um before, whose far
  group was two loads 145 um east, so that the driver's net gained a
  branch as long as the one it lost. The check passed by 0.9 um.
* Second version (commit 0014fd7): the buffer takes the ``k`` loads
  farthest from the driver and stands on the line from the driver to their
  centre, at 0.2 to 1.0 of the way, with ``k`` and the place chosen so
  that the longer of the two nets is shortest by a rectilinear spanning
  tree estimate. The estimate over the unsplit nets read 311.9 to 418.7 um
  against 350.1 to 429.1 um routed. The 24 split nets estimate at most
  243.7 um, and the longest read address net routed 349.0 um
  (``u_window/_0624_``, not split).

The ECO clock stage's own report on its extraction read setup +0.079 ns
and hold +0.063 ns after either version.

3. Sign-off of the layout built stage by stage
==============================================

The layout of the second version, built in this checkout's build folder,
was judged before the clean-checkout run (section 4) by a whole
``signoff run signoff/caf.toml`` (not recorded) and ``make own-checks``.

==========================================  ==============  ==============
Figure (sign-off, slow unless named)        3a351e7         0014fd7
==========================================  ==============  ==============
verdict                                     SIGNOFF PASS    SIGNOFF PASS
setup, ``func``                             +0.014 ns       +0.015 ns
hold, fast                                  +0.063 ns       +0.063 ns
port skew (``port_skew_ns``)                0.229 ns        0.230 ns
clock-pin slew at typical                   147 ps          147 ps
IR drop, worst rail                         0.101%          0.101%
power on the workload                       100.51 mW       100.53 mW
placed cells                                72,402          72,426
cell area                                   1,179,774 um2   1,179,991 um2
longest read address net (own check)        429.1 um        349.0 um
longest read-port path (own check)          242.8 um        242.8 um
register arrival spread (own check)         0.437 ns        0.437 ns
SRAM clock leads at fast (own check)        0.015 to 0.140  0.015 to 0.140
own checks                                  check_layout    pass
                                            fails
==========================================  ==============  ==============

The worst setup path is still ``det_ready`` to
``u_list_ctrl/list_count[3]``. The hand-off views of this layout passed
their own check (24 of 24), with margins within 1 ps of the 3a351e7 views.

4. Clean-checkout ``make signoff``
==================================

Commit 0014fd7 was cloned into an empty folder and ``make signoff
SIGNOFF_FLAGS=--record`` was run there with an empty ``HOME`` and the
default 8 threads. It ran every flow stage from synthesis, wrote and
checked the views (24 of 24), ran the whole ``signoff run
signoff/caf.toml --record`` and ``make own-checks``, and ended
``signoff: PASS`` after 2 hours 23 minutes (detailed routing 29 minutes,
the sign-off run's DRC 33). The sign-off verdict::

    SIGNOFF PASS caf: 28 passed; not applicable: lock, frozen, rebuilt,
    levels, faults, record

``lock`` was not applicable only because that folder had no lock folder
beside it to compare with; the lock check passes in this checkout
(section 3 and the release run). ``record`` wrote its 14 figures to
``runs/signoff.csv``, which is committed from it. The own checks passed:
read address nets 349.0 um, read-port paths 242.8 um, outline and pin
order, register arrival spread 0.437 ns at slow and 0.289 ns at fast, SRAM
leads 0.215 to 0.322 ns at slow and 0.015 to 0.140 ns at fast, all 8 scan
chains shifting with their lengths (1,178 or 1,179 flops on ``clk``, 84 on
``ring_clk``), and the four-state reset simulation.

The layout is bit for bit the one built stage by stage in section 3: the
final database has the same hash (0d9df9a162287eee, named in the hand-off
SDC files), and the routed netlist, the SPEF (but for its date line), the
views' check log and the hand-off SDC files are identical. Every figure of
section 3 therefore holds for it, and the README's table gives them.

5. Not done or not checked
==========================

* Setup, the clock-pin slew and the SRAM lead at fast pass with little to
  spare (+0.015 ns, 147 of 150 ps, 0.015 ns). They are unchanged by this
  run, whose edits lie in the window file.
* The split is made once, on the routed layout, and the nets that it
  creates are not split again; the check on the routed result is
  ``scripts/check_layout.tcl``.
