.. ============================================================================
.. specification.rst : Runoff-CAF block specification
.. ============================================================================

=====================================
Runoff-CAF block specification
=====================================

1. Overview
===========

Runoff-CAF is a two-path channelized cross-ambiguity detector, hardened as
one flat IHP SG13G2 macro named ``caf``. It takes one transponder seen
through two satellites (paths A and B) and finds emitters by their
differential time and frequency offset.

Samples of paths A and B enter on the west edge at half the core clock. A
shared polyphase channelizer splits each path into 8 channels and streams
them east with a fixed latency. A dwell captures channel samples of both
paths into four sample rings, then ``LANES`` correlator lanes search 8
channels by 64 lags, a cell-averaging CFAR detector thresholds the lag
metrics of each channel, and detections are queued in a list memory and
streamed east. A replay engine streams one channel and its two neighbours
of both paths from the rings on request. A daisy-chained register ring on
the north edge, clocked by its own clock, configures the block and reads
its status.

In words, the data flow runs west to east through the middle of the die:
input registers, channelizer, ring writer, window register file and lanes,
CFAR, detection list, east output registers. The four ring SRAMs lie in two
strips along the north and south edges with their pins facing the middle,
and the list SRAM lies in the middle band near the east edge (section 9).

All arithmetic is two's complement. Every requantization rounds half up and
saturates, as defined in section 4.1. The reference model reproduces every
output of the block bit for bit.

Ports, registers, the ring frame, the stream handshakes, the behaviour of
each port in reset and the outcome of every conflict are specified in the
interface document (Runoff-CAF interface). The unit interfaces are in the
unit document (Runoff-CAF unit interfaces).

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has two functional clocks.

=============  ===========  ==================================================
Clock          Period       Use
=============  ===========  ==================================================
``clk``        7.5 ns       everything except the ring node
``ring_clk``   40 ns        ring node only, asynchronous to ``clk``
=============  ===========  ==================================================

In the ``shift`` mode both clocks run at 40 ns. The setup uncertainty is
225 ps on ``clk`` and 1 ns on ``ring_clk``, the hold uncertainty 50 ps on
both, and the paths are derated by 5% (on-chip variation).

Register accesses cross between the two domains by a four-phase request and
acknowledge through two-stage synchronizers. The address, write data and
read data are held in registers while the handshake is open, and each
receiver copies them in the first cycle that it sees the synchronized edge.

2.2 Resets
----------

``rst_n`` and ``ring_rst_n`` are active low. Each asserts asynchronously and
is released through a two-stage reset synchronizer of its own clock.
``rst_n`` clears the core and ``ring_rst_n`` the ring node. The held
address, write data and read data registers of the register crossing are
never reset, and SRAM contents are not reset. A ring access cut by either
reset either completes with the values that were sent or is never
performed. It is never performed with other values. The minimum length of
each reset, what it clears port by port, and how the first accesses after a
reset are answered are given in section 8 of the interface document.

2.3 Modes
---------

The block has two modes, set by two ports.

==========  ===========  ===============  ====================================
Mode        ``scan_en``  ``test_mode``    Use
==========  ===========  ===============  ====================================
``func``    0            0                normal operation
``shift``   1            1                scan shift at 40 ns
==========  ===========  ===============  ====================================

Scan is described in section 12.

3. Units and size
=================

3.1 Units
---------

The block is divided into the units below, one module per file. The planned
cells are the estimates made before design at ``LANES`` = 4. The
synthesized cells and flops are from the flow's synthesis of the
``LANES`` = 3 netlist (synthesis statistics report of the current flow run),
each unit with its clock gates, synchronizers and stream buffer, and the
cell counts include the buffers and ties that synthesis left.

======================  =================  ===========  =============  =======
Unit                    Module             Planned      Synthesized    Flops
======================  =================  ===========  =============  =======
ingress                 caf_ingress        700          480            162
polyphase filter        caf_pfb            7,000        15,065         1,365
8-point transform       caf_fft8           4,000        11,728         1,619
ring writer             caf_ring_writer    1,200        2,739          376
replay                  caf_replay         1,000        2,571          244
window register file    caf_window_rf      2,600        3,706          463
lane (each of 3)        caf_lane           1,800        3,356          279
sequencer               caf_search_ctrl    800          1,200          195
CFAR                    caf_cfar           4,500        4,397          1,576
detection list          caf_det_list       900          1,835          296
registers               caf_regs           2,000        3,288          632
ring node               caf_ring_node      400          389            82
SRAM wrapper (each, 5)  caf_sram_256x64    none         277            65
reset synchronizers     caf_reset_sync     none         14             4
top level               caf                none         109            0
total                                      32,300       58,974         8,176
======================  =================  ===========  =============  =======

The lanes, the CFAR, the replay engine and the coefficient bank are clock
gated (seven gates at ``LANES`` = 3). The SRAMs, clock gates, synchronizers
and reset synchronizers sit behind the wrappers ``caf_sram_256x64``,
``caf_clock_gate`` (on ``sg13g2_slgcp_1``), ``caf_sync`` and
``caf_reset_sync``.

3.2 Memories
------------

The block contains five ``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros of the
PDK (784.48 x 118.78 um each, 465,903 um2 together), each behind
``caf_sram_256x64``. The instances are ``u_ring_a0``, ``u_ring_a1``,
``u_ring_b0``, ``u_ring_b1`` and ``u_list``. All pins lie on one long edge
on Metal2, with the clock and address at its centre. The macro blocks
Metal1 to Metal3 and part of Metal4, where its supply pins run. Its
clock-to-data time at the slow corner is 5.15 to 5.46 ns (the kit's slow
Liberty view), so the wrapper registers the read data in flops at the macro
edge with only their load select in front. A read with the address in cycle
``t`` gives the data in cycle ``t + 2``. The BIST pins are tied inactive,
the byte mask is all ones and ``A_DLY`` is tied to 1.

3.3 Sizing
----------

``LANES`` was set at the first synthesis to the value whose cell count
comes nearest the 32,000-instance estimate. The count is the sign-off
``logic_cells`` figure (buffers and ties aside) of the flow's synthesis with
ABC's buffers removed. The figures of that synthesis at each lane count are
listed below.

==========  ============  ===========  =======================================
``LANES``   Logic cells   Registers    Search cycles
==========  ============  ===========  =======================================
3           55,438        8,176        34,156
4           59,028        8,412        24,972
5           63,152        8,816        20,396
==========  ============  ===========  =======================================

Every value is well above the estimate, so ``LANES = 3`` is the design's
value and the block's size is about 55,000 cells plus the five SRAMs. The
40,000-cycle dwell is promised for ``D`` from 0 to 128. Above that the
dwell takes the time given by the formula of section 8. The locked limit of
64,000 cells is a ceiling and not a size to reach.

4. Channelizer
==============

4.1 Number formats
------------------

Two operations are used at every requantization:

* ``rhu(x, s)``: round half up by ``s`` bits, ``floor((x + 2**(s-1)) / 2**s)``.
* ``sat(x, n)``: clamp to the signed ``n``-bit range ``-2**(n-1)`` to
  ``2**(n-1) - 1``, or for an unsigned result to ``0`` to ``2**n - 1``.

4.2 Ingress and sample numbering
--------------------------------

Each path delivers a 10-bit complex sample (``smp_x_i``, ``smp_x_q``) with a
valid. A path may assert its valid at most every second cycle. A valid in
the cycle right after an accepted valid of the same path is dropped and sets
the ``OVERRUN`` flag.

``smp_sync`` is sampled with the samples. A sync in cycle ``t`` defines
sample 0 of each path as that path's first sample whose valid is asserted in
cycle ``t`` or ``t + 1``. Both paths then number their samples 0, 1, 2 and so
on, and frame ``m`` of a path holds its samples ``8m`` to ``8m + 7``. A path
with no valid in the two cycles stays unsynchronized until the next sync,
ignores its samples (they do not enter its filter history) and sets
``SYNC_MISS``. The overrun rule is applied before the sync window, so a
dropped valid never becomes sample 0. The 32-bit sample counter holds the
number of A samples accepted since the sync modulo ``2**32``. It returns to
0 every ``2**32`` A samples (64.6 s at 66.5 MS/s), when the last sample of
frame ``2**29 - 1`` is accepted, and reads ``8m + 1`` once the first sample
of frame ``m`` has been accepted (frame numbers, section 5.2).

