.. ============================================================================
.. release.rst : releases and their release bars
.. ============================================================================

============================
Releases of Runoff-CAF
============================

1. Releases
===========

Each release is named by its commit on main. Releases 1.0 and 1.1 are made
from the layout of commit 0014fd7 (``6_final.odb`` SHA-256 prefix
0d9df9a162287eee), release 1.2 from layout base 1.2 (SHA-256 prefix
dd5064d633c56757).

=======  ========  ==========================================================
Release  Commit    Content
=======  ========  ==========================================================
1.0      c14a8b0   the signed-off layout, its views and its record
1.1      119b0be   corrected timing models, ``shift`` models, physical
                   netlist, hand-off SDC named by the layout's hash, the
                   sample counter wrap checks
1.2      147fa40   layout base 1.2 with spare cells and decap, the spare
                   list in the hand-off
=======  ========  ==========================================================

2. Release 1.0
==============

2.1 Layout and record
---------------------

Release 1.0 is made from the layout that ``make signoff`` built from a
clean checkout of commit 0014fd7 (runs/fifth_layout.rst, section 4). That
run wrote and checked the views (24 of 24), ran the whole ``signoff run
signoff/caf.toml --record``, which ended SIGNOFF PASS and wrote
``runs/signoff.csv``, and passed the project's own checks. The flow,
constraints, RTL and scripts of the release are those of 0014fd7; the
commits after it change only the record, the documents, the hand-off SDC
files regenerated from this layout and the empty ``signoff/pending``.

2.2 Release bars
----------------

``signoff run signoff/caf.toml --release`` was run on the same layout, in
that checkout brought to commit b9fd044 (which adds the record and empties
``signoff/pending``), with a lock folder beside it. Its verdict::

    SIGNOFF PASS caf: 30 passed; not applicable: frozen, rebuilt, levels,
    faults

===============  =============================================================
Result           Checks
===============  =============================================================
pass             lock, design, size, structure, bench, grid, crossings,
                 antenna, coverage, placement, equiv, macros, parasitics,
                 electrical, corners, slack, constrained, clocks, exceptions,
                 sdc, power, lvs, routing, gatesim, ir, drc, mutants, rtl,
                 goals, record
not applicable   frozen (the configuration freezes nothing), rebuilt (no
                 rebuilt view is listed), levels (no macro is a hardened
                 block), faults (no fault is listed)
===============  =============================================================

The ``record`` check compared the run's 16 figures with
``runs/signoff.csv`` and found each within its tolerance (setup
+0.014533 ns recorded as +0.014533 ns). The release run holds nothing
open: ``signoff/pending`` is empty.

2.3 What is signed off
----------------------

Signed off: every check of the sign-off command on the layout above, with
and without the release bars, and the project's own checks on it (read
address and read-port nets, outline and utilization, pin sides and order,
register clock spread and SRAM clock leads at slow and fast, scan shift
through all 8 chains, four-state reset). The hand-off views are those that
``make views`` writes from this layout into ``build/handoff``.

Not signed off: nothing is open. Recorded for the chip team and for later
work, none of them a miss:

* Thin margins: setup +0.015 ns at ``det_ready`` to the list count, the
  clock-pin slew 147 of 150 ps at ``u_replay/setup``, and ``u_list``'s
  clock lead 0.015 ns at fast.
* The 32-bit sample counter's wrap has no bench run, for the reason given
  in runs/verification.rst.
* The views leave out what the integration notes list in section 12.

3. Release 1.1
==============

3.1 What changed
----------------

Release 1.1 is commit 119b0be. No input of a flow stage changed after
0014fd7, so the layout, ``runs/signoff.csv`` and every figure of release 1.0
stand. The changes are in the hand-off views and their check
(runs/handoff_views.rst) and in verification (runs/verification.rst,
section 3).

* The timing models are corrected to the block's own port slacks under the
  hand-off SDC. ``write_timing_model`` had left out the derates, so the
  release 1.0 models were optimistic on every input, by up to 218 ps
  (``det_ready`` setup, slow) and 1.8 ns on ``rst_n``. The delivered models
  now lie within +0.41 ps of the block at every port.
* ``shift`` models at both corners, with ``scan_en`` and ``test_mode``
  free, and the model files renamed by mode (``caf_func_slow.lib``,
  ``caf_func_fast.lib``, ``caf_shift_slow.lib``, ``caf_shift_fast.lib``).
* A physical netlist, ``caf_physical.v``, with supplies and the 168
  antenna diodes, checked against the final database's cells.
* The hand-off SDC files name the layout by its database hash, so a rebuild
  of the release leaves the checkout clean, and ``make signoff`` fails when
  ``make views`` rewrites them (``make handoff-unchanged``, seen to fail on
  an edited copy).
* The sample counter and frame number wrap: a ring writer testbench and a
  frame count proof in ``make wrap``, run in CI.

3.2 Runs
--------

``make signoff SIGNOFF_FLAGS=--release`` was run at 119b0be in the
stage-by-stage build folder of this machine, which already held every flow
stage of the same inputs by content. No flow stage ran again: synth,
floorplan, gplace, place, cts, grt, route, eco, eco_clock and final each
reported ``up to date`` under the same keys as in release 1.0. ``make
views`` rewrote the views (``check_views: 47 of 47 checks pass``) and left
the committed hand-off SDC unchanged, the whole ``signoff run
signoff/caf.toml --release`` ran, and the own checks passed. Its verdict::

    SIGNOFF PASS caf: 30 passed; not applicable: frozen, rebuilt, levels,
    faults

