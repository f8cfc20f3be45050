.. ============================================================================
.. specification.rst : Runoff-CAF block specification
.. ============================================================================

=====================================
Runoff-CAF block specification
=====================================

1. Overview
===========

Runoff-CAF is a two-path channelized cross-ambiguity detector, hardened as
one flat IHP SG13G2 macro named ``caf``. Samples of paths A and B enter on
the west edge at half the core clock. A shared polyphase channelizer splits
each path into 8 channels and streams them east with a fixed latency. A
dwell captures channel samples of both paths into four sample rings, then
``LANES`` correlator lanes search 8 channels by 64 lags, a cell-averaging
CFAR detector thresholds the lag metrics of each channel, and detections are
queued in a list memory and streamed east. A replay engine streams one
channel and its two neighbours of both paths from the rings on request. A
daisy-chained register ring on the north edge, clocked by its own clock,
configures the block and reads its status.

All arithmetic is two's complement. Every requantization rounds half up and
saturates, as defined in section 3.1. The reference model reproduces every
output of the block bit for bit.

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

In the ``shift`` mode both clocks run at 40 ns.

2.2 Resets
----------

``rst_n`` and ``ring_rst_n`` are active low. Each asserts asynchronously and
is released through a two-stage reset synchronizer of its own clock. The
minimum pulse of either reset is 8 ``ring_clk`` periods (320 ns) with both
clocks running. This covers the two-stage synchronizers of both domains, the
ring node's abort of an open access and the core's view of the request
falling.

==================  =========================================================
Reset               Clears
==================  =========================================================
``rst_n``           every core register: configuration to its default, the
                    ingress and sample counter (the block waits for a new
                    ``smp_sync``), channelizer pipeline, capture, search,
                    CFAR, replay, detection list pointers, status flags,
                    rings-valid, the core side of the ring handshake
``ring_rst_n``      the ring node: frame counter, forwarding registers,
                    request and its state machine; ``ring_out_frame`` is
                    low during reset
==================  =========================================================

The held address, write data and read data registers of the register
crossing are never reset, and SRAM contents are not reset. A ring access cut
by either reset either completes with the values that were sent or is never
performed. It is never performed with other values.

2.3 Modes and test
------------------

==========  ===========  ===============  ====================================
Mode        ``scan_en``  ``test_mode``    Use
==========  ===========  ===============  ====================================
``func``    0            0                normal operation
``shift``   1            1                scan shift at 40 ns
==========  ===========  ===============  ====================================

With ``test_mode`` high the reset synchronizers are bypassed, so the reset
pins reach the flops directly. The clock gates are opened by ``scan_en``
through their test input. The block has eight scan chains: chains 0 to 6
hold the ``clk`` flops and chain 7 the ``ring_clk`` flops.

3. Channelizer
==============

3.1 Number formats
------------------

Two operations are used at every requantization:

* ``rhu(x, s)``: round half up by ``s`` bits, ``floor((x + 2**(s-1)) / 2**s)``.
* ``sat(x, n)``: clamp to the signed ``n``-bit range ``-2**(n-1)`` to
  ``2**(n-1) - 1``, or for an unsigned result to ``0`` to ``2**n - 1``.

3.2 Ingress and sample numbering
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
dropped valid never becomes sample 0. The 32-bit sample counter holds the number of A
samples since the sync and wraps.

After ``rst_n`` the block ignores both sample inputs until the first sync.
A sync while synchronized discards the partial frame of each path (the
samples stay in the filter history) and restarts the numbering. A sync
during a capture aborts the dwell (section 4.2).

3.3 Polyphase filter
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

3.4 8-point transform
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

3.5 Channelized stream and latency
----------------------------------

Each path streams its frames on its own port: ``chn_x_valid`` is high for one
cycle per channel, with ``chn_x_index`` = 0 to 7 in order, one channel every
second cycle. The east port of channel ``c`` of a frame is driven after
clock edge ``e + L - 2*(7 - c)``, where ``e`` is the edge that samples the
frame's last input sample at the west pins. ``L`` is a constant of the design,
equal for every frame of both paths whatever the phase of the two valids,
and at most 42. The design's value is ``L = 27``. While a port carries no
channel, its valid, index and data are 0.

3.6 Default coefficients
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

4. Dwell
========

4.1 Commands
------------

A dwell and a replay are started by writing 1 to ``CONTROL.DWELL`` or
``CONTROL.REPLAY``. The settings that a command uses (``DELAY`` and
``SCALE`` for a dwell, ``REPLAY.CHANNEL`` and ``REPLAY.LAG`` for a replay)
are copied into working registers of that command when it is accepted, so a
later register write applies to the next command. The rings are shared by
the dwell and the replay through one arbiter, and a ring is never read and
written in the same cycle.