After ``rst_n`` the block ignores both sample inputs until the first sync.
A sync while synchronized discards the partial frame of each path (the
samples stay in the filter history) and restarts the numbering. A sync
during a capture aborts the dwell (section 5.2).

The ingress gives path A the even cycle and path B the odd cycle of a fixed
two-cycle slot, so the filter takes one sample per cycle. A sample accepted
in the other path's slot waits one cycle and is marked, and the output
stage gives that cycle back, so the latency does not depend on the phase of
the two valids.

4.3 Polyphase filter
--------------------

The filter has 32 taps ``h[0]`` to ``h[31]`` (16-bit signed, registers
``COEF0`` to ``COEF31``). For frame ``m`` of a path, with ``s[j] =
x[8m + 7 - j]``, where ``s[0]`` is the frame's last sample and ``s[j]`` the
``j``-th sample of the path accepted before it (across a sync, and zero
before the first sample accepted after ``rst_n``), the branch outputs for
``k = 0`` to 7 are::

    S[k] = h[k]*s[k] + h[k+8]*s[k+8] + h[k+16]*s[k+16] + h[k+24]*s[k+24]
    v[k] = sat(rhu(S[k], 9), 16)

applied to I and Q separately (``S`` is exact, at most 28 bits). The filter
history is cleared by ``rst_n`` only.

4.4 8-point transform
---------------------

The channel outputs are ``X[c] = sum over k of v[k] * exp(+2 pi i c k / 8)``,
computed exactly as follows, with ``R(x) = floor((181*x + 128) / 256)``
and ``j*(a + ib) = -b + ia``::

    a[k] = v[k] + v[k+4],  b[k] = v[k] - v[k+4]          k = 0..3
    b'[0] = b[0]
    b'[1] = R(br1 - bi1) + i R(br1 + bi1)
    b'[2] = j * b[2]
    b'[3] = R(-br3 - bi3) + i R(br3 - bi3)
    c0 = a0 + a2,  c1 = a1 + a3,  d0 = a0 - a2,  d1 = j*(a1 - a3)
    e0 = b'0 + b'2, e1 = b'1 + b'3, f0 = b'0 - b'2, f1 = j*(b'1 - b'3)
    X0 = c0 + c1, X4 = c0 - c1, X2 = d0 + d1, X6 = d0 - d1
    X1 = e0 + e1, X5 = e0 - e1, X3 = f0 + f1, X7 = f0 - f1

No step loses range (``X`` fits 20 bits). The channelized output is
``Y[c] = sat(rhu(X[c], 7), 12)`` for I and Q. Channel ``c`` is centred on
``c/8`` cycles per sample, so channels 4 to 7 are the negative frequencies
and channel 0 and channel 7 are neighbours.

4.5 Latency
-----------

Each path's frames leave on that path's own east port, one channel every
second cycle, channel 0 first. The latency ``L`` is counted from the clock
edge that samples a frame's last input sample at the west pins to the edge
after which channel 7 of that frame is driven at the east pins. ``L`` is a
constant of the design, equal for every frame of both paths whatever the
phase of the two valids, and at most 42. The design's value is ``L = 27``,
made up as follows.

========================================================  ========
Stage                                                     Cycles
========================================================  ========
slot register (the input register samples at edge e)      1
polyphase filter: operands, products, sum and saturation  3
transform: first butterflies, second butterflies, frame   3
path alignment slot                                       1
channel register                                          1
transport towards the east edge                           3
output register                                           1
channels 1 to 7, two cycles each                          14
total, against 42 allowed                                 27
========================================================  ========

The 15 cycles left against the limit are margin that the design does not
take up, since ``L`` is fixed and the recorder relies on it. The port-level timing of the stream is
given in section 5 of the interface document.

4.6 Default coefficients
------------------------

``rst_n`` loads a Hann-windowed sinc prototype,
``h[j] = round(16384 * (0.5 - 0.5 cos(2 pi (j + 0.5) / 32)) * sinc((j - 15.5) / 8))``:

====  ======  ======  ======  ======  ======  ======  ======  ======
j     +0      +1      +2      +3      +4      +5      +6      +7
====  ======  ======  ======  ======  ======  ======  ======  ======
0     -1      -34     -152    -372    -650    -873    -866    -432
8     596     2301    4640    7431    10364   13057   15120   16240
16    16240   15120   13057   10364   7431    4640    2301    596
24    -432    -866    -873    -650    -372    -152    -34     -1
====  ======  ======  ======  ======  ======  ======  ======  ======

A coefficient write takes effect in the filter in the next cycle. Frames in
flight during the write can mix the old and new value.

5. Dwell
========

5.1 Commands and ring arbitration
---------------------------------

A dwell and a replay are started by writing 1 to ``CONTROL.DWELL`` or
``CONTROL.REPLAY``. The settings that a command uses (``DELAY`` and
``SCALE`` for a dwell, ``REPLAY.CHANNEL`` and ``REPLAY.LAG`` for a replay)
are copied into working registers of that command when it is accepted, so a
later register write applies to the next command. The rings are shared by
the capture, the search and the replay through one arbiter, and a ring is
never read and written in the same cycle. A dwell start during a dwell is
refused, a replay request while a replay runs or waits is refused, and a
waiting replay is served before a waiting dwell. The outcome of each
command in each state is given in section 9 of the interface document.

Rings-valid is cleared by ``rst_n`` and by every capture start, and is set
when a capture completes, at the ``clk`` edge given in section 5.2. A
replay while it is clear is refused, so a replay never reads words that the
last capture did not write.

5.2 Capture
-----------

A dwell captures 192 channel samples of path A (ring words ``n = 0..191``)
and 255 of path B (``j = 0..254``). At the start, ``base`` is the lowest frame
number that neither path has yet delivered to the rings' writer. For
``D >= 32`` A starts with frame ``base`` and B with frame ``base + D - 32``.
For ``D < 32`` B starts with frame ``base`` and A with ``base + 32 - D``. The
dwell's timestamp is the number of the first sample of A's first frame
(8 times its frame number). It is latched at the start and is not changed
by a later sync.

Frame numbers are 29 bits wide, so frame ``m`` of a path carries the number
``m`` modulo ``2**29``. Both paths step from ``2**29 - 1`` to 0 without a
sync, in the same frame as the sample counter's wrap, and the numbers above,
the start frames included, are taken modulo ``2**29``. A capture can span the
wrap, and its ring words then hold consecutive frames (``2**29 - 1`` in one
word, 0 in the next). ``base`` follows from the last frame that each path
has delivered since the sync. A path that has delivered none counts as
having delivered frame ``2**29 - 1``, the newer of the two last frames is
the one ahead modulo ``2**29``, and ``base`` is the frame after it. This is
exact while the two last frames lie less than ``2**28`` frames apart, which
holds while both paths deliver samples, because they run at the same rate.
A path that has delivered frame ``2**29 - 1`` as a real frame therefore
gives ``base`` = 0, whether or not the other path has delivered a frame
since the sync.

The timestamp is 8 times A's start frame modulo ``2**32``, so it wraps with
the sample counter. A timestamp names the dwell's start only within one
period of ``2**32`` samples, and the recorder must extend it with its own
count of wraps since the last sync (for example by counting the channelized
A frames, ``2**29`` frames a wrap).

Ring word layout: ``u_ring_x0`` holds channels 0 to 3 and ``u_ring_x1``
channels 4 to 7, at the address of the time index. A channel's 16-bit value
is ``{I[7:0], Q[7:0]}`` with ``I = sat(rhu(Y_I, 4), 8)`` and likewise Q, and
bit ``b`` of channel ``4s + k`` is word bit ``4b + k``. This interleaving
makes a channel select a local 4:1 multiplexer at the SRAM edge.