===============  =============================================================
Result           Checks
===============  =============================================================
pass             lock, design, size, structure, bench, crossings, equiv,
                 parasitics, electrical, slack, corners, grid, antenna,
                 placement, coverage, constrained, exceptions, clocks, sdc,
                 power, macros, routing, gatesim, ir, lvs, mutants, rtl, drc,
                 goals, record
not applicable   frozen, rebuilt, levels, faults (as in release 1.0)
===============  =============================================================

The ``record`` check compared the run's 16 figures with ``runs/signoff.csv``
and found each within its tolerance (setup +0.014533 ns, hold
+0.062617 ns, power 100.53 mW, as recorded). The own checks passed (read
nets, outline, pin order, clock spread and SRAM leads at both corners, scan
shift through 8 chains, four-state reset). The run took 23 min 51 s at 8
threads, of which ``make views`` took about 10 min, and the checkout stayed
clean. ``make views-check-fail`` on its views rejected each of the nine
spoiled copies. A first run of the same kind at a37f771, whose scripts and
views are the same but whose Makefile checked the hand-off SDC inline, gave
the same verdict, figures and own checks in 26 min 28 s. CI (``.ci/run``
on a clean clone, empty HOME) passed at a37f771 in 19 min 47 s.

``make signoff SIGNOFF_FLAGS=--release`` was then run from a clean checkout
of 119b0be, with an empty build folder and HOME and a lock folder beside it.
It ran every flow stage and rebuilt the same final database (SHA-256 prefix
0d9df9a162287eee), wrote the views (47 of 47 checks pass), left the
checkout clean, and ended SIGNOFF PASS (30 passed, record 16 of 16, the
same figures) with the own checks passing. It took 1 h 56 min at 8 threads,
the sign-off DRC 10 min and LVS 9 min of it.

3.3 What is signed off
----------------------

Signed off: as in release 1.0, every check of the sign-off command and the
project's own checks on the same layout, and the views of this release as
``make views-check`` judges them. Not signed off: nothing is open. Recorded
for the chip team and for later work, none of them a miss:

* Thin margins: setup +0.015 ns at ``det_ready``, the clock-pin slew 147 of
  150 ps, ``u_list``'s clock lead 0.015 ns at fast, and ``scan_out[3]``
  output hold +0.045 ns in the fast ``shift`` model (-0.006 ns with the
  hand-off SDC's derates on the model's arc; sign-off, which counts minimum
  delays from an early reference arrival, passes it).
* The wrap at block level has no run, and the ring writer's choice of
  ``base`` is exact only while the two paths' last frames lie less than
  2^28 frames apart (runs/verification.rst, section 3).
* The views leave out what the integration notes list in section 12.

4. Release 1.2
==============

4.1 What changed
----------------

Release 1.2 is commit 147fa40. It makes layout base 1.2 the default of
``make`` (``LAYOUT=1.2``, built in ``build/flow-1.2``), with 85 spare cell
groups placed after global placement and decap placed before detailed
routing (runs/sixth_layout.rst, specification section 13). The RTL, the
floorplan, the constraints and the locked limits are those of release 1.1.
The hand-off adds ``caf_spares.txt``, checked by the views check, and the
integration notes a section on the spare cells and the steps of a
metal-only change.

4.2 Record
----------

``make signoff LAYOUT=1.2 SIGNOFF_FLAGS=--record HANDOFF_UPDATE=1`` ran
from a clean checkout with an empty build folder and HOME and a lock folder
beside it (runs/sixth_layout.rst, section 3). It wrote ``runs/signoff.csv``
and the hand-off SDC files of commit 147fa40, built and checked the views
(48 of 48), and ended SIGNOFF PASS (29 checks passed, the record not yet
applicable) with the own checks passing. The checkout was started at
a11222c and brought forward to 389c732 between the fixes of that record;
147fa40 changes no input of a flow stage after 389c732, only the default
layout, the sign-off configuration's build folder, the record and the
documents.

4.3 Release bars
----------------

``make signoff SIGNOFF_FLAGS=--release`` was then run in the same checkout
brought to 147fa40. Every flow stage reported ``up to date``, ``make
views`` rewrote the views (``check_views: 48 of 48 checks pass``) and left
the committed hand-off SDC unchanged, and the own checks passed, the spare
and decap checks among them. The checkout stayed clean. Its verdict::

    SIGNOFF PASS caf: 30 passed; not applicable: frozen, rebuilt, levels,
    faults

===============  =============================================================
Result           Checks
===============  =============================================================
pass             lock, design, size, structure, crossings, equiv, placement,
                 antenna, grid, bench, macros, coverage, power, parasitics,
                 electrical, corners, slack, lvs, ir, clocks, constrained,
                 sdc, exceptions, gatesim, drc, mutants, rtl, routing, goals,
                 record
not applicable   frozen, rebuilt, levels, faults (as in release 1.0)
===============  =============================================================

The ``record`` check found the run's 16 figures within their tolerance of
``runs/signoff.csv`` (setup +0.025806 ns, hold +0.063602 ns, power
99.71 mW, as recorded). The run took 26 min 15 s at 8 threads, the DRC
11.8 min and the LVS 9.9 min of it. ``make views-check-fail`` on its views
rejected each of the ten spoiled copies, the spare list with one cell left
out among them (``spare list  1 faults: spare_g41_tie0 is not in the list
MISS``). CI (``.ci/run`` on a clean clone of 147fa40, empty HOME) passed in
16 min 45 s, with the spare check and its spoiled copy in the floorplan
step.
