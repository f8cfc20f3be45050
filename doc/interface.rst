.. ============================================================================
.. interface.rst : Runoff-CAF ports, registers and stream timing
.. ============================================================================

============================
Runoff-CAF interface
============================

1. Ports
========

The block has 35 ports with 257 pins in all. Every input is sampled on the
rising edge of its clock and every output changes after the rising edge of
its clock. The budgets are the external delays of the sign-off constraints
for the ``func`` mode, counted from the mean clock arrival at the block's
registers, and the minimum external delay of every port is 0. In the
``shift`` mode every port except the clocks has 16 ns (40% of 40 ns) on
its clock. Inputs are driven by ``sg13g2_buf_4``. East outputs are loaded
with 20 fF and every other output with 10 fF.

The west edge carries the samples from the down-converter.

==================  ====  =====  ========  ========  ==========================
Port                Dir   Width  Clock     Budget    Function
==================  ====  =====  ========  ========  ==========================
``smp_a_i``         in    10     clk       3.4 ns    path A sample, I
``smp_a_q``         in    10     clk       3.4 ns    path A sample, Q
``smp_a_valid``     in    1      clk       3.4 ns    path A sample valid
``smp_b_i``         in    10     clk       3.4 ns    path B sample, I
``smp_b_q``         in    10     clk       3.4 ns    path B sample, Q
``smp_b_valid``     in    1      clk       3.4 ns    path B sample valid
``smp_sync``        in    1      clk       3.4 ns    station sync, restarts the
                                                     sample numbering
==================  ====  =====  ========  ========  ==========================

The east edge carries the channelized streams, the detection records and
the replay stream to the recorder.

==================  ====  =====  ========  ========  ==========================
Port                Dir   Width  Clock     Budget    Function
==================  ====  =====  ========  ========  ==========================
``chn_a_valid``     out   1      clk       3.75 ns   a path A channel is on the
                                                     port
``chn_a_index``     out   3      clk       3.75 ns   its channel number
``chn_a_i``         out   12     clk       3.75 ns   its value ``Y``, I
``chn_a_q``         out   12     clk       3.75 ns   its value ``Y``, Q
``chn_b_valid``     out   1      clk       3.75 ns   a path B channel is on the
                                                     port
``chn_b_index``     out   3      clk       3.75 ns   its channel number
``chn_b_i``         out   12     clk       3.75 ns   its value ``Y``, I
``chn_b_q``         out   12     clk       3.75 ns   its value ``Y``, Q
``det_valid``       out   1      clk       3.75 ns   a record is offered
``det_data``        out   64     clk       3.75 ns   the record (section 6)
``det_ready``       in    1      clk       3.75 ns   the recorder takes it
``rpl_valid``       out   1      clk       3.75 ns   a replay beat is offered
``rpl_last``        out   1      clk       3.75 ns   the beat is the last
``rpl_path``        out   1      clk       3.75 ns   0 path A, 1 path B
``rpl_data``        out   48     clk       3.75 ns   three channels (section 7)
``rpl_ready``       in    1      clk       3.75 ns   the recorder takes it
==================  ====  =====  ========  ========  ==========================

The north edge carries the register ring.

==================  ====  =====  ========  ========  ==========================
Port                Dir   Width  Clock     Budget    Function
==================  ====  =====  ========  ========  ==========================
``ring_clk``        in    1      own       40 ns     ring clock, asynchronous
                                                     to ``clk``
``ring_rst_n``      in    1      none      7.5 ns    ring reset, active low,
                                           max       asynchronous
``ring_in_frame``   in    1      ring_clk  16 ns     frame marker in
``ring_in_data``    in    8      ring_clk  16 ns     frame byte in
``ring_out_frame``  out   1      ring_clk  16 ns     frame marker out
``ring_out_data``   out   8      ring_clk  16 ns     frame byte out
==================  ====  =====  ========  ========  ==========================

The south edge carries the core clock, the core reset and the test ports.

==================  ====  =====  ========  ========  ==========================
Port                Dir   Width  Clock     Budget    Function
==================  ====  =====  ========  ========  ==========================
``clk``             in    1      own       7.5 ns    core clock
``rst_n``           in    1      none      7.5 ns    core reset, active low,
                                           max       asynchronous
``scan_en``         in    1      clk       3.0 ns    scan shift enable, also
                                                     the clock gates' test
                                                     enable
``test_mode``       in    1      clk       3.0 ns    bypasses the reset
                                                     synchronizers