A sync during the capture aborts the dwell: rings-valid stays clear,
``CAPTURE_ABORTED`` is set and no search runs. The sync takes effect at the
writer when its marker has passed the channelizer, 8 cycles after the sync
is registered, so a capture started in those 8 cycles is aborted as well.
Counted from the ``clk`` edge that samples the capture's last sample (B's
last captured sample, or A's where path A runs behind), a sync sampled up
to 4 edges later aborts the dwell, and one sampled 6 or more edges later
does not. At 5 edges the outcome depends on the slot phase and is free.
Rings-valid and ``TIME`` change at the 14th or 15th edge after that sample.

5.3 Search
----------

Lag ``L`` (-32 to +31) pairs A word ``n`` with B word ``n + L + 32``. The
search takes channels 0 to 7 in order and, in each, lag groups of ``LANES``
consecutive lags from -32 up. Lanes of the last group above +31 make no read
and write no metric. In a group, each cycle reads one A word and one B word,
writes one entry of each into the window register file, and every lane
multiplies the broadcast A operand by its own lagged B operand. Each lane
computes, for ``n = 0..191``::

    p[n]  = a[n] * conj(b[n + L + 32])        re = ar*br + ai*bi, im = ai*br - ar*bi
    C[k]  = sum of p[n] for n = 16k .. 16k+15        k = 0..11
    M[k]  = max(|Cr|, |Ci|) + floor((min(|Cr|, |Ci|) + 1) / 2)
    M16   = sat(rhu(M[k], 3), 16)                    unsigned
    metric = sum of M16 over k = 0..11                20 bits unsigned

The window register file holds 24 entries of 16 bits (8 A entries, 16 B
entries) with two write ports and ``LANES + 1`` read ports. A written entry
is readable in the next cycle, and a read goes from the address register to
the lane's operand register in one cycle. The file is built in 16 bit
slices, each holding the 24 storage flops of one bit, its read multiplexers
and the operand register of every port for that bit, with one A operand
register shared by all lanes. The slices are laid out four by four (bit
``b`` in column ``b mod 4`` and row ``b / 4``), and each quadrant of four
slices has its own copy of the read address registers (the A entry and
every lane's B entry). A copy therefore drives 4 slices instead of 16. With
one shared copy the placement repair built the fanout of a B entry bit as a
chain of seven buffers, 6.0 ns long (review finding R16). The copies load
the same address in the same cycle, so the function is unchanged.

On the 3a351e7 layout the three longest read address nets still routed
408.6 to 429.1 um: each joins 9 pins spread over up to 156 by 113 um, and
the router's tree over them is longer than the limit. The ECO clock stage
(section 10) therefore splits every read address net longer than 350 um
routed: a ``buf_2`` drives the loads farthest from the net's driver, and
how many loads it takes and where it stands are chosen so that the longer
of the two nets is shortest by a rectilinear spanning tree estimate
(``flow/read_net_split.tcl``). The paths through these nets have about
4 ns of setup slack at slow, so the buffer's delay does not bind. On the
0014fd7 layout 24 nets were split and the longest read address net routes
349.0 um (runs/fifth_layout.rst).

6. CFAR and detection list
==========================

For each channel, cell ``i = L + 32`` holds the metric of lag ``L``. The left
sum ``SL`` adds cells ``i-10`` to ``i-3`` and the right sum ``SR`` cells
``i+3`` to ``i+10``. The reference sum is ``SL + SR`` for ``10 <= i <= 53``,
``2*SR`` for ``i < 10`` and ``2*SL`` for ``i > 53``. A detection is recorded
when ``256 * metric[i] > SCALE * sum``, with ``SCALE`` unsigned, 4 fraction
bits. Records are written in channel order and, within a channel, in lag
order. The CFAR buffers one channel's 64 metrics and tests them while the
lanes work on the next channel.

A tested cell reaches the list four cycles later: the reference sum, two
stages for the product ``SCALE * sum`` (four products of 2 scale bits, then
two of 4 bits) and the compare. The product was one stage until the
9c48141 layout, where it missed setup by 0.394 ns at the slow corner.

A record holds the dwell's timestamp, the channel, the lag and the metric
in one 64-bit word (interface section 6). The list memory holds 256 records
as a queue. A record that finds the queue full is dropped,
``LIST_DROPPED`` is set and ``LIST_DROPS`` counts it.

7. Replay
=========

A replay of channel ``c`` with lag ``L`` streams 384 beats, alternating path
A and B for ``n = 0..191``: beat ``2n`` (``rpl_path`` 0) carries A word ``n``,
beat ``2n+1`` (``rpl_path`` 1) B word ``n + L + 32``. ``rpl_data[15:0]`` is
channel ``c-1``, ``[31:16]`` channel ``c`` and ``[47:32]`` channel ``c+1``,
modulo 8. ``rpl_last`` marks beat 383. The replay reads the rings only as
fast as the stream is accepted, so a stalled stream holds the rings.

8. Throughput
=============

The dwell time from the start to the last record written is about
``16*(max(D, 32) + 223) + 8*ceil(64/LANES)*(191 + LANES) + 100`` cycles: a
lag group takes 192 cycles of products and ``LANES - 1`` cycles of window
refill, and groups follow each other without a gap. The capture waits for
B's samples in real time, 16 cycles for each channel sample. The 40,000-cycle
dwell is promised for ``D`` from 0 to the largest delay given in section
3.3. ``DWELL_CYCLES`` counts the cycles in which ``DWELL_BUSY`` is high and
is updated at the end of every dwell, an aborted one included.

The parts of the dwell at ``LANES`` = 3 (22 lag groups per channel) are
listed below.

==============================================  =============================
Part                                            Cycles
==============================================  =============================
capture, ``16 x (max(D, 32) + 223)``            4,080 for D up to 32,
                                                5,616 at D = 128
search, ``8 x 22 x 194``                        34,144
CFAR of the last channel, list write            about 100
dwell, against 40,000 allowed                   38,324 for D up to 32,
                                                39,860 at D = 128
==============================================  =============================

The formula stays within 40,000 cycles up to ``D`` = 136, so the promise
to ``D`` = 128 keeps 140 cycles of margin. The workload run of the testbench
(``+test=workload``, ``D`` = 128) measures the dwell from the first clock
edge after the ring edge that samples byte 4 of the ``CONTROL`` write to
the edge that accepts the last record at ``det_*``, and prints it as
``FIGURE dwell_cycles N``. On the current RTL, in the bench group of the
sign-off command, it printed 39,847.

9. Floorplan
============

9.1 Outline
-----------

The outline is a rectangle at 1.6:1, long side east-west, sized for a
starting utilization of 53%. The die is the outline that the LEF hands off,
so the die is sized first and the core is derived from it with a margin of
17.5 um on each side for the power ring. The floorplan hook
(``flow/floorplan_size.tcl``) removes ABC's buffers, replaces the flops by
scan flops, sums the cell and macro areas, and solves
``(1.6 H - 2 m)(H - 2 m) = (cells + macros) / 0.53`` for the die height
``H`` with ``m`` = 17.5 um. The core edges are then put on the site grid
(0.48 um by 3.78 um).

The figures below are from the floorplan log of the flow run of commit
d7203d3, on the synthesized ``LANES`` = 3 netlist of the frozen RTL.

===============================  ============================================
Item                             Value
===============================  ============================================
scan flops                       8,176
instances                        55,361
standard-cell area               939,573 um2
macro area                       465,903 um2
core target                      2,651,840 um2
die                              2105.36 x 1315.85 um (1.6000)
core                             17.76, 18.90 to 2087.52, 1296.54 um
core area                        2,644,408 um2
utilization                      53.1%, 54% after the tie cells are added
===============================  ============================================

The RTL was frozen at commit 637fdb1, so this outline, 2105.36 x
1315.85 um, is the block's outline. The flow keeps it (``CAF_DIE_SIZE``)
and reports the die that the netlist alone would give. After the window
file's address copies (section 5.3) the netlist has 8,221 scan flops and
942,753 um2 of cells, which alone would give 2107.68 x 1317.30 um, and the
frozen outline holds it at 53.3%. A later RTL change needs a reason from
a report, a review finding or a failing test, and the outline stays.

9.2 Macro placement
-------------------

The SRAMs form two strips along the north and south edges, so that the
west-to-east sample flow runs through an unobstructed middle band, and each
faces the band with its pins. ``flow/macros.tcl`` places them by query, with
a halo of 4 um. The positions below are the lower-left corners from the
same floorplan log.

=============  ==========================  ===========  =========  ==========
Macro          Place                       Origin (um)  Orient.    Pins face
=============  ==========================  ===========  =========  ==========
``u_ring_b0``  north-west corner, flush    17.76,       R0         south
                                           1177.76
``u_ring_b1``  north-east corner, flush    1303.04,     R0         south
                                           1177.76
``u_ring_a0``  south-west corner, flush    17.76,       MX         north
                                           18.90
``u_ring_a1``  south-east corner, flush    1303.04,     MX         north
                                           18.90
``u_list``     middle band, 80 um from     1223.04,     R0         south
               the east core edge, its     861.84
               top 160 um below the
               north strip's pin channel
=============  ==========================  ===========  =========  ==========

``u_list`` blocks Metal1 to Metal4, and only Metal5, which runs
east-west, crosses it, so a net with pins on both sides of it must route
round one of its ends. No unit may therefore sit on the far side of an
SRAM from the logic that it talks to (review finding R15). The ring SRAMs
lie against the core edge with nothing behind them. ``u_list`` faces south,
towards every unit that it serves, and north of it only a 160 um strip is
left, which carries the channelized outputs to their pins and the logic in
front of ``u_ring_b1``. Neither talks to the units south of ``u_list``. The
east pin stretch beside the strip is 157 um long, so the 56 channelized pins
have a pitch of 2.8 um.

The gap between the two SRAMs of a strip is 500.8 um wide and lies at the
centre of the edge. The north gap holds the ring pins and the ring node,
and the south gap holds ``clk``, ``rst_n`` and the scan pins, so the clock
enters at the centre. The middle band between the strips is 1040 um high.

9.3 Regions
-----------

A soft blockage 30 um deep in front of the pins of each ring SRAM, beyond
its halo, keeps other logic out of the channel that holds the SRAM's
capture flops and channel selects (``flow/regions.tcl``). From west to east
the middle band holds the ingress and channelizer, the ring writer and
replay engine, the window register file with the lanes beside it, and the
east output registers at their pins. The detection list controller and the
CFAR that feeds it sit south of ``u_list``, facing its pins, so that the
band west of ``u_list`` stays near the core's average density (review
finding R9) and no net between them routes round ``u_list`` (R15). The
registers sit at the top of the band, just west of ``u_list``'s west end
and under the north gap with the ring node, between the ring node and the
units that they configure. The sequencer holds the search's read pipeline
(ring read addresses, channel selects, window entries and lane controls),
so it is left where global placement puts it, between the rings, the
window file and the CFAR.

