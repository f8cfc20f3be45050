.. ============================================================================
.. verification.rst : bench, coverage and mutant results
.. ============================================================================

==================================
Bench, coverage and mutant results
==================================

The figures below come from the sign-off command run on commit 4519f37 with
the bench changes of this record and the uncommitted change of
``rtl/caf_window_rf.sv`` (read select registered once per slice group). Each
check was run with its own output folder, as listed in section 6.

1. Bench
========

The twelve runs of ``tb/caf_tb.sv`` listed in ``design.json`` pass in the
sign-off command's bench check (16 of 16 items, 6.95 s of simulation in
all, 3.89 s before the runs of section 2 were added). The workload run
prints ``FIGURE dwell_cycles 39847`` at ``D`` = 128 and three lanes. On
commit 637fdb1 the same twelve runs passed in ``gatesim`` on the
synthesized and the final netlists (whole sign-off run,
runs/first_layout.rst), which was not repeated for this record. ``make
lanes`` runs one dwell at ``LANES`` = 3, 4 and 5 against the model (review
R5): 176, 128 and 104 metric groups, 38,309, 29,128 and 24,552 cycles, and
no metric above lag +31. It failed, as it should, on a copy of the
expected records with one bit flipped in each.

``design.json`` allows twelve runs, and the sign-off command's bench check
runs only those. The new tests are therefore part of existing runs, which
call them after their own, except two that cannot be. These two form the
``[[extra_bench]]`` of ``signoff/caf.toml``, which the coverage and mutant
checks run but the bench check and a release do not. The tests added are
listed below with the run that holds them and the simulation time of one
run on this machine.

================  ==============================  ==========================================  =======
Test              Run                             Checks                                      Time
================  ==============================  ==========================================  =======
``reset_cross``   ``resets``, seed 8              each reset at every clk cycle of a read     0.4 s
                                                  and a write handshake
``reset_edges``   ``regreset``, seed 9            the first accesses after each reset, edge   0.15 s
                                                  by edge, and the first sync after rst_n
``ring_late``     ``arbiter``, seed 11            late and busy answers with the core clock   0.06 s
                                                  slowed, frames cut short upstream
``coef_stream``   ``chan_coef``, seed 2           16 coefficient writes while both paths      0.02 s
                                                  stream
``random_start``  extra bench, seed 15            both resets at the minimum length from a    0.13 s
                                                  random start, then each alone
``drops``         extra bench, seed 18            ``LIST_DROPS`` counts 66,304 drops and      21 s
                                                  holds at 0xFFFF
================  ==============================  ==========================================  =======

Every test can also run alone (``+test=reset_edges`` and so on). The
random start uses Verilator's ``+verilator+rand+reset+2`` and
``+verilator+seed+15``, so every flop, memory and unset bench variable
starts at random. All runs pass.

2. Reset tests
==============

The requirements ask for each reset alone in mid-traffic, an access in the
first cycle after each reset ends, the minimum lengths alone and together,
a random start state and each cycle of a transfer between the clocks. The
interface document, section 8, gives the minimum length of 320 ns (8
``ring_clk`` periods), and every reset pulse of the bench has exactly that
length. The table below maps each requirement to the runs that test it.

=========================  ==========================  ======  =================================================
Requirement                Runs                        Result  What is checked
=========================  ==========================  ======  =================================================
each reset alone in        ``resets``,                 pass    ``ring_rst_n``, ``rst_n`` and both with the
mid-traffic                ``random_start``                    stream, pending commands, an overrun flag and a
                                                               write cut by the reset. The ring reset keeps
                                                               every register, the status and a running dwell,
                                                               and the core reset restores every reset value.
                                                               Replay and record streams stop at ``rst_n`` and
                                                               run on through ``ring_rst_n``.
access in the first cycle  ``regreset``                pass    Byte 0 at ring edges 1 to 6 after ``ring_rst_n``
after each reset           (``reset_edges``)                   rises: nothing forwarded at edges 1 to 3, done
                                                               from edge 4. Start byte at ring edges 1 to 7
                                                               after ``rst_n`` rises: done or core in reset up
                                                               to edge 4, done from edge 5 (first done at edge
                                                               3). A write answered core in reset is not
                                                               performed. A sync at clk edges 1 to 6 after
                                                               ``rst_n`` rises is ignored up to edge 2 and taken
                                                               from edge 3.
