.. ============================================================================
.. placement.rst : placement runs on the designed floorplan
.. ============================================================================

========================================
Placement runs on the designed floorplan
========================================

1. First placement at four lanes
================================

The first placement (commit f7bc3c4, ``LANES`` = 4, 59,030 logic cells) put
the five SRAMs, pins and grid as the plan gives them, on a die of
2,138.72 x 1,336.70 um sized from 53% utilization. Setup after detailed
placement read -0.35 ns (TNS -16.39 ns) with the flow SDC. Every failing
path ran from ``scan_en`` through its buffer tree into the flops' ``SCE``
pins, because the flow SDC left ``scan_en`` free with the 40% budget of the
7.5 ns clock (3.0 ns). No sign-off mode has that path: ``scan_en`` is held
at 0 in ``func`` and ``shift`` runs at 40 ns.

The floorplan check failed one item: the window file's read-port paths
(storage flop, read multiplexer, operand register), estimated as the sum of
the half-perimeters of their nets, reached 660 um against 400 um. The
placer had spread the file's 4,360 cells over about 695 x 222 um, pulled by
the lanes' multipliers. Placement regions for the file and for the units
beside ``u_list`` (review R9) had been dropped, because the global placer
stopped on them::

    [ERROR GPL-0301] Utilization 3135.988 % exceeds 100%.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN).

The placer counts the fixed cells of a region only at its target density,
and a region must hold its own cells at that density.

2. Fixes
========

* The flow SDC gives ``scan_en`` no external delay, with the reason that
  its budget is the shift mode's 40% of 40 ns. Hold repair still sees the
  shift paths through ``SCD``.
* ``flow/place_units.tcl`` packs each group into its own box after global
  placement, row by row in placement order, fixes the boxes under temporary
  blockages and places everything else again around them. The window file
  goes into 16 slice boxes in a 4 x 4 grid at 70% density, each cell to the
  slice of the cells it drives. The CFAR and list controller go south of
  ``u_list`` and the registers and sequencer north of it, at 65%. Buffers
  stay out of the boxes: moving the placer's reset and scan-enable buffers
  with them cost 7 ns in a trial.
* ``flow/repair_placed.tcl`` repairs setup after detailed placement, since
  the boxes leave nets that the first buffering never saw.
* ``LANES`` = 3 from this run on (synthesis record).

3. Result
=========

At ``LANES`` = 3 (commit d7203d3) the floorplan check passes every item.

==================================  =============  =============
Figure                              Before         After
==================================  =============  =============
Logic cells                         59,030         55,439
Die (um)                            2,138.72 x     2,105.36 x
                                    1,336.70       1,315.85
Utilization at floorplan            54.2%          54.1%
Setup WNS at placement, slow (ns)   -0.35 (flow)   +0.013 (func
                                                   and flow)
Longest read-port path (um)         660 (est.)     297 (est.)
Window file density                 54.8%          69.9%
South / north of u_list             58.0 / 55.8%   56.4 / 43.6%
Band west of u_list                 50.0%          50.2%
==================================  =============  =============

The placed slow-corner timing includes the scan flops, clock gates, 5% OCV
and the locked uncertainty, with ideal clocks. ``make early`` (the early
sign-off on the placed database with stitched chains) gives SIGNOFF
PARTIAL with no failed item.