The placer's region support failed on this block (GPL-0301 and GPL-0305), so
the groups are placed by ``flow/place_units.tcl`` after global placement.
The window file's cells are packed into 16 bit slices in a block west of
``u_list`` at 70% density. The list controller and the CFAR are moved into one
near-square box at 65% against ``u_list``'s pin channel, centred where
global placement put their cells, and the registers into a second box at
the top of the band, 20 um west of ``u_list``. In these two boxes each
cell's position is scaled from its group's extent in the global placement
to the box, so that neighbours stay neighbours. The window block is
centred on the lanes' x, which its operand registers feed. The coefficient bank
stays by the filter, and the read-back multiplexer stays with the
registers. Each SRAM capture flop is put in the first row outside the halo,
under its pin, and the tie cells of the SRAMs' idle pins in the row behind.
The rest of the design is then placed again around the fixed groups. The
floorplan check reports each group's placed density and the length of the
window read-port nets. Its figures for the global placement of the flow
of commit d05f849 are listed below.

=========================================  ===========  =====================
Figure                                     Value        Limit
=========================================  ===========  =====================
utilization at floorplan                   54.2%        53% within 2 points
utilization as placed                      56.9%        reported
core average density                       47.7%        reference
window file density                        70.2%        at most 80%
density south of ``u_list``                54.6%        at most 80%
density north of ``u_list``                44.3%        at most 80%
density of the band west of ``u_list``     51.2%        average + 8 points
nets across ``u_list``                     252          at most 280
nets across a ring SRAM                    0            0
longest window read-port path              290.5 um     at most 400 um
=========================================  ===========  =====================

The read-port length is the sum of the half-perimeter lengths of the nets
from a storage flop to an operand register. The routed lengths are
measured by ``scripts/check_layout.tcl`` on the final layout.

A window slice keeps its cells in their global placement order, row by
row. Packing the east units that way tripled their net length on the first
placement of this floorplan (0.46 m placed, 1.43 m packed), which is why
the other two boxes scale positions instead. A box is kept only
where a target needs it: the window file for the 400 um read-port nets,
the list box for the densities of R9 and the side rule of R15, and the
register box to hold the ring node at the north gap. The
placement log gives each box's net length as global placement had it and
packed, and the number of nets that cross each SRAM (pins on both sides of
it within its span), with their half-perimeter and, on the routed layout,
their routed length. On the 6ef0993 layout 469 nets crossed ``u_list``,
with 357 mm of half-perimeter and 448 mm routed. The 252 that remain belong
to the ring writer and the replay engine, which serve ``u_ring_b1`` north of
``u_list`` as well as the SRAMs south of it, and carry ring data with a
whole cycle. The limit of 280 holds them at that figure.

9.4 Pin order
-------------

Pins are placed by ``flow/pins.tcl`` from the pin order file
``flow/caf.pins``, which is delivered with the hand-off. Each edge stretch
keeps 20 um clear of the SRAM edges at its ends, and its pins are
spread evenly, north to south on the west and east edges and west to east
on the north and south edges. West and east pins are on Metal3, north and
south pins on Metal2. The order is listed below.

=====  =====================  ===============================================
Edge   Stretch (um)           Pins in order
=====  =====================  ===============================================
west   middle band,           ``smp_b_valid``, ``smp_b_i[9:0]``,
       157.68 to 1157.76      ``smp_b_q[9:0]``, ``smp_sync``,
                              ``smp_a_valid``, ``smp_a_i[9:0]``,
                              ``smp_a_q[9:0]``
east   above ``u_list``,      ``chn_b_valid``, ``chn_b_index[2:0]``,
       1000.62 to 1157.76     ``chn_b_i[11:0]``, ``chn_b_q[11:0]``,
                              ``chn_a_valid``, ``chn_a_index[2:0]``,
                              ``chn_a_i[11:0]``, ``chn_a_q[11:0]``
east   below ``u_list``,      ``det_ready``, ``det_valid``,
       157.68 to 841.84       ``det_data[63:0]``, ``rpl_ready``,
                              ``rpl_valid``, ``rpl_last``, ``rpl_path``,
                              ``rpl_data[47:0]``
north  strip gap,             ``ring_rst_n``, ``ring_in_frame``,
       822.24 to 1283.04      ``ring_in_data[7:0]``, ``ring_clk``,
                              ``ring_out_frame``, ``ring_out_data[7:0]``
south  strip gap,             ``scan_in[7:0]``, ``scan_en``, ``rst_n``,
       822.24 to 1283.04      ``clk``, ``test_mode``, ``scan_out[7:0]``
=====  =====================  ===============================================

All 257 ports are placed. The stretches are the ones of the current
floorplan and move with the outline.

9.5 Routing layers and power grid
---------------------------------

Signals route on Metal2 to Metal5, with Metal1 left to the cells. The grid
(``flow/pdn.tcl``) is built as follows.