=====================================  =======================================
Condition at the command               Outcome
=====================================  =======================================
dwell start, block idle and synced     the dwell starts
dwell start, replay running or         the dwell waits and starts when the
waiting, no dwell waiting              replay ends
dwell start, dwell running or waiting  refused, ``DWELL_REFUSED`` set
dwell start, not synchronized          refused, ``DWELL_REFUSED`` set
replay, rings-valid clear              refused, ``REPLAY_REFUSED`` set
replay, replay running or waiting      refused, ``REPLAY_REFUSED`` set
replay, dwell running (search)         the replay waits and starts when the
                                       dwell ends
replay, block idle, rings valid        the replay starts
both in one write                      the dwell is taken first, then the
                                       replay by the rules above
=====================================  =======================================

A waiting replay is served before a waiting dwell. A waiting dwell that
finds the block unsynchronized when the replay ends is refused and sets
``DWELL_REFUSED``. Rings-valid is cleared by
``rst_n`` and by every capture start, and is set when a capture completes.

4.2 Capture
-----------

A dwell captures 192 channel samples of path A (ring words ``n = 0..191``)
and 255 of path B (``j = 0..254``). At the start, ``base`` is the lowest frame
number that neither path has yet delivered to the rings' writer. For
``D >= 32`` A starts with frame ``base`` and B with frame ``base + D - 32``.
For ``D < 32`` B starts with frame ``base`` and A with ``base + 32 - D``. The
dwell's timestamp is the sample count of the first sample of A's first
frame, which is 8 times its frame number. It is latched at the start and is
not changed by a later sync.

Ring word layout: ``u_ring_x0`` holds channels 0 to 3 and ``u_ring_x1``
channels 4 to 7, at the address of the time index. A channel's 16-bit value
is ``{I[7:0], Q[7:0]}`` with ``I = sat(rhu(Y_I, 4), 8)`` and likewise Q, and
bit ``b`` of channel ``4s + k`` is word bit ``4b + k``.

A sync during the capture aborts the dwell: rings-valid stays clear,
``CAPTURE_ABORTED`` is set and no search runs.

4.3 Search
----------

Lag ``L`` (-32 to +31) pairs A word ``n`` with B word ``n + L + 32``. The
search takes channels 0 to 7 in order and, in each, lag groups of ``LANES``
consecutive lags from -32 up. Lanes of the last group above +31 make no read
and write no metric. Each lane computes, for ``n = 0..191``::

    p[n]  = a[n] * conj(b[n + L + 32])        re = ar*br + ai*bi, im = ai*br - ar*bi
    C[k]  = sum of p[n] for n = 16k .. 16k+15        k = 0..11
    M[k]  = max(|Cr|, |Ci|) + floor((min(|Cr|, |Ci|) + 1) / 2)
    M16   = sat(rhu(M[k], 3), 16)                    unsigned
    metric = sum of M16 over k = 0..11                20 bits unsigned

4.4 CFAR and records
--------------------

For each channel, cell ``i = L + 32`` holds the metric of lag ``L``. The left
sum ``SL`` adds cells ``i-10`` to ``i-3`` and the right sum ``SR`` cells
``i+3`` to ``i+10``. The reference sum is ``SL + SR`` for ``10 <= i <= 53``,
``2*SR`` for ``i < 10`` and ``2*SL`` for ``i > 53``. A detection is recorded
when ``256 * metric[i] > SCALE * sum``, with ``SCALE`` unsigned, 4 fraction
bits. Records are written in channel order and, within a channel, in lag
order.

=========  =======  ===========================================================
Bits       Field    Meaning
=========  =======  ===========================================================
63:32      TIME     the dwell's timestamp (section 4.2)
31:29      CHANNEL  channel 0 to 7
28:23      LAG      lag, 6-bit two's complement
22:20      zero
19:0       METRIC   the metric of the cell
=========  =======  ===========================================================

The list memory holds 256 records as a queue. A record that finds the queue
full is dropped, ``LIST_DROPPED`` is set and ``LIST_DROPS`` counts it.

4.5 Replay
----------

A replay of channel ``c`` with lag ``L`` streams 384 beats, alternating path
A and B for ``n = 0..191``: beat ``2n`` (``rpl_path`` 0) carries A word ``n``,
beat ``2n+1`` (``rpl_path`` 1) B word ``n + L + 32``. ``rpl_data[15:0]`` is
channel ``c-1``, ``[31:16]`` channel ``c`` and ``[47:32]`` channel ``c+1``,
modulo 8. ``rpl_last`` marks beat 383.