``scan_in[6:0]``    in    7      clk       3.0 ns    scan chains 0 to 6
``scan_in[7]``      in    1      ring_clk  16 ns     scan chain 7
``scan_out[6:0]``   out   7      clk       3.0 ns    scan chains 0 to 6
``scan_out[7]``     out   1      ring_clk  16 ns     scan chain 7
==================  ====  =====  ========  ========  ==========================

The reset budgets are the largest delay from the pin to the reset
synchronizer, with no hold check. The scan budgets in ``func`` are 40% of the
port's clock period.

2. Register ring
================

2.1 Frames
----------

Frames travel on ``ring_in_*`` and leave on ``ring_out_*`` one ``ring_clk``
cycle later. A frame is the bytes sent while ``ring_in_frame`` is high, at
least 12 bytes, with at least 4 idle cycles between frames. Between frames
the node drives ``ring_out_frame`` and ``ring_out_data`` low. The bytes of a
frame are used as follows.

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

A node that is not addressed changes only byte 0.

2.2 Access
----------

The node starts a read at the ring edge that samples byte 2 and a write at
the edge that samples byte 4. The core performs the access in one cycle, 2
to 3 ``clk`` cycles after it sees the request change, and a read takes the
register's value in that cycle. At the specified clock periods the access
always completes before byte 8. If it has not, the read data is 0 and
``late`` is set. A write that is late is still performed, and its status
then shows ``late`` and, once it has completed, ``done``.

The status bits are set as follows.

===============  ============================================================
Status bit       Set when
===============  ============================================================
done             the access of this frame completed
core in reset    the core was in reset at the start byte, or the access was
                 abandoned because the core entered reset. The access is
                 not performed, or its effect is cleared by the reset, and
                 the read data is 0.
busy             the access of an earlier frame was still open at the start
                 byte. No access is performed and the read data is 0.
late             the access was still open at byte 8
===============  ============================================================

3. Registers
============

3.1 Register map
----------------

Registers are 16 bits wide. Unused bits read 0, writes to read-only
registers and to unused addresses are ignored, and unused addresses read 0.
The registers are listed below.

======  ===============  =====  ========  =====================================
Addr    Name             Acc    Reset     Content
======  ===============  =====  ========  =====================================
0x00    ID               R      0xCAF1    block identifier
0x01    CONTROL          W      0         bit 0 DWELL, bit 1 REPLAY (write 1 to
                                          issue; reads 0)
0x02    STATUS           R/W1C  0         section 3.2
0x03    DELAY            R/W    32        bits 11:0 D in channel samples
0x04    SCALE            R/W    26        bits 7:0 CFAR scale, 4 fraction bits
0x05    REPLAY           R/W    0         bits 2:0 CHANNEL, bits 13:8 LAG
0x06    LIST_COUNT       R      0         records queued, 0 to 256
0x07    LIST_DROPS       R/W    0         records dropped, saturates at 0xFFFF;
                                          any write clears it
0x08    SAMPLE_LO        R      0         sample counter 15:0; the read latches
                                          31:16 for SAMPLE_HI
0x09    SAMPLE_HI        R      0         latched sample counter 31:16
0x0A    TIME_LO          R      0         last dwell's timestamp 15:0
0x0B    TIME_HI          R      0         last dwell's timestamp 31:16
0x0C    DWELL_CYCLES     R      0         last dwell's length in cycles,
                                          saturates at 0xFFFF
0x10+j  COEFj            R/W    table     filter tap ``h[j]``, j = 0..31
======  ===============  =====  ========  =====================================

The reset values of ``COEF0`` to ``COEF31`` are the default coefficients of
section 4.6 of the specification. ``REPLAY.LAG`` is the lag as a 6-bit two's
complement (-32 to +31).

3.2 Status bits
---------------

The ``STATUS`` bits are listed below. Bits 6, 7, 14 and 15 read 0.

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

``REPLAY_BUSY`` is high from the cycle after the replay starts until the
last beat is accepted. Writing 1 to bits 0 to 7 has no effect.

3.3 Register behaviour
----------------------

A write takes effect at the end of the core's access cycle. A write of 1 to
``CONTROL.DWELL`` or ``CONTROL.REPLAY`` issues its command in the next
cycle, and both may be written at once (section 9). ``DELAY`` holds 0 to
4095.

``LIST_COUNT`` counts each record from its write into the list until its
acceptance at ``det_*``, so it includes the records that have already been
fetched into the output stage (at most four) and the one on ``det_data``.