================  ===========================================================
Layer             Use
================  ===========================================================
Metal1            rails along the rows, 0.44 um
Metal5            horizontal straps 2.0 um wide at 90.72 um pitch, placed
                  between two rails, and straps 2.2 um wide at 22.68 um
                  pitch across each SRAM, which pick up its Metal4 supply
                  pins
TopMetal1         vertical straps 4.0 um wide at 75.60 um pitch, which are
                  the block's supply pins
Metal5 and        core ring, two 5 um rings 2 um apart, 4.5 um from the
TopMetal1         core edge
================  ===========================================================

Metal1 and Metal5 both run east-west, so the rails are fed by via stacks
from the TopMetal1 straps. TopMetal2 is left to the chip. In the current
run the grid check found every shape of VDD and VSS connected, and the
floorplan check counted 13 Metal5 straps across ``u_list`` and 20 across
each ring SRAM. The static drop may be at most 3% on each rail. The whole
sign-off run on the layout of commit 6ef0993 measured 0.15% on the
workload (99.8 mW), fed at the TopMetal1 pin shapes.

9.6 Antenna protection
----------------------

The kit's antenna rule bounds the metal area joined to a gate, summed over
the layers up to each one, at 200 times the gate area while no diffusion
is joined to it by those layers. The SRAM abstract gives each pin's gate
area but not the metal inside the macro, which alone takes up to 41% of the
limit, so the router's antenna check passes nets that break the rule in the
GDS. A net into an SRAM is at risk where its driver joins it only on a
higher metal, and a net out of an SRAM at each gate that it drives, since
the SRAM's driver joins that net only at its Metal2 pin.

The last ECO stage (``flow/eco_antenna.tcl``) therefore places an
``sg13g2_antennanp`` diode beside every SRAM input pin that carries a
signal and beside every gate input that an SRAM output drives, on the
routed layout and whatever the route, since a new route moves such faults
to other nets. Each diode is placed from the first row outside the halo
under its pin, or from its gate, and legalised with every other cell
locked, and the nets with a diode are routed again. The SRAM inputs held
constant (1,036 of the 1,410) get no diode, because each is driven by a
tie cell of its own, whose diffusion joins the net on Metal1.

``make antenna-check`` judges the GDS with the kit's antenna deck, changed
so that a driver or diode protects a gate only from the layer at which the
metal joins them. A ratio up to 220 may stand. The check names the cell
under each gate that it reports, and ``make antenna-check-fail`` shows it
rejecting a generated gate at a ratio of 300 and passing one at 210.

A net that is routed again can take a longer path than before, for
example round the SRAM that it enters, and a long net into an SRAM can
then exceed the pin's slew limit (section 11). The stage therefore ends
with two rounds of slew and load repair on its own extraction
(``flow/eco_antenna_slew.tcl``), each routing only the nets that it
changes. An SRAM input over its limit gets an ``sg13g2_buf_4`` under its
pin that drives the pin and its diode, so that the long wire ends at a
standard-cell input, whose limit is 0.75 ns, and the diode stays on the
short net. Any other net over its limit gets a stronger driver or an
``sg13g2_buf_8`` at the centre of its loads, and the resizer then repairs
the placement estimates to 85% of the limits, as in the earlier stages.

The stage gives the figures below on the current layout
(runs/eighth_layout.rst).

======================================  ==================================
Figure                                  Current layout
======================================  ==================================
diodes at SRAM inputs                   374
diodes at gates driven by SRAM outputs  320
farthest diode from its pin             72.6 um
nets routed again with the diodes       851
pins over a slew limit after that       7 (6 SRAM inputs, 1 gate)
buffers added by the slew repair        7 by the stage, 3 by the resizer
SRAM pin buffer to its pin              12.4 to 48.4 um
nets routed again by the slew repair    39
pins over a slew limit at the end       0
worst ratio in the GDS                  200.8
======================================  ==================================

10. Clocking and clock tree
===========================

``clk`` enters at the centre of the south edge and clocks the core's flops
(8,252 on the layout of release 1.2, layout base 1.2), the five SRAMs and
seven clock gates. The tree is built by the flow's clock tree synthesis
with clusters of 8 sinks and buffers at most 100 um apart, because the
kit's fanout limit of 8 binds clock nets too. The gated units
(lanes, CFAR, replay, coefficient bank) take their clock through
``sg13g2_slgcp_1`` gates placed with the unit, so each gate drives a local
subtree. ``ring_clk`` enters at the centre of the north edge and clocks
only the ring node and its synchronizers (84 flops).

The SRAM read path is the tight one (section 11), and the SRAM address and
data inputs have slack to spare, so each SRAM clock pin may lead the
registers' mean arrival by up to 0.5 ns and must never lag it. The tree
builder would put the SRAMs on a macro tree of their own, which clocked
them up to 0.82 ns late on the first layout. The SRAM clock pins are
therefore disconnected before the tree is built (``flow/cts_macros.tcl``)
and joined afterwards through a buffer of their own (``flow/post_cts.tcl``).
The buffer stands at the driver of a net of the register tree whose driver,
with the buffer's delay, leads the mean by the 0.25 ns target or as near
to it as the nets allow, and it drives the wire to the SRAM pin. On the 9c48141 layout the pins hung directly on
tree nets up to 733 um away, and that wire made the same net's registers
up to 0.3 ns late. The choice weighs 0.1 ns off the 0.25 ns target as much
as 300 um of wire, and the hook reports the lead at each SRAM pin. Routing
and the post-route repair moved the lead by up to 0.34 ns in either
direction on earlier layouts, so the target lies in the middle of the
allowed range. That drift is wider than the range, so the final check
decides. ``scripts/check_clocks.tcl`` measures each SRAM's clock against
the mean on the final layout and fails outside 0 to 0.5 ns of lead.

The arrivals at the registers of ``clk`` may spread by at most 0.5 ns at
the slow corner (latest minus earliest register clock pin). The budget
follows from the SRAM read path, which has about 1.5 ns (section 11). The
SRAM clock is placed against the mean, so a capture flop clocked at the
early end of the spread loses up to the whole spread on that path, which
leaves at least 1.0 ns of the 1.5 ns even with no lead. ``scripts/check_clocks.tcl``
measures it on the final layout at each corner and fails above 0.5 ns at
the slow corner. ``ring_clk`` has 84 flops and no such path, so its
spread is reported only.

The spread was 0.746 ns on the 6ef0993 layout and 1.004 ns on the 9c48141
layout. On the latter, 516 registers in the strip north of ``u_list``
arrived 0.6 to 0.74 ns after the mean: the tree builder joined them to
drivers south of ``u_list`` by straight nets, which route round one of its
ends because signals have no vertical layer over an SRAM, and the
placement estimate saw none of that detour. The hook
(``flow/clock_balance.tcl``) therefore makes these repairs on the built
tree, in this order.

#. A tree buffer that legalization put on the far side of an SRAM from its
   loads is moved to the near side.
#. The loads of a clock net that lie across an SRAM from its driver move to
   a new buffer 12 um beyond the nearer end of the SRAM, so that the
   estimates see the way round as two nets.
#. The SRAM clock pins join the tree as described above.
#. A branch whose registers all arrive more than 0.08 ns after the mean, or
   all before it, moves to another net of the same gate's tree whose driver
   arrival makes up the difference, within 1000 um by a way that does not
   cross an SRAM and with 300 um of wire weighed as 0.1 ns. An early branch
   with no such net gets a buffer in front of it. Eight rounds at most,
   each on new estimates.
#. The SRAM taps are chosen again, because levelling moves the arrivals of
   their nets, with each tap buffer's delay as measured.
#. A clock net left with more than 8 loads is split into groups of 8
   behind new buffers, so that every load gains the same stage.

