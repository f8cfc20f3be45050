.. ============================================================================
.. units.rst : Runoff-CAF unit interfaces
.. ============================================================================

==========================
Runoff-CAF unit interfaces
==========================

1. Hierarchy
============

The top module ``caf`` holds the units below, one module per file in
``rtl/``. All core units run on ``clk`` with the synchronized core reset
``core_rst_n`` (active low, asynchronous assert). Single-cycle pulses are
named ``*_pulse`` or ``evt_*``.

==================  ====================  =====================================
Instance            Module                Function
==================  ====================  =====================================
u_core_reset        caf_reset_sync        ``rst_n`` to ``core_rst_n``
u_ring_reset        caf_reset_sync        ``ring_rst_n`` to ``ring_rst_sync_n``
u_ingress           caf_ingress           input registers, numbering, slots
u_pfb               caf_pfb               polyphase filter
u_fft               caf_fft8              transform, requantization, east
                                          channelized ports, frame bus
u_writer            caf_ring_writer       capture into the rings
u_replay            caf_replay            replay stream
u_window            caf_window_rf         window register file
u_lane[0..LANES-1]  caf_lane              correlator lanes
u_search            caf_search_ctrl       commands, capture/search schedule
u_cfar              caf_cfar              CFAR and records
u_list_ctrl         caf_det_list          detection queue and east stream
u_regs              caf_regs              registers, core side of handshake
u_ring_node         caf_ring_node         ring frames, ring side
u_ring_a0 .. b1     caf_sram_256x64       sample rings
u_list              caf_sram_256x64       detection list
==================  ====================  =====================================

2. Frame bus (caf_fft8 to caf_ring_writer)
==========================================

One cycle per frame and path, with the same 12-bit values that stream east.

=================  ======  ===================================================
Signal             Width   Meaning
=================  ======  ===================================================
frm_valid          1       a frame is on the bus
frm_path           1       0 A, 1 B
frm_number         29      frame number since the sync
frm_bins           192     channel c at [24c+23:24c] as {I[11:0], Q[11:0]}
frm_resync         1       a sync took effect: every frame before this pulse
                           has the old numbering, every frame after it the new
=================  ======  ===================================================

``frm_resync`` travels through the channelizer in order with the samples, so
that it reaches the frame bus after the last frame completed before the sync
and before the first frame after it. It is never in the same cycle as
``frm_valid``.

``caf_ingress`` also gives ``sample_count[31:0]``, ``synced``,
``sync_pulse`` (a sync took effect), ``evt_sync_miss`` and ``evt_overrun``.

3. Ring ports
=============

``caf_sram_256x64`` has ``clk``, ``cs``, ``we``, ``addr[7:0]``,
``wdata[63:0]`` and ``rdata[63:0]``. A read with the address in cycle ``t``
gives ``rdata`` in cycle ``t + 2``, from a register at the macro, which holds
its value until the next read. The top combines the users of each ring by OR,
since each drives zeros when idle, and asserts that no ring sees a read and a
write in one cycle.

=====================  ============================================================
User                   Signals
=====================  ============================================================
caf_ring_writer        ``wa_en, wa_addr[7:0], wa_data0[63:0], wa_data1[63:0]``
                       (A rings 0 and 1), ``wb_*`` alike for the B rings
caf_search_ctrl        ``sa_en, sa_addr[7:0], sa_half`` (reads ``u_ring_a0`` for
                       half 0, ``u_ring_a1`` for half 1), ``sb_*`` alike
caf_replay             ``pa_en, pa_addr[7:0]`` (reads both A rings),
                       ``pb_en, pb_addr[7:0]`` (both B rings)
=====================  ============================================================

All four rings' ``rdata`` go to caf_search_ctrl and caf_replay.

4. Command and capture
======================

=====================  ===========  ==============================================
Signal                 From         Meaning
=====================  ===========  ==============================================
cmd_dwell_pulse        caf_regs     CONTROL.DWELL written with 1
cmd_replay_pulse       caf_regs     CONTROL.REPLAY written with 1
cfg_delay[11:0]        caf_regs     DELAY
cfg_scale[7:0]         caf_regs     SCALE
cfg_rpl_channel[2:0]   caf_regs     REPLAY.CHANNEL
cfg_rpl_lag[5:0]       caf_regs     REPLAY.LAG
cap_start_pulse        search       start a capture
cap_delay[11:0]        search       working D, stable while capturing
cap_busy               writer       capture running
cap_done_pulse         writer       both rings complete
cap_abort_pulse        writer       ended by a sync
cap_timestamp[31:0]    writer       latched at the start
rpl_start_pulse        search       start a replay
rpl_channel, rpl_lag   search       working settings, stable while streaming
rpl_busy               replay       from the start pulse's next cycle to the
                                    last beat's acceptance
=====================  ===========  ==============================================

caf_search_ctrl gives the status bits DWELL_BUSY, DWELL_WAITING,
REPLAY_WAITING and RINGS_VALID, the events ``evt_dwell_refused``,
``evt_replay_refused`` and ``evt_capture_aborted``, ``dwell_cycles[15:0]``
and the working ``cfar_scale[7:0]``.

5. Metrics and records
======================

The lanes run in lockstep and hand one group of metrics to the CFAR at a
time.

=====================  ============  ===========================================
Signal                 Width         Meaning
=====================  ============  ===========================================
met_valid              1             a group of metrics
met_channel            3             channel
met_base               6             cell index of lane 0 (group x LANES)
met_mask               LANES         lanes whose lag is in range
met_data               LANES x 20    lane j at [20j+19:20j]
met_last               1             last group of the channel
cfar_busy              1             high from the cycle after met_last until
                                     the channel's last record has been passed
rec_valid              1             a record to the list (no back-pressure)
rec_data               64            the record
=====================  ============  ===========================================

At least 150 cycles pass between a channel's ``met_last`` and the next
channel's first ``met_valid``. caf_det_list gives ``list_count[8:0]`` and
``evt_list_drop``.

6. Register crossing
====================

=====================  ============  ===========================================
Signal                 Domain        Meaning
=====================  ============  ===========================================
acc_req                ring          request, four-phase
acc_write              ring          held: 1 write
acc_addr[7:0]          ring          held address
acc_wdata[15:0]        ring          held write data
acc_ack                core          acknowledge
acc_rdata[15:0]        core          held read data
core_ready             core          ``core_rst_n`` as a level, synchronized in
                                     the ring node
=====================  ============  ===========================================

The held registers have no reset. Each receiver synchronizes the request or
acknowledge with ``caf_sync`` and copies the held values in the first cycle
that it sees the synchronized edge.