``SAMPLE_LO`` returns bits 15:0 of the sample counter and, in the same
cycle, latches bits 31:16 for ``SAMPLE_HI``, so a ``SAMPLE_LO`` read
followed by a ``SAMPLE_HI`` read gives one consistent count. ``SAMPLE_HI``
returns the half latched by the last ``SAMPLE_LO`` read, and 0 after
``rst_n``. Writes to either have no effect. The counter holds the number of
A samples accepted since the sync modulo ``2**32``, and reads 0 while path A
is unsynchronized.

``TIME_LO`` and ``TIME_HI`` take the timestamp of a dwell when its capture
completes, at the ``clk`` edge given in section 5.2 of the specification.
They keep the previous dwell's value during a capture and after an aborted
capture. ``DWELL_CYCLES`` is updated when a dwell ends, an aborted one
included.

The timestamp is the number of the first sample of A's first frame (8
times its frame number) modulo ``2**32`` (specification section 5.2). It
wraps with the sample counter every ``2**32`` A samples (64.6 s at
66.5 MS/s), so the recorder must add its own count of wraps since the last
sync to place a dwell in time.

4. West sample inputs
=====================

The samples, valids and sync are registered at the west pins with no logic
in front. The rules for accepting and numbering them (valid rate, overrun,
sync window, sync miss) are given in section 4.2 of the specification, and
the filter arithmetic in its sections 4.3 and 4.4. Data inputs are ignored in
cycles without their valid. The block ignores both paths while ``rst_n`` is
low and from then until the first sync.

5. Channelized streams
======================

Each path streams its frames on its own port, with no back-pressure, so the
recorder must take every channel. ``chn_x_valid`` is high for one cycle per
channel, with ``chn_x_index`` = 0 to 7 in order, one channel every second
cycle. The east port of channel ``c`` of a frame is driven after clock edge
``e + L - 2*(7 - c)``, where ``e`` is the edge that samples the frame's last
input sample at the west pins. ``L`` is a constant of the design, equal for
every frame of both paths whatever the phase of the two valids, and at most
42. The design's value is ``L = 27``, so channel 0 is driven after edge
``e + 13`` and channel 7 after edge ``e + 27``. While a port carries no
channel, its valid, index and data are 0.

A path delivers a frame at most every 16 cycles, so at the full sample rate
the channels of consecutive frames follow each other every second cycle. The
A and B ports are independent, and their frames can overlap in time. The
channel values are those of section 4.4 of the specification.

6. Detection stream
===================

Records leave on ``det_*`` with a valid and ready handshake. A record is
transferred at a rising edge of ``clk`` at which ``det_valid`` and
``det_ready`` are both high. ``det_valid`` and ``det_data`` come from
registers and never depend on ``det_ready`` in the same cycle. Once
``det_valid`` is high, it stays high and ``det_data`` stays unchanged until
the record is transferred, however long ``det_ready`` is held low. Only
``rst_n`` takes a record back. ``det_ready`` may be high while no record is
offered. Records leave in the order in which they were written, and with
``det_ready`` held high one record can be transferred every cycle. The
fields of a record are given below.

=========  =======  ===========================================================
Bits       Field    Meaning
=========  =======  ===========================================================
63:32      TIME     the dwell's timestamp: the number of the first sample of
                    A's first frame (8 times its frame number), modulo
                    ``2**32`` as in ``TIME_LO`` and ``TIME_HI``
                    (specification section 5.2)
31:29      CHANNEL  channel 0 to 7
28:23      LAG      lag, 6-bit two's complement
22:20      zero
19:0       METRIC   the metric of the cell
=========  =======  ===========================================================

7. Replay stream
================

Beats leave on ``rpl_*`` under the same rules as the detection stream:
``rpl_valid``, ``rpl_last``, ``rpl_path`` and ``rpl_data`` come from
registers, are independent of ``rpl_ready`` in the same cycle and stay
unchanged from the cycle in which ``rpl_valid`` rises until the beat is
transferred. The beats of a replay are described in section 7 of the
specification, and each carries the fields below.

=====================  ========================================================
Field                  Meaning
=====================  ========================================================
``rpl_path``           0 for an A word (even beats), 1 for a B word (odd beats)
``rpl_last``           1 on beat 383 only
``rpl_data[15:0]``     channel ``c - 1`` modulo 8, as ``{I[7:0], Q[7:0]}``
``rpl_data[31:16]``    channel ``c``
``rpl_data[47:32]``    channel ``c + 1`` modulo 8
=====================  ========================================================

