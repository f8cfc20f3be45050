.. ============================================================================
.. release.rst : release bars on the 3a351e7 layout
.. ============================================================================

======================================
Release bars on the 3a351e7 layout
======================================

1. Run
======

``signoff run signoff/caf.toml --release`` was run on the layout that
``make layout`` builds with the flow of commit 3a351e7, the same layout as
the recorded whole run (runs/fourth_layout.rst). Its verdict is
``SIGNOFF PASS caf: 30 passed; not applicable: frozen, rebuilt, levels,
faults``. The ``record`` check compared the run with ``runs/signoff.csv``,
recorded from the whole run of the same layout, and found its 16 figures
within 2%.

2. Result
=========

The checks ended as follows.

===========  =============================================================
Result       Checks
===========  =============================================================
pass         lock, design, size, structure, equiv, crossings, bench,
             antenna, grid, coverage, placement, parasitics, corners,
             macros, drc, constrained, exceptions, sdc, routing, power,
             gatesim, lvs, ir, rtl, mutants, goals, slack, clocks,
             electrical, record
not run      frozen, rebuilt, levels, faults (nothing of theirs is listed)
===========  =============================================================

The release run reads ``signoff/pending`` too. Its one row is the project's
own ``check_layout`` key, which the command does not judge.

3. Release 1.0
==============

Release 1.0 is not made. The whole sign-off run of this layout and the
release run both end SIGNOFF PASS, but the project's own layout check
still finds one read address net of the window file 429.1 um long against
the 400 um limit, which stands in ``signoff/pending``, and the block is
signed off only when the command and the project's checks all pass. Nor has ``make signoff`` been run from a
clean checkout yet. The hand-off views of this layout pass their own checks
(24 of 24) and are the best routed views so far.