minimum length, alone      all runs with a reset       pass    Every pulse is 320 ns, except one of 1.6 us in
                                                               ``regreset`` that checks the answers while
                                                               ``rst_n`` is held low.
minimum length, together   ``regreset``                pass    Both released together, ``rst_n`` released two
                           (``reset_edges``),                  ring periods first and ``ring_rst_n`` two ring
                           ``resets``                          periods first, with the first access checked at
                           (``reset_cross``),                  each edge. Both asserted at each clk cycle of a
                           ``random_start``                    handshake. Both 0 to 200 ns apart at power-up.
random start state         ``random_start``            pass    Every flop and memory random, both resets at the
                                                               minimum length 190 ns apart: every register at
                                                               its reset value, ring forwarding, channelizer
                                                               output. Then each reset alone from random
                                                               settings and a running dwell.
each cycle of a transfer   ``resets``                  pass    Each reset asserted at each of the 48 clk cycles
between the clocks         (``reset_cross``),                  from the start byte of a read and of a write,
                           ``regreset``, ``resets``            which spans the whole four-phase handshake. After
                                                               ``rst_n`` the answer is done with the read value
                                                               or core in reset with 0, and the register holds
                                                               its reset value. After ``ring_rst_n`` the bytes
                                                               forwarded before the cut are those of the frame,
                                                               and the register holds the old or the sent value,
                                                               the sent one if the answer was done.
                                                               ``regreset`` cuts every ring cycle of a frame and
                                                               ``resets`` 40 clk cycles after byte 4.
=========================  ==========================  ======  =================================================

In ``reset_cross`` with ``rst_n``, 43 of 48 reads and 42 of 48 writes were
answered done and the rest core in reset. With ``ring_rst_n`` alone every
read frame was cut, and all 48 writes were performed, because the core's
synchronizer keeps a request that was high at one of its clock edges.

3. Points once not covered
==========================

The four points that the previous record left open are handled as listed
below.

================================  ================  =========================================
Point                             Test              Outcome
================================  ================  =========================================
``LIST_DROPS`` saturation at      ``drops``         130 dwells with ``SCALE`` 0 and
0xFFFF                                              ``det_ready`` low. The count is checked
                                                    after every dwell (512n - 256, then
                                                    0xFFFF from dwell 129 on), then
                                                    ``LIST_COUNT`` 256, ``LIST_DROPPED``, the
                                                    clear by a write and the drain of the 256
                                                    kept records.
32-bit sample counter wrap        ``make wrap``     ring writer testbench at the frame
                                                    number wrap (41 of 41 cases) and a
                                                    proof that the frame count wraps
                                                    with the counter, see below
coefficient write while frames    ``coef_stream``   every frame is compared with the bench's
stream                                              reference, with the old set before the
                                                    write and the new set after it. A frame
                                                    whose samples span the write may mix the
                                                    two (interface section 9.1), so its values
                                                    are not judged.
ring node ``late`` and ``busy``   ``ring_late``     core clock at 60 ns: a read answered late
answers                                             with read data 0, a write answered late
                                                    and still performed. At 300 ns: the next
                                                    write and read are answered busy alone,
                                                    with read data 0, and the busy write is
                                                    not performed.
================================  ================  =========================================

The filter reads a tap as each sample enters, so the frames that can mix
are those with a sample in the write's window. The window is taken from 4
cycles before to 10 cycles after the ``clk`` count at the ring edge that
samples byte 4. The core writes 2 to 3 cycles after it sees the request
(interface section 2.2), at most 7 cycles after that edge with the
synchronizer, so the window holds a few cycles of margin. In
``chan_coef`` 54 of 330 frames fell in the windows of the 16 writes and 276
were checked.

``drops`` takes 21 s, three times the twelve runs together. Fewer dwells cannot
reach the limit, since a dwell gives at most 512 records and takes at
least 38,300 cycles. It is kept out of ``design.json``, so that ``gatesim``
does not repeat it at gate level.

The sample counter needs 2^32 accepted A samples, about 8.6 x 10^9 cycles,
to wrap, which no simulation of the block reaches. The frame numbers wrap
with it (29 bits, every 2^29 frames), and the ring writer chooses the start
frames and the timestamp by comparing them modulo 2^29, so the wrap matters
beyond ``SAMPLE_LO`` and ``SAMPLE_HI``. Two checks outside the sign-off bench
cover it, and ``make wrap`` runs both in 20 s from an empty ``build/wrap``,
the testbench's build included.