4.6 Dwell time
--------------

The dwell time from the start to the last record written is about
``16*(max(D, 32) + 223) + 8*ceil(64/LANES)*(191 + LANES) + 100`` cycles: a
lag group takes 192 cycles of products and ``LANES - 1`` cycles of window
refill, and groups follow each other without a gap. The 40,000-cycle dwell
is promised for ``D`` from 0 to the largest delay given in section 6.
``DWELL_CYCLES`` counts the cycles in which ``DWELL_BUSY`` is high and is
updated at the end of every dwell, an aborted one included.

5. Register ring
================

5.1 Frames
----------

Frames travel on ``ring_in_*`` and leave on ``ring_out_*`` one ``ring_clk``
cycle later. A frame is the bytes sent while ``ring_in_frame`` is high, at
least 12 bytes, with at least 4 idle cycles between frames.

======  ==================  ===================================================
Byte    Content             Use by the addressed node
======  ==================  ===================================================
0       hop count           0 addresses this node, which forwards 0xFF; other
                            nodes forward the count less one
1       command             bit 0: 1 write, 0 read; forwarded unchanged
2       register address    forwarded unchanged
3, 4    write data 15:8,    forwarded unchanged
        7:0
5..7    gap                 forwarded unchanged
8, 9    read data 15:8,     replaced by the read data (read), forwarded (write)
        7:0
10      gap                 forwarded unchanged
11      status              replaced: bit 0 done, bit 1 core in reset, bit 2
                            busy, bit 3 late; other bits 0
12+     any                 forwarded unchanged
======  ==================  ===================================================

The node starts a read after byte 2 and a write after byte 4. At the
specified clock periods the access always completes before byte 8. If it has not, the read data is 0 and ``late`` is
set. While the core is in reset the node answers with ``core in reset`` and
performs no access. A frame that finds the previous access still open is
answered with ``busy``.

5.2 Registers
-------------

Registers are 16 bits wide. Unused bits read 0, writes to read-only
registers and to unused addresses are ignored, and unused addresses read 0.

======  ===============  ====  ========  ======================================
Addr    Name             Acc   Reset     Content
======  ===============  ====  ========  ======================================
0x00    ID               R     0xCAF1    block identifier
0x01    CONTROL          W     0         bit 0 DWELL, bit 1 REPLAY (write 1 to
                                         issue; reads 0)
0x02    STATUS           R/W1C 0         section 5.3
0x03    DELAY            R/W   32        bits 11:0 D in channel samples
0x04    SCALE            R/W   26        bits 7:0 CFAR scale, 4 fraction bits
0x05    REPLAY           R/W   0         bits 2:0 CHANNEL, bits 13:8 LAG
0x06    LIST_COUNT       R     0         records queued, 0 to 256
0x07    LIST_DROPS       R/W   0         records dropped, saturates at 0xFFFF;
                                         any write clears it
0x08    SAMPLE_LO        R     0         sample counter 15:0; the read latches
                                         31:16 for SAMPLE_HI
0x09    SAMPLE_HI        R     0         latched sample counter 31:16
0x0A    TIME_LO          R     0         last dwell's timestamp 15:0
0x0B    TIME_HI          R     0         last dwell's timestamp 31:16
0x0C    DWELL_CYCLES     R     0         last dwell's length in cycles,
                                         saturates at 0xFFFF
0x10+j  COEFj            R/W   table     filter tap ``h[j]``, j = 0..31
======  ===============  ====  ========  ======================================

5.3 Status
----------

======  =================  ====================================================
Bit     Name               Meaning
======  =================  ====================================================
0       SYNCED             both paths synchronized
1       DWELL_BUSY         a dwell is capturing, searching or finishing
2       DWELL_WAITING      a dwell waits for a replay
3       REPLAY_BUSY        a replay is streaming
4       REPLAY_WAITING     a replay waits for a dwell
5       RINGS_VALID        the rings hold a complete capture
8       DWELL_REFUSED      sticky, write 1 to clear
9       REPLAY_REFUSED     sticky, write 1 to clear
10      CAPTURE_ABORTED    sticky, write 1 to clear
11      LIST_DROPPED       sticky, write 1 to clear
12      SYNC_MISS          sticky, write 1 to clear
13      OVERRUN            sticky, write 1 to clear
======  =================  ====================================================

6. Sizing
=========

``LANES`` and the refill ``R`` are set at the first synthesis.