The values are the 8-bit ring values of specification section 5.2. The
first beat is offered about 5 cycles after the replay starts, and the
replay fetches from the rings only as far ahead as its output stage has room.

8. Resets
=========

8.1 Length and release
----------------------

Each reset asserts asynchronously and is released through a two-stage
synchronizer of its own clock. The minimum pulse of either reset is 8
``ring_clk`` periods (320 ns) with both clocks running. This covers the
two-stage synchronizers of both domains, the ring node's abort of an open
access and the core's view of the request falling. In the ``shift``
mode the synchronizers are bypassed and the reset pins act on the flops
directly.

8.2 Core reset
--------------

While ``rst_n`` is low, no port of the core accepts a transfer, and the
ports behave as follows.

=============================  ===============================================
Ports                          While ``rst_n`` is low
=============================  ===============================================
``smp_*``                      ignored, and after the release until a sync
``chn_*``                      valid, index and data 0
``det_valid``, ``det_data``    0, and ``det_ready`` is ignored
``rpl_*`` outputs              0, and ``rpl_ready`` is ignored
ring                           frames are still forwarded. An access to this
                               node is answered ``core in reset`` and is not
                               performed.
=============================  ===============================================

``rst_n`` clears every core register: configuration to its default, the
ingress and sample counter (the block waits for a new ``smp_sync``), the
channelizer pipeline and filter history, capture, search, CFAR, replay,
the detection list pointers (queued records are lost), status flags,
``LIST_DROPS``, the ``SAMPLE_HI`` latch, ``TIME``, ``DWELL_CYCLES``,
rings-valid and the core side of the ring handshake. The SRAM contents and
the held read data of the register crossing are not reset.

The core leaves reset at the second ``clk`` edge after ``rst_n`` rises (the
third if the first edge misses the release) and samples its inputs from the
next edge on. A sync at the edge of the release is ignored. The ring node
learns of the release through its own synchronizer, so an access whose
start byte is sampled up to the fourth ``ring_clk`` edge after ``rst_n``
rises can still be answered ``core in reset``. From the fifth edge on, the
access is served. The master then repeats it.

8.3 Ring reset
--------------

While ``ring_rst_n`` is low, ``ring_out_frame`` and ``ring_out_data`` are 0
and ``ring_in_*`` are ignored. ``ring_rst_n`` clears the ring node: the
byte position, the frame header, the forwarding registers, the request and
its state machine, and the frame status. It leaves the core alone, so the
registers, the status, a running dwell or replay and the east streams carry
on. The held address and write data of the register crossing are not reset.

A frame that is under way when the reset asserts is cut: its remaining
bytes are neither decoded nor forwarded, and no status reaches the master.
After the release the node waits for an idle cycle before it decodes a
frame, so that the tail of a cut frame is not taken for a new one. The node
is released at the second ``ring_clk`` edge after ``ring_rst_n`` rises (the
third if the first edge misses the release). A frame whose byte 0 is sampled
at the first ``ring_clk`` edge after that release is ignored as a whole and
not forwarded. A frame must therefore start at least one idle cycle after
the release, that is with ``ring_in_frame`` low at the first edge after it.
Counted from the pin, a frame whose byte 0 is sampled at the fourth
``ring_clk`` edge after ``ring_rst_n`` rises is served when the release
meets the first edge, and a frame whose byte 0 comes at the fifth edge or
later is served in every case.

8.4 Both resets
---------------

With both resets low, both sets of rules apply. The first access after both
are released is served once the ring node is ready (section 8.3) and has
seen the core out of reset (section 8.2).

9. Conflicts and ordering
=========================

9.1 Commands
------------

The outcome of a command depends on the state of the block when the core
performs the ``CONTROL`` write, as listed below.

=====================================  =======================================
Condition at the command               Outcome
=====================================  =======================================
dwell start, block idle and synced     the dwell starts
dwell start, replay running or         the dwell waits and starts when the
waiting, no dwell waiting, synced      replay ends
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
``DWELL_REFUSED``. The following points follow from these rules and from
the design.

* Rings-valid is clear during a capture, so a replay requested during a
  capture is refused, and one requested during the search or the CFAR of
  the last channel waits. A waiting replay starts as soon as the dwell
  ends.
* At most one command waits at any time. A dwell waits only for a replay
  and a replay only for a dwell, and a second command of the waiting kind is
  refused.