The testbench in ``tests/ring_writer`` drives ``caf_ring_writer`` alone
(Verilator 5.046) at the full frame rate of one frame per path every 16
cycles. Every frame carries its number in its bins, so each ring write names
its frame. The bench keeps unwrapped frame counts of its own, derives
``base``, both start frames and the timestamp from them by the rules of
specification section 5.2, and checks in every case ``base``, the first
frame of each ring, every write in order with its word address, the ring
contents at the end, no write after the capture completes, and
``cap_timestamp`` from the third cycle after the start. The newer path, the
phase between the paths and whether a frame is on the bus with the start
pulse vary from case to case. The cases are listed below, and all 41 pass
in 0.3 s.

====================================  ======  =========================================
Cases                                 Count   Situation and expected ``base``
====================================  ======  =========================================
``dD_P_start_PLACE``                  32      D = 0, 31, 32 and 128, the start of A or
                                              B (P) at 2^29 - 2, 2^29 - 1, 0 or 1
                                              (PLACE), each capture across the wrap
``sync_no_frames``                    1       no frame since the sync, 0
``sync_a_frames_only``,               2       one path has delivered frames 0 to 3
``sync_b_frames_only``                        since the sync and the other none, 4
``sync_a_top_b_none``,                2       one path has delivered frame 2^29 - 1
``sync_b_top_a_none``                         as a real frame and the other none, 0
``a_newer_at_wrap``,                  2       last frames 0 and 2^29 - 1, A or B
``b_newer_at_wrap``                           newer, 1
``a_newer_at_middle``,                2       last frames 2^28 and 2^28 - 1, A or B
``b_newer_at_middle``                         newer, 2^28 + 1
====================================  ======  =========================================

A case that misses on the RTL is kept and listed with its reason in
``tests/ring_writer/known_misses.txt``, and the target passes only when the
missing cases are exactly those listed. The list is empty, since no case
misses. The specification did not state the outcome when one path has
delivered frame 2^29 - 1 and the other none. Its section 5.2 now gives
``base`` 0 there, the frame that comes next and what the RTL does, along
with the range in which the comparison is exact.

The proof in ``tests/frame_count`` takes ``caf_ingress``, ``caf_pfb`` and
``caf_fft8`` connected as in ``caf.sv``, with free valids and sync in every
cycle, ``rst_n`` low in the first step and free after it, and the sample
values and coefficients tied to 0, since they do not reach the numbering.
It is run by SBY 0.68 with the smtbmc engine on Z3 (k-induction, depth 12,
4 s). It proves that every A frame leaves on the frame bus with the number
that the sample counter gives, the counter's upper 29 bits minus 1 as read
with the frame's last sample at the slot stage, where the counter is a
multiple of 8. It also proves that the frames of each path step by one
modulo 2^29, from 2^29 - 1 to 0 in particular, and that the first frame
after a sync is frame 0. Seven further assertions hold the design's state
to the harness, so that the induction closes. A second task is a cover,
started by the script in the state of 2^32 - 4 A samples since the sync,
four samples into frame 2^29 - 1 of both paths with the pipeline empty. It
reaches frame 2^29 - 1 followed by frame 0 on both paths at step 33, with
every assertion holding along the trace (8 s).

``make wrap-fail`` plants each fault below in a copy of the RTL under
``build/wrap`` and passes only when each is rejected. It passed in 75 s.

====================================  ===============================================
Fault                                 Rejected by
====================================  ===============================================
``newer_a`` as a signed compare of    testbench, 2 cases miss (both middle cases)
the two last frames
``newer_a`` as a plain compare        testbench, 7 cases miss (the wrap order
                                      cases, three starts at 1, the sync cases
                                      with one path only)
no-frame value 0 instead of all ones  testbench, 3 cases miss (no frame since
                                      the sync, and a path at 2^29 - 1 with
                                      the other at none)
start frame matched by ``>=``         testbench, 10 cases miss
instead of ``==``
B start one frame late                testbench, 24 cases miss
timestamp from B's start frame        testbench, 26 cases miss (timestamp only)
A ring written after it is full       testbench, all 41 cases miss (order check)
frame count saturating at 2^29 - 1    proof, induction counterexample at
                                      ``count_b_follows``, and cover, wrap
                                      not reached in 40 steps