The routed layout changes the arrivals again, so a stage after the ECO
(``flow/eco_clock.tcl``) works on its extraction. Each branch whose
registers all arrive more than 0.12 ns before the mean gets buffer stages
in front of it, about 0.1 ns each, up to the mean and never within 0.05 ns
of the latest register. Each leaf that clocks a register whose data input
misses setup gets one stage more, unless the leaf's latest register arrives
more than 0.05 ns after the mean. Each SRAM whose clock leads by less
than 0.20 ns at slow moves its tap 0.15 ns earlier, because the long
wire to the SRAM pin weighs more at the fast corner, where ``u_list``'s
clock came 0.036 ns after the mean on the 159f1ce layout. Hold is repaired,
the long window read address nets are split (section 5.3), and the touched
nets are routed again. On the 0014fd7 layout the register arrivals of
``clk`` spread 0.437 ns at slow and 0.289 ns at fast, and the SRAM clocks
lead by 0.215 to 0.322 ns at slow and 0.015 to 0.140 ns at fast
(``scripts/check_clocks.tcl``).

The port budgets count from the registers' mean arrival, which exists only
once the tree is built, so the hook reads the constraints again before
timing repair. Hold must be met at both corners with 50 ps of uncertainty,
and hold repair keeps a further 60 ps of margin, because 30 ps left nothing
after routing on the first layout.

11. Timing budgets
==================

The budgets below are for the slow corner (1.08 V, 125 C) with the
uncertainties of section 2.1 and 5% derate. External delays are counted
from the mean clock arrival at the block's registers, so the tree's latency
is not charged to the ports.

=====================  ======================================================
Path                   Budget and margin
=====================  ======================================================
west inputs            7.5 - 3.4 - 0.225 leaves 3.875 ns from pin to the
                       input register, which holds the samples with no
                       logic in front
east outputs           7.5 - 3.75 - 0.225 leaves 3.525 ns from the clock to
                       the pin, launched from output registers at the pins
east ready inputs      the same 3.525 ns from ``det_ready`` and
                       ``rpl_ready`` to the output register load, pointers
                       and credits, which is all that they reach
SRAM read              7.5 - 0.225 - 1.05 x 5.46 leaves about 1.5 ns for the
                       load select, wire and setup of the capture register
                       at the pins
window read            7.275 ns after uncertainty from the address register
                       through an 8:1 (A) or 16:1 (B) multiplexer and at most
                       400 um of wire to the operand register
channelizer transport  three register stages over about 1.5 mm, inside the
                       latency of section 4.5
ring ports             40 - 16 - 1.0 leaves 23 ns inside the block for
                       ``ring_in_*`` and for ``ring_out_*``
crossings              every path between ``clk`` and ``ring_clk`` is bounded
                       to 7.5 ns. A receiver copies the held values in the
                       cycle after its synchronizer output changes, at
                       least 15 ns after launch in the core and 80 ns in the
                       ring node, so at least 7.5 ns of margin remains
reset pins             in ``func``, ``rst_n`` and ``ring_rst_n`` are bounded
                       to 7.5 ns to their synchronizers, with no hold check.
                       In ``shift`` they reach the flops directly and take
                       the 40% port budget with a removal check
=====================  ======================================================

Data slew is limited to 0.75 ns in both modes (``set_max_transition
-data_path`` on every clock), a tenth of the core period. The flow's own
constraints set the same value on the whole design, because the resizer
repairs only that form. The cells'
own limit at the slow corner is 2.507 ns, and the first layouts had stages
of up to 3.9 ns and loads of up to 488 fF, where a stage's delay grows by
about half its input slew. The SRAM data and address pins keep their
library limits of 0.595 ns at slow, 0.476 ns at typical and 0.38 ns at
fast, the ends of their setup tables, over which the setup time grows by
0.54 ns at slow. A pin repaired to 85% at slow (0.506 ns) scales to about
0.33 ns at fast. The flow repairs slew and load to 85% of the
limits at placement, after the tree and at global routing, so that the
growth of long nets when routed stays within the limit. Clock pins are
held to sign-off's 150 ps at typical.

The whole sign-off run on the current layout of base 1.2 (extracted
parasitics, 5% OCV, propagated clocks) gives the figures below and ends
SIGNOFF PASS (runs/eighth_layout.rst). On base 1.1 (commit 0014fd7) the
worst setup path was ``det_ready`` to ``u_list_ctrl/list_count[3]`` at
+0.015 ns (runs/fifth_layout.rst).

=====================================  ======================================
Path                                   Slack
=====================================  ======================================
worst setup path in ``func``, slow     +0.027 ns, ``u_cfar/scale[6]`` to
                                       ``u_cfar/partial[3][24]``
``shift`` mode, slow, including the    +2.347 ns
crossings under their 7.5 ns bound
worst hold path, fast                  +0.064 ns
port registers' clock arrival          0.258 ns from the mean, against
                                       0.5 ns
=====================================  ======================================

12. Scan and test
=================

Full scan uses eight chains. Chains 0 to 6 hold the ``clk`` flops, balanced
within 10%, and chain 7 holds the ``ring_clk`` flops, so no chain mixes
clocks. No chain ends on a synchronizer's first stage. ``scan_in[0..6]`` and
``scan_out[0..6]`` are timed on ``clk`` and ``scan_in[7]`` and
``scan_out[7]`` on ``ring_clk``.

With ``test_mode`` high the reset synchronizers are bypassed, so the reset
pins reach the flops directly and must be held high while shifting. The
clock gates are opened by ``scan_en`` through their test input. The SRAMs
are not in the chains, and their BIST ports are tied inactive.

Every flop is replaced by a scan flop before the power grid is built. After
global placement ``flow/scan_chains.tcl`` stitches the chains by location:
the ``clk`` flops are cut into seven bands and each chain walks its band,
and the ``ring_clk`` flops form chain 7. The RTL drives ``scan_out`` low,
and the stitching removes those ties. Each scan port then gets a buffer at
its pin, because the flow buffers the ports before the chains exist. On the
layout of release 1.2 (layout base 1.2) the seven ``clk`` chains hold 1,178
or 1,179 flops each and chain 7 holds 84.
``make scan-sim`` shifts a pattern through every chain of the final netlist
with the kit's cell models, and ``make reset-sim`` checks in a four-state
simulation that no control output is unknown after reset.

13. Spare cells and decoupling
==============================

13.1 Spare cells
----------------

The layout carries groups of spare cells, so that a fault found after the
masks are made can be mended by a change of the metal and via layers alone.
A group holds the functions that such a change on this netlist needs most.
The final netlist of the 0014fd7 layout uses 2-input NAND (13,138 cells),
inverters (6,419), OAI (4,963), NOR (4,945), AOI (3,720) and 2:1 muxes (442)
the most, and its registers are all ``sg13g2_sdfrbpq`` scan flops with reset.
Each group therefore holds the cells below, abutted west to east in one row,
50.88 um long.

====================  =====  ==================================================
Cell                  Count  Use
====================  =====  ==================================================
``sg13g2_inv_1``      2      inversion, a polarity fix
``sg13g2_nand2_1``    2      2-input gating, with the inverters any 2-input
                             function
``sg13g2_nor2_1``     2      the same, of the other polarity
``sg13g2_o21ai_1``    1      OAI, a gated term in one cell
``sg13g2_a21oi_1``    1      AOI
``sg13g2_mux2_1``     1      a select or a bypass
``sg13g2_buf_8``      1      a boundary net or a long net, the next size above
                             the ports' ``sg13g2_buf_4``
