.. ============================================================================
.. verification.rst : bench, coverage and mutant results
.. ============================================================================

==================================
Bench, coverage and mutant results
==================================

1. Bench
========

The twelve runs of ``tb/caf_tb.sv`` pass in the sign-off command's bench
check on commit 637fdb1 (``make function``, 7.9 s of simulation in all).
The workload run prints ``FIGURE dwell_cycles 39847`` at ``D`` = 128 and
three lanes. The same runs pass in ``gatesim`` on the synthesized and the
final netlists (whole sign-off run, runs/first_layout.rst). ``make lanes``
runs one dwell at ``LANES`` = 3, 4 and 5 against the model (review R5): 176,
128 and 104 metric groups, 38,309, 29,128 and 24,552 cycles, and no metric
above lag +31. It failed, as it should, on a copy of the expected records
with one bit flipped in each.

2. Coverage and mutants
=======================

Lines 99.5% and branches 99.2%. The points not reached are the
``test_mode`` path, the ring node's ``late`` and ``busy`` answers and one
start-frame branch of the ring writer.

Mutants: 27 of 30 over all modules and 18 of 20 in control logic. The
``frac`` run was changed so that B leads A by 41 samples, which catches the
ring writer's B-frame tracking stuck at 1. The survivors below are judged
unreachable by a test at the specified clocks:

=====================================  =====================================
Survivor                               Reason
=====================================  =====================================
``caf_det_list``: ``evt_list_drop``    with the clock running in reset the
never reset                            flop loads 0 on the first edge, and
                                       its user is held in reset meanwhile
``caf_ingress``: ``b_window_q`` never  same as above
reset
``caf_ring_node``: ``current_q`` set   matters only if an access is still
at byte 0                              open when the next frame starts,
                                       which cannot happen at the specified
                                       clocks
``caf_search_ctrl``: ``b_read_1`` and  the extra window writes hold B words
``b_read_3`` stuck at 1                255 and 256, read only by lanes
                                       above lag +31, whose metrics are
                                       masked
=====================================  =====================================

3. Not covered
==============

* Scan shift and capture in the bench (the shift simulation of
  ``make scan-sim`` covers the chains on the netlist).
* The ring node's ``late`` and ``busy`` answers, LIST_DROPS saturation at
  0xFFFF, the 32-bit sample counter's wrap, and a coefficient write while
  frames stream.
* A reset held low from time zero: flops behind a closed clock gate never
  see an edge of their asynchronous reset in Verilator, so the benches
  start with both resets high. Silicon and four-state simulation are not
  affected.