frame count wrapping at 2^28          proof, induction counterexample
frame count stepping on frames of     proof, induction counterexample
both paths
sample counter restarting at 0        proof, counterexample from reset at step 4
instead of 1
====================================  ===============================================

The block level at the wrap stays uncovered. ``SAMPLE_HI``, ``TIME`` and
the record bits 63:32 copy the counter and the timestamp bit for bit in
``caf_regs`` and ``caf_cfar``, and ``chan`` checks the carry into bit 16 and
the ``SAMPLE_HI`` latch past 65,536, but no run takes them across the wrap.
The harness drives the units' reset directly, without the core reset
synchronizer. Path B has no sample counter, so its frame numbers are
checked for the step, the wrap and the restart only. The start state of
the cover is argued from the design, not reached from reset, and the three
proof faults that are rejected by an induction counterexample have no trace
from reset, since their effect lies 2^28 or more frames deep or needs a B
frame beyond depth 12. Two paths whose last frames lie 2^28 or more apart
are outside the specified range and not tested.

The frames cut short upstream give the following answers at the specified
clocks. After a frame that ends at its start byte and 4 idle cycles, the
next frame was answered done in all 8 trials, and the cut access was
performed. With ``rst_n`` asserted at each of 24 clk cycles after byte 4
of the cut write, the next frame was answered core in reset every time and
the written tap held its reset value.

4. Checks seen to fail
======================

Each new check was run once against a fault planted in a temporary copy of
``rtl/`` outside the repository, built with the final bench. Every fault
is switched on by its own plusarg, so one build serves several, and with no
fault switched on the runs ``chan_coef``, ``resets``, ``regreset``,
``arbiter`` and ``random_start`` pass on that copy. The faults and the
checks that caught them are listed below.

======================================  ================  ==============================================
Fault                                   Test              Failure seen
======================================  ================  ==============================================
``current_q`` set at byte 0 (the        ``ring_late``     write behind an open access answered 0x05,
mutant survivor)                                          expected busy alone
``late_q`` never set                    ``ring_late``     late read answered done with 0x00F1, late
                                                          write answered with no status bit
byte position reset to 0, so the        ``reset_edges``   frames at ring edges 1 to 3 after
node waits for no idle cycle                              ``ring_rst_n`` forwarded, and a write at edge 3
                                                          performed
ring node starts an access without      ``reset_edges``   answers 0x03 at edge 2 after ``rst_n``, and
the core's ready                                          writes answered core in reset performed
sample input registers without reset    ``reset_edges``   a sync at edge 2 after ``rst_n`` taken, so
                                                          channelized frames come with none due
ring node never abandons an access      ``reset_cross``   reads cut by ``rst_n`` answered late, and a
when the core enters reset                                write performed after the reset
filter taps taken once per A frame      ``coef_stream``   16 frames after the write windows do not
                                                          match the new set (run alone, since the
                                                          programmed set of ``chan_coef`` fails first)
``SCALE`` without reset                 ``random_start``  ``SCALE`` read 0x5E after the random start,
                                                          expected 0x1A
``LIST_DROPS`` without its saturation   ``drops``         0x0100 after dwell 129 and 0x0300 after dwell
                                                          130, expected 0xFFFF
held write data cleared by              ``reset_cross``   a write cut by ``ring_rst_n`` 8.5 ns after
``ring_rst_n``                                            byte 4 left 0x0000, neither the old nor the
                                                          sent value
``COEF12`` without reset                ``reset_cross``   ``COEF12`` kept after ``rst_n`` and after both
                                                          resets
byte position kept after a frame cut    ``ring_late``     the frame after a cut frame forwarded
short                                                     undecoded, in both cut-frame groups
bench expecting 0xFE as the forwarded   ``reset_cross``   ``byte 0 forwarded as 0xff, expected 0xfe``
byte 0 of a cut frame                                     in the ``ring_rst_n`` and both-reset groups
======================================  ================  ==============================================

The last row is a deliberately wrong expected value in a temporary copy of
the bench, since a forwarding fault in the RTL fails every frame before
the cut frames are judged. With this set every group of the new tests has
failed once. A core request synchronizer without reset was also tried and
passed every test, as it should: a reset of the minimum length clears the
request before the core leaves reset (interface section 8.1).

