.. ============================================================================
.. release.rst : release bars on the 9c48141 layout
.. ============================================================================

======================================
Release bars on the 9c48141 layout
======================================

1. Run
======

``signoff run signoff/caf.toml --release`` was run on the layout that
``make layout`` builds with the flow of commit 9c48141, the same layout as
the recorded whole run (runs/third_layout.rst). Its verdict is
``SIGNOFF FAIL``: at a release nothing may be open, so every pending item
fails, and the ``record`` check compared the layout with the figures
recorded from the 6ef0993 layout, which the whole run of 9c48141 has since
replaced.

2. Result
=========

The checks ended as follows.

===========  =============================================================
Result       Checks
===========  =============================================================
pass         lock, design, size, structure, equiv, crossings, bench,
             antenna, grid, coverage, placement, parasitics, corners,
             macros, drc, constrained, exceptions, sdc, routing, power,
             gatesim, lvs, ir, rtl, mutants, goals
fail         slack (setup in ``func`` at slow, -0.394 ns), clocks (port
             skew 0.762 ns at slow and 0.575 ns at typical), electrical
             (23 pins over the 0.75 ns data slew at slow, 7 at typical,
             1 at fast), record (cell area, setup slack and excepted
             endpoints against the 6ef0993 figures)
not run      frozen, rebuilt, levels, faults (nothing of theirs is listed)
===========  =============================================================

3. Release 1.0
==============

Release 1.0 is not made. The layout misses setup, port skew and the data
slew limit, and the port skew and slew misses have had one attempt only.
The hand-off views of this layout pass their own checks (24 of 24) and are
the best routed views so far, but the block is not signed off.