* When both commands come in one write and the dwell starts, the dwell
  clears rings-valid and the replay is refused. When the dwell waits for a
  running replay, the replay is refused because one is running. When the
  dwell is refused, the replay follows its own rules. A replay request in
  the cycle in which a waiting dwell starts is refused for the same reason.
* ``DELAY`` and ``SCALE`` are copied when the dwell command is accepted,
  and ``REPLAY`` when the replay command is accepted, also for a command
  that then waits. A later write applies to the next command.
* A coefficient write takes effect in the filter in the next cycle, also
  during a capture. Frames in flight can mix the old and the new value, and
  the capture takes the frames as they come.
* A replay whose stream is stalled by ``rpl_ready`` keeps the rings, so a
  dwell waiting behind it waits as long. The channelized and detection
  streams are not affected.
* The capture, the search and the replay never use the rings at the same
  time, and a ring is never read and written in one cycle.

9.2 Register ring
-----------------

The register ring meets the resets and other frames as follows.

=====================================  =======================================
Case                                   Outcome
=====================================  =======================================
access cut by ``rst_n``                performed with the sent values if the
                                       core took the request before the
                                       reset, and then cleared with every
                                       register, otherwise never performed.
                                       The answer is ``done`` with the read
                                       value if the acknowledge reached the
                                       node, otherwise ``core in reset`` with
                                       read data 0.
access cut by ``ring_rst_n``           performed with the sent values if the
                                       core took the request, otherwise never
                                       performed. The frame is cut, so the
                                       master must read the register back to
                                       learn which.
access while the core is in reset      not performed, ``core in reset``
frame in the first ring cycle after    ignored and not forwarded (section
the node's release                     8.3)
frame while an earlier access is open  not performed, ``busy``
access open at byte 8                  ``late``, read data 0. A write is
                                       still performed.
=====================================  =======================================

Accesses are performed one at a time, in the order of their frames on the
ring.

9.3 Detection list and status
-----------------------------

The list, the status flags and the counters meet their updates as follows.

=====================================  =======================================
Case                                   Outcome
=====================================  =======================================
record write and list read in one      the write takes the memory port, and
cycle                                  the read waits for a free cycle
record that finds 256 queued           dropped, even if a record is accepted
                                       at ``det_*`` in the same cycle.
                                       ``LIST_DROPPED`` set, ``LIST_DROPS``
                                       counts it, and the queue keeps the
                                       records that came first.
``STATUS`` write of 1 in the cycle in  the event wins, and the flag stays set
which its flag is set
``LIST_DROPS`` written in the cycle    the drop is counted after the clear,
in which a drop is counted             so the register reads 1
``SAMPLE_LO`` and ``SAMPLE_HI``        consistent when read in that order
                                       (section 3.3). The order of other
                                       reads is free.
``TIME_LO`` and ``TIME_HI`` read       the two halves can come from two
while a capture completes              dwells. They are consistent when read
                                       while ``DWELL_BUSY`` is low, and every
                                       record carries the full timestamp.
=====================================  =======================================

9.4 Sync and overrun
--------------------

A sync or an overrun meets the dwell and the numbering as follows.

=====================================  =======================================
Case                                   Outcome
=====================================  =======================================
sync during a capture                  the dwell is aborted,
                                       ``CAPTURE_ABORTED`` set, rings-valid
                                       stays clear, no search runs,
                                       ``DWELL_CYCLES`` is updated and
                                       ``TIME`` keeps its value. The last
                                       ``clk`` edge at which a sync still
                                       aborts is given in section 5.2 of
                                       the specification.
sync just before a dwell start         the sync reaches the capture 8 cycles
                                       after the edge that samples it, so a
                                       dwell started in those cycles is
                                       aborted as well
sync during the search or the CFAR     the dwell completes, and its records
                                       keep the timestamp latched at its
                                       start in the old numbering. The
                                       sample counter and the frame
                                       numbering restart.
sync while a dwell waits for a         the dwell starts after the replay if
replay                                 the block is synchronized then, and is
                                       refused otherwise
second sync within the two-cycle       the later sync wins: sample 0 of each
sync window                            path is its first sample whose valid
                                       comes in the cycle of the later sync
                                       or the next one
valid right after an accepted valid    dropped, ``OVERRUN`` set. The rule is
of the same path                       applied before the sync window, and
                                       the path's numbering and filter are
                                       unaffected.
=====================================  =======================================

The two east streams and the channelized ports are independent of each
other, and their relative order is free.