The first version of ``coef_stream`` failed on the unchanged RTL, through
an error of the bench's model. Its window counted only the frame's last
sample, and a frame whose first samples came before the write was judged
against the new set.

5. Coverage and mutants
=======================

Coverage over all runs is 99.8% of lines (1170 of 1172) and 99.6% of
branches (485 of 487), the same by the twelve runs alone. The points not
reached are the ``test_mode`` path of ``caf_reset_sync`` and the default
item of the dwell state machine in ``caf_search_ctrl``, which no state
code reaches. The ring node's ``late`` and ``busy`` answers are now
covered.

Mutants: 28 of 30 over all modules (2 more proved equivalent) and 18 of
20 in control logic, the same by the twelve runs alone. The ring node's
``current_q`` set at byte 0, judged unreachable in the previous record, is
now caught by ``arbiter``. With the core clock at 300 ns the access of one
frame is still open at the next, and the mutant then answers that frame
0x05 (done and busy) instead of busy alone.

At the specified clocks no input sequence reaches it. The mutant changes an
answer only while the request of an earlier frame is still high after the
next frame's byte 0. By the crossing's cycle counts, at 7.5 ns and 40 ns
the request falls at most 4 ring
cycles after the start byte, whether the acknowledge completes it or a core
reset abandons it. A frame cut at its start byte is followed by at least 4
idle cycles, so the next byte 0 comes 5 cycles after the start byte or
later, and a ring reset clears the request at once. The ``ring_late``
sweeps of frames cut upstream and of ``rst_n`` after a cut write confirm
that the next frame is then answered done or core in reset, never busy.

The survivors below remain.

=====================================  =====================================
Survivor                               Reason
=====================================  =====================================
``caf_det_list``: ``evt_list_drop``    with the clock running in reset the
never reset                            flop loads 0 on the first edge, and
                                       its user is held in reset meanwhile
``caf_ingress``: ``b_window_q`` never  same as above
reset
``caf_search_ctrl``: ``b_read_1`` and  the extra window writes hold B words
``b_read_3`` stuck at 1                255 and 256, read only by lanes
                                       above lag +31, whose metrics are
                                       masked
=====================================  =====================================

The mutant check took 462 s at three jobs, against 246 s before. The extra
bench is built a second time by the coverage and by the mutant check, and
``drops`` runs once for every survivor.

6. Commands
===========

Each check was run as ``signoff run signoff/caf.toml --only CHECK -j 3
--out /var/cache/caf-tests/CHECK``, which empties its own folder first. The
results are listed below.

==========  ======================================  ===========================
Check       Result                                  Time
==========  ======================================  ===========================
design      PASS, 14 of 14 items                    1 s
bench       PASS, 16 of 16 items                    35 s, build included
coverage    PASS, 3 of 3 items                      100 s
mutants     PASS, 2 of 2 items                      462 s
==========  ======================================  ===========================

7. Not covered
==============

* The wrap at block level, and the other points listed at the end of
  section 3.
* Scan shift and capture in the bench (the shift simulation of
  ``make scan-sim`` covers the chains on the netlist).
* The release of a reset synchronizer that misses the first edge. In RTL
  simulation the release always meets it, so the case of interface section
  8.3 in which a frame at the fourth edge is ignored is not reached.
* A reset held low from time zero: flops behind a closed clock gate never
  see an edge of their asynchronous reset in Verilator, so the benches
  start with both resets high. Silicon and four-state simulation are not
  affected.
* ``drops`` and ``random_start`` are run by the coverage and mutant checks
  only. The bench check and a release run the twelve runs of
  ``design.json`` alone.

8. Weaknesses found
===================

The assertions in ``caf.sv`` and ``caf_search_ctrl.sv`` have no reset term,
so they fail from a random start before the first reset
(``ring_read_exclusive`` at 4 ns). ``random_start`` holds them off with
``$assertoff`` until both resets have acted. The design's function is not
affected.

The early frames of ``resets`` and ``regreset`` do not start in the first
ring cycle of the released node. The frame cut by the reset still sends its
idle cycles, which often run past the release. ``reset_edges`` places byte
0 by edge count instead.

After a write cut by ``rst_n``, ``resets`` accepts the sent value in
``DELAY`` as well as the reset value, although interface section 9.2
allows only the reset value. ``reset_cross`` checks the reset value
alone.

No RTL fault was found.