``sg13g2_sdfrbpq_1``  1      a register of the design's kind, with reset
``sg13g2_tielo``      4      holds every input of the group low, at most eight
                             inputs each (the library's fanout limit)
====================  =====  ==================================================

Every input of a spare is tied low by a tie cell of its own group, and its
output is left open. The spare flop's clock, data, scan and reset pins are
tied low, so it holds reset, takes no clock and is in no scan chain. Spare
cells are named ``spare_gNN_*`` (``spare_g07_nand1``, tie nets
``spare_g07_tie0_net``) and are placed fixed. The gates and tie cells are
held from repair (``dont_touch``). The flops are not, because the tree
builder stops on a flop that it may not touch.

A change may add a connection from a spare to any site of the standard-cell
area, so every site must lie within 150 um (Manhattan) of a group. A
checkerboard lattice of pitch p puts every point within p of a lattice
point. ``flow/spare_cells.tcl`` runs such a lattice from edge to edge of the
core with p at most 130 um (129.4 by 127.8 um, 17 by 11 points, 94 of them
on the checkerboard). A lattice point on an SRAM, its 4 um halo or the 30 um
pin channel in front of it gets no group, since the capture flops stand
there. The script then puts a group at the sampled site farthest from every
group, until none is farther than 140 um. On the placement of layout base
1.2 this gives 63 groups on the lattice and 22 more along the SRAM pin
channels, in the gaps between the ring SRAMs and on both sides of
``u_list``: 85 groups of 11 spare cells, 935 in all, 1.68% of the 55,603
other logic cells. The farthest site lies 131.5 um from a group. The 10 um
between the flow's 140 um and the 150 um limit covers the sampling, ten
sites apart.

The longest connection that a change can add runs from the far end of a
group to a site 150 um from its near end, 200.9 um. The table below gives
the delay of each spare driving such a net into an ``sg13g2_inv_1`` at the
slow corner, for a step at its input, with the placement estimate of the
wire (0.8 ohm and 0.215 fF per um, 43 fF for the whole net). The wire's
own delay is about 4 ps. ``scripts/spare_reach.tcl`` measured them on the
final layout of base 1.2.

====================  ===========  ============
Spare                 Delay (ns)   Slew (ns)
====================  ===========  ============
``sg13g2_a21oi_1``    0.465        0.596
``sg13g2_nor2_1``     0.458        0.596
``sg13g2_mux2_1``     0.346        0.300
``sg13g2_o21ai_1``    0.345        0.438
``sg13g2_nand2_1``    0.338        0.426
``sg13g2_inv_1``      0.213        0.292
``sg13g2_buf_8``      0.107        0.053
====================  ===========  ============

A change through a spare gate therefore costs up to about 0.5 ns of a
path's slack at the slow corner, and a long net is better driven through
the group's ``sg13g2_buf_8``.

13.2 Decoupling capacitance
---------------------------

The switched capacitance per cycle follows from the workload's power. The
whole sign-off run of layout base 1.2 (runs/sixth_layout.rst) gives
99.71 mW at the typical corner (1.20 V) and 133.3 MHz, of which
0.070 mW is leakage, so C = (P - P_leak) / (V^2 f) = 0.519 nF is charged and
discharged each cycle.

Every gap between cells holds decap, placed by ``flow/decap.tcl`` before
detailed routing, since its Metal1 supply fingers break M1.b against wires
routed without them. A gap takes ``sg13g2_decap_8`` cells (3.36 um) first
and then ``sg13g2_decap_4`` cells (1.92 um), and what is left of it, less
than 1.92 um, stays empty for the antenna diodes of the router's repair and
then takes plain fill (``sg13g2_fill_1`` and ``sg13g2_fill_2``). No place
is reserved otherwise. The ECO stages take the decap out with the fill,
and put it back the same way before their own routing. The wires of the
cells beside a decap that an ECO stage places anew are routed again.

The decap's capacitance is estimated from the kit's devices as the gate
oxide capacitance of its MOS devices, the drawn W x L from the kit's CDL
times eps_ox / tox with tox from the kit's MOS models (2.24 nm for
``sg13_lv_nmos``, 1.97 nm for ``sg13_lv_pmos``). This is the value in
strong inversion, which both devices are in, and so an upper estimate.

==================  ================  ================  ============  ===========
Cell                NMOS W x L (um)   PMOS W x L (um)   Estimate      Cells
==================  ================  ================  ============  ===========
``sg13g2_decap_8``  0.84 x 1.0        2.0 x 1.0         48.0 fF       60,161
``sg13g2_decap_4``  0.42 x 1.0        1.0 x 1.0         24.0 fF       12,405
==================  ================  ================  ============  ===========

On the final layout of base 1.2 the decap covers 89.8% of the
whitespace (854,123 of 950,707 um2), against a goal of at least
80%, and its estimated capacitance is 3.19 nF, 6.1 times the
switched capacitance. ``scripts/check_decap.tcl`` reports both on the
final layout and fails below 80% or where plain fill stands in a gap as
wide as a decap. By their Liberty values the decap cells leak 0.053 mW at
the typical corner, and the sign-off power analysis, which counts them,
reads 0.070 mW of leakage against 0.018 mW on base 1.1.

14. Clock gating
================

Layout base 1.3 gates the clock of every register bank whose load enable
synthesis finds, to recover clock power. This section gives the analysis
that chose the banks, made before base 1.3 was built. Its power figures
are estimates, marked as such, from ``make gate-analysis``
(``scripts/gate_estimate.py``); the measured figures of base 1.3 are in its
run record.

14.1 Banks and their enables
----------------------------

