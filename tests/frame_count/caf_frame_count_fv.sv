// ============================================================================
// caf_frame_count_fv.sv : frame numbers against the sample counter
// ============================================================================

module caf_frame_count_fv (
  input logic clk,
  input logic rst_n,
  input logic smp_a_valid,
  input logic smp_b_valid,
  input logic smp_sync
);

  localparam logic [28:0] TOP = '1;

  // The wrap task starts four samples into frame 2**29 - 1 of both paths.
  // Its script sets the design's flops to match.
`ifdef WRAP_START
  localparam logic        START_KNOWN = 1'b1;
  localparam logic [28:0] START_FRAME = TOP;
`else
  localparam logic        START_KNOWN = 1'b0;
  localparam logic [28:0] START_FRAME = '0;
`endif

  logic               slot_valid;
  logic               slot_path;
  logic [9:0]         slot_i;
  logic [9:0]         slot_q;
  logic [2:0]         slot_branch;
  logic               slot_late;
  logic               slot_resync;
  logic [31:0]        sample_count;
  logic               branch_valid;
  logic               branch_path;
  logic [2:0]         branch_index;
  logic               branch_late;
  logic               branch_resync;
  logic signed [15:0] branch_i;
  logic signed [15:0] branch_q;
  logic               frm_valid;
  logic               frm_path;
  logic [28:0]        frm_number;
  logic               frm_resync;

  // ==========================================================================
  // Channelizer control
  // ==========================================================================

  // Sample values and coefficients reach no frame number, so they are tied
  caf_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_a_i       (10'd0),
    .smp_a_q       (10'd0),
    .smp_a_valid   (smp_a_valid),
    .smp_b_i       (10'd0),
    .smp_b_q       (10'd0),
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
    .synced        (),
    .sync_pulse    (),
    .evt_sync_miss (),
    .evt_overrun   ()
  );

  caf_pfb u_pfb (
    .clk           (clk),
    .rst_n         (rst_n),
    .coef          (512'd0),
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
    .rst_n         (rst_n),
    .branch_valid  (branch_valid),
    .branch_path   (branch_path),
    .branch_index  (branch_index),
    .branch_late   (branch_late),
    .branch_resync (branch_resync),
    .branch_i      (branch_i),
    .branch_q      (branch_q),
    .chn_a_valid   (),
    .chn_a_index   (),
    .chn_a_i       (),
    .chn_a_q       (),
    .chn_b_valid   (),
    .chn_b_index   (),
    .chn_b_i       (),
    .chn_b_q       (),
    .frm_valid     (frm_valid),
    .frm_path      (frm_path),
    .frm_number    (frm_number),
    .frm_bins      (),
    .frm_resync    (frm_resync)
  );

  // ==========================================================================
  // Environment
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (START_KNOWN) begin
      assume (rst_n);
    end else if (!started) begin
      assume (!rst_n);
    end
  end

  // ==========================================================================
  // Expected numbers
  // ==========================================================================

  // The slot stage shows the counter with the frame's last sample counted,
  // so the frame number is one less than the counter's upper 29 bits
  logic        a_last_sample;
  logic        a_frame;
  logic        b_frame;
  logic        pending_q   = 1'b0;
  logic [28:0] expected_q  = '0;
  logic        a_seen_q    = START_KNOWN;
  logic [28:0] a_number_q  = START_FRAME - 29'd1;
  logic        b_seen_q    = START_KNOWN;
  logic [28:0] b_number_q  = START_FRAME - 29'd1;
  logic        a_wrapped_q = 1'b0;
  logic        b_wrapped_q = 1'b0;

  assign a_last_sample = slot_valid && !slot_path && slot_branch == 3'd0;
  assign a_frame       = frm_valid && !frm_path;
  assign b_frame       = frm_valid && frm_path;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q  <= 1'b0;
      expected_q <= '0;
    end else if (a_last_sample) begin
      pending_q  <= 1'b1;
      expected_q <= sample_count[31:3] - 29'd1;
    end else if (a_frame) begin
      pending_q  <= 1'b0;
    end
  end

  // A frame that meets the resync marker is the last of the old numbering
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_seen_q   <= 1'b0;
      a_number_q <= '0;
      b_seen_q   <= 1'b0;
      b_number_q <= '0;
    end else begin
      if (a_frame) begin
        a_number_q <= frm_number;
      end
      if (b_frame) begin
        b_number_q <= frm_number;
      end
      a_seen_q <= !frm_resync && (a_seen_q || a_frame);
      b_seen_q <= !frm_resync && (b_seen_q || b_frame);
    end
  end

  always_ff @(posedge clk) begin
    if (a_frame && a_seen_q && a_number_q == TOP && frm_number == 29'd0) begin
      a_wrapped_q <= 1'b1;
    end
    if (b_frame && b_seen_q && b_number_q == TOP && frm_number == 29'd0) begin
      b_wrapped_q <= 1'b1;
    end
  end

  // ==========================================================================
  // Design state for the induction
  // ==========================================================================

  // A frame ends from the acceptance of its last sample to the frame count.
  // A sample accepted in the B slot waits one cycle before its slot.
  logic        end_wait;
  logic        end_tag0;
  logic        end_tag1;
  logic        end_branch;
  logic        end_first;
  logic        end_second;
  logic [2:0]  ends;
  logic        marker;
  logic [28:0] frame_count_a;
  logic [28:0] frame_count_b;

  assign end_wait   = u_ingress.a_taken_q && !u_ingress.b_slot_q && u_ingress.a_branch_prev_q == 3'd0;
  assign end_tag0   = u_pfb.tag_valid_q[0] && !u_pfb.tag_path_q[0] && u_pfb.tag_index_q[0] == 3'd0;
  assign end_tag1   = u_pfb.tag_valid_q[1] && !u_pfb.tag_path_q[1] && u_pfb.tag_index_q[1] == 3'd0;
  assign end_branch = branch_valid && !branch_path && branch_index == 3'd0;
  assign end_first  = u_fft.first_valid_q && !u_fft.first_path_q;
  assign end_second = u_fft.second_valid_q && !u_fft.second_path_q;
  assign ends       = 3'(end_wait) + 3'(a_last_sample) + 3'(end_tag0) + 3'(end_tag1) + 3'(end_branch)
                      + 3'(end_first) + 3'(end_second);

  // The resync marker between the sync register and the frame count
  assign marker = u_ingress.sync_prev_q || slot_resync || u_pfb.tag_resync_q[0] || u_pfb.tag_resync_q[1]
                  || branch_resync || u_fft.first_resync_q || u_fft.second_resync_q;

  assign frame_count_a = u_fft.frame_count_q[0];
  assign frame_count_b = u_fft.frame_count_q[1];

  // ==========================================================================
  // Properties
  // ==========================================================================

  // The first eight are the checks. The rest hold the design state to the
  // harness, so that the induction closes at a small depth.
  always @(posedge clk) begin
    if (rst_n) begin
      a_last_sample_count : assert (!a_last_sample || sample_count[2:0] == 3'd0);
      a_number_is_count   : assert (!a_frame || (pending_q && frm_number == expected_q));
      a_number_steps      : assert (!(a_frame && a_seen_q) || frm_number == a_number_q + 29'd1);
      a_number_wraps      : assert (!(a_frame && a_seen_q && a_number_q == TOP) || frm_number == 29'd0);
      a_number_restarts   : assert (!(a_frame && !a_seen_q) || frm_number == 29'd0);
      b_number_steps      : assert (!(b_frame && b_seen_q) || frm_number == b_number_q + 29'd1);
      b_number_wraps      : assert (!(b_frame && b_seen_q && b_number_q == TOP) || frm_number == 29'd0);
      b_number_restarts   : assert (!(b_frame && !b_seen_q) || frm_number == 29'd0);

      taken_branch        : assert (!u_ingress.a_taken_q || u_ingress.a_branch_prev_q == ~3'(sample_count - 32'd1));
      window_marker       : assert (!u_ingress.a_window_q || u_ingress.sync_prev_q);
      count_in_flight     : assert (marker || sample_count[31:3] == frame_count_a + 29'(ends));
      pending_in_flight   : assert (pending_q == (end_tag0 || end_tag1 || end_branch || end_first || end_second
                                                  || a_frame));
      pending_number      : assert (!pending_q || a_frame || expected_q == frame_count_a);
      count_a_follows     : assert (frm_resync ? frame_count_a == 29'd0
                                    : frame_count_a == (a_seen_q ? a_number_q + 29'd1 : 29'd0) + 29'(a_frame));
      count_b_follows     : assert (frm_resync ? frame_count_b == 29'd0
                                    : frame_count_b == (b_seen_q ? b_number_q + 29'd1 : 29'd0) + 29'(b_frame));
    end
  end

  // Frame 2**29 - 1 then frame 0 on both paths, without a sync
  always @(posedge clk) begin
    if (START_KNOWN) begin
      wrap_seen : cover (a_wrapped_q && b_wrapped_q);
    end
  end

endmodule
