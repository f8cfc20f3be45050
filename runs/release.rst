.. ============================================================================
.. release.rst : release 1.0 and its release bars
.. ============================================================================

==========================
Release 1.0 of Runoff-CAF
==========================

1. Layout and record
====================

Release 1.0 is made from the layout that ``make signoff`` built from a
clean checkout of commit 0014fd7 (runs/fifth_layout.rst, section 4). That
run wrote and checked the views (24 of 24), ran the whole ``signoff run
signoff/caf.toml --record``, which ended SIGNOFF PASS and wrote
``runs/signoff.csv``, and passed the project's own checks. The flow,
constraints, RTL and scripts of the release are those of 0014fd7; the
commits after it change only the record, the documents, the hand-off SDC
files regenerated from this layout and the empty ``signoff/pending``.

2. Release bars
===============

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

3. What is signed off
=====================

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