The flow's synthesis of the RTL with Yosys's ``clockgate`` pass ahead of
flop mapping and no smallest bank (``flow/synth_gated.tcl`` with
``CAF_GATE_MIN_BANK=1``) finds 167 enables beside the RTL's seven gates:
every set of flops that shares a clock and a load enable inside one unit.
Flat synthesis would merge equal enables across units; the flow keeps the
units' hierarchy, so each unit's enable gets a gate of its own.
``scripts/clock_gate_banks.tcl`` lists the registers behind each gate,
and ``scripts/gate_activity`` runs the bench's workload run (``+test=workload
+seed=4`` at 7.5 ns, the run whose activity sign-off's power check uses) on
that netlist with a gate model that counts, for each gate, the clock edges
it sees and those it passes (the enable's share of active cycles).
``runs/clock_gating_estimate.tsv`` (written by ``make gate-analysis``) lists
every bank: unit, bank, width, enable net, share of clock edges reaching
it, duty, and the estimate below. By unit, for the banks of 8 or more:

================  =====  =========  ==========  =============================
Unit              Gates  Registers  Mean duty   Largest banks
================  =====  =========  ==========  =============================
``u_fft``         13     956        0.027       held bins (2 x 192), rotations
``u_pfb``         2      960        0.072       filter history of each path
``u_search``      37     670        0.276       lane stages, window control
``u_regs``        39     621        0.000       configuration and status
``u_list_ctrl``   6      274        0.000       detection record
``u_writer``      8      274        0.010       ring frame words (128)
``u_replay``      6      224        0.000       read words, behind its RTL gate
``u_cfar``        3      115        0.511       sums and stage, behind its RTL gate
``u_list``        1      64         0.000       SRAM read data
``u_ring_a0/a1``  2      128        0.412       SRAM read data
``u_ring_b0/b1``  2      128        0.416       SRAM read data
``u_ingress``     1      32         0.072       input sample pair
``u_ring_node``   5      57         0.013       ring access (``ring_clk``)
================  =====  =========  ==========  =============================

The mean duty is weighted by width. Registers behind one of the RTL's gates
(``u_replay``, ``u_cfar``, the coefficient bank of ``u_regs``) see only
the edges that gate passes, so their banks save little more. 1,545 of the
8,350 synthesised registers have no load enable (pipelines that load every
cycle, synchronisers, counters) and stay on the free clock.

14.2 Saving and cost of a gate
------------------------------

Power is estimated at the typical corner (1.20 V, 25 C) and 133.3 MHz, as
sign-off's power check reads it. For a bank of n registers whose clock
reaches it on a share r of the cycles and whose gate passes a share d of
those:

* saving in the clock network: n x 3.92 uW x r x (1 - d). 3.92 uW is the
  power of base 1.2's free-running leaf buffers per register they drive
  (19.80 mW for 5,052 registers, sign-off's power report by cell on the
  base 1.2 record run, ``scripts/clock_tree_cells.tcl`` on its layout). It
  counts the leaf buffer's internal power and the switching of its net,
  register clock pins included.
* saving in the registers: n x 2.95 uW x r x (1 - d), the scan flop's
  clock-pin internal energy (0.0221 pJ a cycle, ``sg13g2_sdfrbpq_1``,
  typical Liberty) at the clock rate.
* cost of the gate: 2.02 uW x r for its clock pin (0.0151 pJ a cycle) and
  1.91 uW x r x d for its output (0.0143 pJ a cycle), 30.84 um2 of area,
  and a branch of the tree.

The estimate leaves out the enable multiplexers that gating removes (the
synthesised area falls from 1,334,966 to 1,249,711 um2, macros included,
and the cell count from 59,236 to 47,924), the upper tree, which loses
the leaf buffers now below gates as sinks but still toggles every cycle,
and the enable's own switching. The first two lower power further.

Base 1.2's clock network, by sign-off's report by cell (35.23 of its
37.11 mW lies in tree cells; the rest is the port nets):

=====================================================  =====  ==========
Tree cells                                             Cells  Power (mW)
=====================================================  =====  ==========
Leaf buffers on the free clock                         747    19.797
Upper tree buffers                                     428    11.444
Leaf buffers behind the RTL's seven gates              510    3.247
Levelling buffers (post-tree hook and ECO clock stage)  44    0.528
SRAM tap buffers                                       5      0.189
Clock gates                                            7      0.028
=====================================================  =====  ==========

The buffers that level the arrivals (``flow/clock_balance.tcl``'s round
and delay buffers and the fanout splits; the ECO clock stage added none on
base 1.2) draw 0.53 mW, 1.5% of the tree.

14.3 Chosen banks
-----------------

By width of bank, for the 167 enables (estimates):

==========  =====  ==========  ======================  ==================
Width       Banks  Mean duty   Saving a gate (uW)      Cost a gate (uW)
==========  =====  ==========  ======================  ==================
1           24     0.051       3.01                    1.05
2-3         13     0.069       9.72                    1.38
4-7         5      0.505       10.48                   1.80
8-15        15     0.005       51.45                   1.56
16-31       78     0.059       61.73                   1.15
32-63       15     0.206       124.91                  1.74
64 and up   17     0.149       856.51                  2.13
==========  =====  ==========  ======================  ==================

By the estimate, even a single register pays for its gate. It does not
once the tree is counted: a bank below 8 registers shares its leaf buffer
(the tree's clusters are 8 sinks) with free-running registers, so that
buffer keeps toggling and the bank saves only its pins' 2.95 uW a register
at most, against the gate's 2.02 uW, its area and a tree branch that must
be levelled within the 0.5 ns spread (section 10). The 42 banks below 8
registers save 0.19 mW together by the estimate. The smallest bank gated
is therefore 8 registers, one leaf cluster, the smallest whose gate takes
a whole leaf buffer's load off the free tree (``CAF_GATE_MIN_BANK`` in
``flow/synth_gated.tcl``): 125 gates, 4,503 registers. Four of them do not
pay by the estimate, since their enable is active in over 97% of the cycles
(the three lanes' ``valid_2`` stage, 42 registers each, and one 16-register
bank of ``u_search``); synthesis cannot leave out single enables, and the
four cost 0.02 mW together.

Expected on the workload at the typical corner (estimates):

===========================  ============  ============  ============
Figure                       Base 1.2      Change        Base 1.3
===========================  ============  ============  ============
Clock network (mW)           37.11         -12.57 +0.18  24.7
Registers' clock pins (mW)   part of 38.21 -9.45         
Total (mW)                   99.71         -21.85        77.9
===========================  ============  ============  ============

Both lie inside the targets of base 1.3: at most 31.5 mW of clock network
and 94.0 mW in all, from sign-off's power check on the final layout.

14.4 Gates in the layout
------------------------

* Each new gate's test enable ``SCE`` is tied low by synthesis and joined
  to ``scan_en`` at the floorplan (``flow/floorplan_size.tcl``), as the
  RTL's gates have it, so shift clocks every register. The chains, their
  count and their order rules are unchanged (section 12), and no spare flop
  is gated or clocked.
* Sign-off's equivalence proves the gates as load enables against the
  synthesised netlist, and its RTL check against the RTL, which is
  unchanged.
* Each gate goes to the mean place of the registers it clocks after global
  placement (``flow/gate_placement.tcl``), so the tree below it starts
  among its loads. Some banks lie in parts far apart: the ring writer's
  frame words beside the SRAMs at both ends of the die (1,919 um), an
  SRAM's read data along its 763 um pin edge. On the first tree of base 1.3
  one gate in the middle of such a bank took a subtree of three or four
  levels, and its registers came 0.2 to 0.37 ns after the register mean;
  after levelling the arrivals still spread 0.69 ns at the placement
  estimate. A bank wider or taller than 300 um (``CAF_GATE_SPAN``) is
  therefore split at its widest gap along its longer side (at its middle
  where no gap exceeds 50 um) until each part fits, and each further part
  gets a copy of the gate on the same clock, enable and test enable, which
  keeps the function. On base 1.3 this makes 115 copies: 247 gates in all,
  with synthesis's 125 and the RTL's seven, and the spread after
  levelling falls to 0.31 ns at the estimate.
* The tree builder treats the gates' clock pins as sinks of a tree of their
  own and balances its latency against the registers' tree with delay
  buffers (311 on base 1.3, ``sg13g2_buf_16``). They raise the mean
  insertion delay from 2.52 ns (base 1.2) to about 4.2 ns at the estimate
  and run on every edge, so they take back part of the saving of section
  14.3. Neither ``-delay_buffer_derate 0`` nor ``-balance_levels`` changed
  their count; ``-no_insertion_delay`` removed them but left the arrivals
  spread over 2.3 ns (2.03 to 4.35 ns), beyond what the levelling hook can
  take up. The flow keeps the builder's balancing. Sizing the delay
  buffers down to ``sg13g2_buf_4`` and ``buf_8`` after the builder (281 and
  21 of 311) left the arrivals spread 0.59 ns after levelling and the
  setup slack at -0.06 ns at the estimate, so that was dropped too.
* A clock gate is a weak driver. On the first routed tree of base 1.3,
  levelling and the branches round the SRAMs had left eight gates driving
  nets of 115 to 320 um; one took 1.86 ns at the global route's estimate,
  round an SRAM, and its registers missed hold by 0.89 ns. After levelling,
  a gate whose output net spans more than 40 um drives it through a
  ``sg13g2_buf_16`` of its own beside it (``flow/post_cts.tcl``).
* A gate's clock arrives before its registers', by the tree below it, so
  its enable has less time than a register's data. The enable's setup at
  the gate is timed at slow with OCV and uncertainty as at every other
  endpoint.
* The SRAM taps are chosen against both corners on base 1.3: a tap whose
  lead at fast falls below 0.15 ns (``CAF_SRAM_FAST_LEAD``) weighs 500 um
  of wire for each 0.1 ns short, among the taps within 450 um where there
  are any, and the ECO clock stage moves a tap whose lead at fast falls
  below half of that, so that every SRAM should lead by at least 0.05 ns at
  fast on the final layout. With 1,000 um a 0.1 ns and no distance limit
  (commit ee82b6f) the choice put ``u_ring_b1``'s tap 807 um away, and its
  lead at fast ended at 0.028 ns (runs/seventh_layout.rst, section 4.2).

14.5 Measured on the best layout of base 1.3
--------------------------------------------

The best layout of base 1.3 (runs/seventh_layout.rst, section 4) draws
79.60 mW on the workload at the typical corner by sign-off's power check
(base 1.2: 99.71 mW), of which the clock network is 31.51 mW (37.11 mW),
the sequential cells 23.80 mW (38.21 mW) and the combinational cells
19.48 mW (19.57 mW). The gates stop 56.1% of the register clock-pin
toggles (``scripts/gating_report.py``). Against the estimate of section
14.3, the registers saved more (14.4 against 9.45 mW) and the clock network
much less (4.9 against 12.6 mW by the tree's cells), because the tree
builder's delay buffers and the deeper tree run on every edge. The total
meets its target of 94.0 mW; the clock network misses its target of
31.5 mW by 0.015 mW. That layout is not signed off: setup misses by
0.479 ns at an SRAM's address, the register arrivals spread 0.669 ns, one
clock pin has 185.7 ps of slew and one SRAM leads by 0.028 ns at fast
(runs/seventh_layout.rst, section 4.2).
