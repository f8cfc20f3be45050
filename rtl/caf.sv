// ============================================================================
// caf.sv : Runoff-CAF block top level
// ============================================================================

module caf #(
  parameter int LANES = 3
) (
  // clock, reset and test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // west samples
  input  logic [9:0]  smp_a_i,
  input  logic [9:0]  smp_a_q,
  input  logic        smp_a_valid,
  input  logic [9:0]  smp_b_i,
  input  logic [9:0]  smp_b_q,
  input  logic        smp_b_valid,
  input  logic        smp_sync,

  // east channelized streams
  output logic        chn_a_valid,
  output logic [2:0]  chn_a_index,
  output logic [11:0] chn_a_i,
  output logic [11:0] chn_a_q,
  output logic        chn_b_valid,
  output logic [2:0]  chn_b_index,
  output logic [11:0] chn_b_i,
  output logic [11:0] chn_b_q,

  // east detections
  output logic        det_valid,
  output logic [63:0] det_data,
  input  logic        det_ready,

  // east replay
  output logic        rpl_valid,
  output logic        rpl_last,
  output logic        rpl_path,
  output logic [47:0] rpl_data,
  input  logic        rpl_ready,

  // north register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_frame,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_frame,
  output logic [7:0]  ring_out_data
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic                core_rst_n;
  logic                ring_rst_sync_n;

  // ingress to filter
  logic                slot_valid;
  logic                slot_path;
  logic [9:0]          slot_i;
  logic [9:0]          slot_q;
  logic [2:0]          slot_branch;
  logic                slot_late;
  logic                slot_resync;
  logic [31:0]         sample_count;
  logic                synced;
  logic                evt_sync_miss;
  logic                evt_overrun;

  // filter to transform
  logic                branch_valid;
  logic                branch_path;
  logic [2:0]          branch_index;
  logic                branch_late;
  logic                branch_resync;
  logic signed [15:0]  branch_i;
  logic signed [15:0]  branch_q;

  // frame bus
  logic                frm_valid;
  logic                frm_path;
  logic [28:0]         frm_number;
  logic [191:0]        frm_bins;
  logic                frm_resync;

  // capture
  logic                cap_start_pulse;
  logic [11:0]         cap_delay;
  logic                cap_busy;
  logic                cap_done_pulse;
  logic                cap_abort_pulse;
  logic [31:0]         cap_timestamp;

  // replay control
  logic                rpl_start_pulse;
  logic [2:0]          rpl_channel;
  logic [5:0]          rpl_lag;
  logic                rpl_busy;

  // ring users
  logic                wa_en;
  logic [7:0]          wa_addr;
  logic [63:0]         wa_data0;
  logic [63:0]         wa_data1;
  logic                wb_en;
  logic [7:0]          wb_addr;
  logic [63:0]         wb_data0;
  logic [63:0]         wb_data1;
  logic                sa_en;
  logic [7:0]          sa_addr;
  logic                sa_half;
  logic                sb_en;
  logic [7:0]          sb_addr;
  logic                sb_half;
  logic                pa_en;
  logic [7:0]          pa_addr;
  logic                pb_en;
  logic [7:0]          pb_addr;
  logic [63:0]         ring_a0_rdata;
  logic [63:0]         ring_a1_rdata;
  logic [63:0]         ring_b0_rdata;
  logic [63:0]         ring_b1_rdata;

  // ring ports
  logic                search_a0;
  logic                search_a1;
  logic                search_b0;
  logic                search_b1;
  logic                ring_a0_cs;
  logic                ring_a1_cs;
  logic                ring_b0_cs;
  logic                ring_b1_cs;
  logic [7:0]          ring_a0_addr;
  logic [7:0]          ring_a1_addr;
  logic [7:0]          ring_b0_addr;
  logic [7:0]          ring_b1_addr;

  // metrics and records
  logic                met_valid;
  logic [2:0]          met_channel;
  logic [5:0]          met_base;
  logic [LANES-1:0]    met_mask;
  logic [LANES*20-1:0] met_data;
  logic                met_last;
  logic                cfar_busy;
  logic [7:0]          cfar_scale;
  logic                rec_valid;
  logic [63:0]         rec_data;

  // detection list
  logic                list_cs;
  logic                list_we;
  logic [7:0]          list_addr;
  logic [63:0]         list_wdata;
  logic [63:0]         list_rdata;
  logic [8:0]          list_count;
  logic                evt_list_drop;

  // commands, settings and status
  logic                cmd_dwell_pulse;
  logic                cmd_replay_pulse;
  logic [11:0]         cfg_delay;
  logic [7:0]          cfg_scale;
  logic [2:0]          cfg_rpl_channel;
  logic [5:0]          cfg_rpl_lag;
  logic [511:0]        coef;
  logic                st_dwell_busy;
  logic                st_dwell_waiting;
  logic                st_replay_waiting;
  logic                st_rings_valid;
  logic                evt_dwell_refused;
  logic                evt_replay_refused;
  logic                evt_capture_aborted;
  logic [15:0]         dwell_cycles;

  // register crossing
  logic                acc_req;
  logic                acc_write;
  logic [7:0]          acc_addr;
  logic [15:0]         acc_wdata;
  logic                acc_ack;
  logic [15:0]         acc_rdata;

  // ==========================================================================
  // Resets
  // ==========================================================================

  caf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  caf_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // Chains are stitched by the flow
  assign scan_out = 8'h00;

  // ==========================================================================
  // Channelizer
  // ==========================================================================

  caf_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .smp_a_i       (smp_a_i),
    .smp_a_q       (smp_a_q),
    .smp_a_valid   (smp_a_valid),
    .smp_b_i       (smp_b_i),
    .smp_b_q       (smp_b_q),
    .smp_b_valid   (smp_b_valid),
    .smp_sync      (smp_sync),
    .slot_valid    (slot_valid),
    .slot_path     (slot_path),
    .slot_i        (slot_i),
    .slot_q        (slot_q),
    .slot_branch   (slot_branch),
    .slot_late     (slot_late),
    .slot_resync   (slot_resync),
    .sample_count  (sample_count),
    .synced        (synced),
    .sync_pulse    (),
    .evt_sync_miss (evt_sync_miss),
    .evt_overrun   (evt_overrun)
  );

  caf_pfb u_pfb (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .coef          (coef),
    .slot_valid    (slot_valid),
    .slot_path     (slot_path),
    .slot_i        (slot_i),
    .slot_q        (slot_q),
    .slot_branch   (slot_branch),
    .slot_late     (slot_late),
    .slot_resync   (slot_resync),
    .branch_valid  (branch_valid),
    .branch_path   (branch_path),
    .branch_index  (branch_index),
    .branch_late   (branch_late),
    .branch_resync (branch_resync),
    .branch_i      (branch_i),
    .branch_q      (branch_q)
  );

  caf_fft8 u_fft (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .branch_valid  (branch_valid),
    .branch_path   (branch_path),
    .branch_index  (branch_index),
    .branch_late   (branch_late),
    .branch_resync (branch_resync),
    .branch_i      (branch_i),
    .branch_q      (branch_q),
    .chn_a_valid   (chn_a_valid),
    .chn_a_index   (chn_a_index),
    .chn_a_i       (chn_a_i),
    .chn_a_q       (chn_a_q),
    .chn_b_valid   (chn_b_valid),
    .chn_b_index   (chn_b_index),
    .chn_b_i       (chn_b_i),
    .chn_b_q       (chn_b_q),
    .frm_valid     (frm_valid),
    .frm_path      (frm_path),
    .frm_number    (frm_number),
    .frm_bins      (frm_bins),
    .frm_resync    (frm_resync)
  );

  // ==========================================================================
  // Capture and replay
  // ==========================================================================

  caf_ring_writer u_writer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .frm_valid       (frm_valid),
    .frm_path        (frm_path),
    .frm_number      (frm_number),
    .frm_bins        (frm_bins),
    .frm_resync      (frm_resync),
    .cap_start_pulse (cap_start_pulse),
    .cap_delay       (cap_delay),
    .cap_busy        (cap_busy),
    .cap_done_pulse  (cap_done_pulse),
    .cap_abort_pulse (cap_abort_pulse),
    .cap_timestamp   (cap_timestamp),
    .wa_en           (wa_en),
    .wa_addr         (wa_addr),
    .wa_data0        (wa_data0),
    .wa_data1        (wa_data1),
    .wb_en           (wb_en),
    .wb_addr         (wb_addr),
    .wb_data0        (wb_data0),
    .wb_data1        (wb_data1)
  );

  caf_replay u_replay (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .rpl_start_pulse (rpl_start_pulse),
    .rpl_channel     (rpl_channel),
    .rpl_lag         (rpl_lag),
    .rpl_busy        (rpl_busy),
    .pa_en           (pa_en),
    .pa_addr         (pa_addr),
    .pb_en           (pb_en),
    .pb_addr         (pb_addr),
    .ring_a0_rdata   (ring_a0_rdata),
    .ring_a1_rdata   (ring_a1_rdata),
    .ring_b0_rdata   (ring_b0_rdata),
    .ring_b1_rdata   (ring_b1_rdata),
    .rpl_valid       (rpl_valid),
    .rpl_last        (rpl_last),
    .rpl_path        (rpl_path),
    .rpl_data        (rpl_data),
    .rpl_ready       (rpl_ready)
  );

  // ==========================================================================
  // Sample rings
  // ==========================================================================

  // Every user drives zeros while idle, so the ports are ORed. The search
  // address is split by half because it is not zero while the other half is read.
  assign search_a0 = sa_en & ~sa_half;
  assign search_a1 = sa_en & sa_half;
  assign search_b0 = sb_en & ~sb_half;
  assign search_b1 = sb_en & sb_half;

  assign ring_a0_cs   = wa_en | search_a0 | pa_en;
  assign ring_a1_cs   = wa_en | search_a1 | pa_en;
  assign ring_b0_cs   = wb_en | search_b0 | pb_en;
  assign ring_b1_cs   = wb_en | search_b1 | pb_en;
  assign ring_a0_addr = wa_addr | (sa_addr & {8{search_a0}}) | pa_addr;
  assign ring_a1_addr = wa_addr | (sa_addr & {8{search_a1}}) | pa_addr;
  assign ring_b0_addr = wb_addr | (sb_addr & {8{search_b0}}) | pb_addr;
  assign ring_b1_addr = wb_addr | (sb_addr & {8{search_b1}}) | pb_addr;

  caf_sram_256x64 u_ring_a0 (
    .clk   (clk),
    .cs    (ring_a0_cs),
    .we    (wa_en),
    .addr  (ring_a0_addr),
    .wdata (wa_data0),
    .rdata (ring_a0_rdata)
  );

  caf_sram_256x64 u_ring_a1 (
    .clk   (clk),
    .cs    (ring_a1_cs),
    .we    (wa_en),
    .addr  (ring_a1_addr),
    .wdata (wa_data1),
    .rdata (ring_a1_rdata)
  );

  caf_sram_256x64 u_ring_b0 (
    .clk   (clk),
    .cs    (ring_b0_cs),
    .we    (wb_en),
    .addr  (ring_b0_addr),
    .wdata (wb_data0),
    .rdata (ring_b0_rdata)
  );

  caf_sram_256x64 u_ring_b1 (
    .clk   (clk),
    .cs    (ring_b1_cs),
    .we    (wb_en),
    .addr  (ring_b1_addr),
    .wdata (wb_data1),
    .rdata (ring_b1_rdata)
  );

  // ==========================================================================
  // Search, CFAR and detection list
  // ==========================================================================

  caf_search_ctrl #(
    .LANES (LANES)
  ) u_search (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .cmd_dwell_pulse     (cmd_dwell_pulse),
    .cmd_replay_pulse    (cmd_replay_pulse),
    .cfg_delay           (cfg_delay),
    .cfg_scale           (cfg_scale),
    .cfg_rpl_channel     (cfg_rpl_channel),
    .cfg_rpl_lag         (cfg_rpl_lag),
    .synced              (synced),
    .cap_start_pulse     (cap_start_pulse),
    .cap_delay           (cap_delay),
    .cap_busy            (cap_busy),
    .cap_done_pulse      (cap_done_pulse),
    .cap_abort_pulse     (cap_abort_pulse),
    .rpl_start_pulse     (rpl_start_pulse),
    .rpl_channel         (rpl_channel),
    .rpl_lag             (rpl_lag),
    .rpl_busy            (rpl_busy),
    .sa_en               (sa_en),
    .sa_addr             (sa_addr),
    .sa_half             (sa_half),
    .sb_en               (sb_en),
    .sb_addr             (sb_addr),
    .sb_half             (sb_half),
    .ring_a0_rdata       (ring_a0_rdata),
    .ring_a1_rdata       (ring_a1_rdata),
    .ring_b0_rdata       (ring_b0_rdata),
    .ring_b1_rdata       (ring_b1_rdata),
    .met_valid           (met_valid),
    .met_channel         (met_channel),
    .met_base            (met_base),
    .met_mask            (met_mask),
    .met_data            (met_data),
    .met_last            (met_last),
    .cfar_busy           (cfar_busy),
    .cfar_scale          (cfar_scale),
    .st_dwell_busy       (st_dwell_busy),
    .st_dwell_waiting    (st_dwell_waiting),
    .st_replay_waiting   (st_replay_waiting),
    .st_rings_valid      (st_rings_valid),
    .evt_dwell_refused   (evt_dwell_refused),
    .evt_replay_refused  (evt_replay_refused),
    .evt_capture_aborted (evt_capture_aborted),
    .dwell_cycles        (dwell_cycles)
  );

  caf_cfar #(
    .LANES (LANES)
  ) u_cfar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .met_valid     (met_valid),
    .met_channel   (met_channel),
    .met_base      (met_base),
    .met_mask      (met_mask),
    .met_data      (met_data),
    .met_last      (met_last),
    .cfar_scale    (cfar_scale),
    .cap_timestamp (cap_timestamp),
    .cfar_busy     (cfar_busy),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data)
  );

  caf_det_list u_list_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .det_valid     (det_valid),
    .det_data      (det_data),
    .det_ready     (det_ready),
    .list_cs       (list_cs),
    .list_we       (list_we),
    .list_addr     (list_addr),
    .list_wdata    (list_wdata),
    .list_rdata    (list_rdata),
    .list_count    (list_count),
    .evt_list_drop (evt_list_drop)
  );

  caf_sram_256x64 u_list (
    .clk   (clk),
    .cs    (list_cs),
    .we    (list_we),
    .addr  (list_addr),
    .wdata (list_wdata),
    .rdata (list_rdata)
  );

  // ==========================================================================
  // Registers and register ring
  // ==========================================================================

  caf_regs u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .acc_req             (acc_req),
    .acc_write           (acc_write),
    .acc_addr            (acc_addr),
    .acc_wdata           (acc_wdata),
    .acc_ack             (acc_ack),
    .acc_rdata           (acc_rdata),
    .cmd_dwell_pulse     (cmd_dwell_pulse),
    .cmd_replay_pulse    (cmd_replay_pulse),
    .cfg_delay           (cfg_delay),
    .cfg_scale           (cfg_scale),
    .cfg_rpl_channel     (cfg_rpl_channel),
    .cfg_rpl_lag         (cfg_rpl_lag),
    .coef                (coef),
    .synced              (synced),
    .st_dwell_busy       (st_dwell_busy),
    .st_dwell_waiting    (st_dwell_waiting),
    .st_replay_busy      (rpl_busy),
    .st_replay_waiting   (st_replay_waiting),
    .st_rings_valid      (st_rings_valid),
    .evt_dwell_refused   (evt_dwell_refused),
    .evt_replay_refused  (evt_replay_refused),
    .evt_capture_aborted (evt_capture_aborted),
    .evt_list_drop       (evt_list_drop),
    .evt_sync_miss       (evt_sync_miss),
    .evt_overrun         (evt_overrun),
    .list_count          (list_count),
    .sample_count        (sample_count),
    .cap_timestamp       (cap_timestamp),
    .cap_done_pulse      (cap_done_pulse),
    .dwell_cycles        (dwell_cycles)
  );

  caf_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_frame  (ring_in_frame),
    .ring_in_data   (ring_in_data),
    .ring_out_frame (ring_out_frame),
    .ring_out_data  (ring_out_data),
    .acc_req        (acc_req),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_ack        (acc_ack),
    .acc_rdata      (acc_rdata),
    .core_ready     (core_rst_n)
  );

  // ==========================================================================
  // Ring access checks
  // ==========================================================================

  a_ring_a0_read_write : assert property (@(posedge clk)
    !(wa_en && (search_a0 || pa_en)));
  a_ring_a1_read_write : assert property (@(posedge clk)
    !(wa_en && (search_a1 || pa_en)));
  a_ring_b0_read_write : assert property (@(posedge clk)
    !(wb_en && (search_b0 || pb_en)));
  a_ring_b1_read_write : assert property (@(posedge clk)
    !(wb_en && (search_b1 || pb_en)));
  a_ring_a_readers     : assert property (@(posedge clk)
    !(sa_en && pa_en));
  a_ring_b_readers     : assert property (@(posedge clk)
    !(sb_en && pb_en));
  a_ring_idle_zero     : assert property (@(posedge clk)
    (wa_en || wa_addr == 8'h00) && (wb_en || wb_addr == 8'h00) &&
    (sa_en || sa_addr == 8'h00) && (sb_en || sb_addr == 8'h00) &&
    (pa_en || pa_addr == 8'h00) && (pb_en || pb_addr == 8'h00));

endmodule
