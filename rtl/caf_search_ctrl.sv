// ============================================================================
// caf_search_ctrl.sv : dwell commands, ring arbiter and search schedule
// ============================================================================

module caf_search_ctrl #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // commands and settings
  input  logic                cmd_dwell_pulse,
  input  logic                cmd_replay_pulse,
  input  logic [11:0]         cfg_delay,
  input  logic [7:0]          cfg_scale,
  input  logic [2:0]          cfg_rpl_channel,
  input  logic [5:0]          cfg_rpl_lag,
  input  logic                synced,

  // capture
  output logic                cap_start_pulse,
  output logic [11:0]         cap_delay,
  input  logic                cap_busy,
  input  logic                cap_done_pulse,
  input  logic                cap_abort_pulse,

  // replay
  output logic                rpl_start_pulse,
  output logic [2:0]          rpl_channel,
  output logic [5:0]          rpl_lag,
  input  logic                rpl_busy,

  // ring reads
  output logic                sa_en,
  output logic [7:0]          sa_addr,
  output logic                sa_half,
  output logic                sb_en,
  output logic [7:0]          sb_addr,
  output logic                sb_half,
  input  logic [63:0]         ring_a0_rdata,
  input  logic [63:0]         ring_a1_rdata,
  input  logic [63:0]         ring_b0_rdata,
  input  logic [63:0]         ring_b1_rdata,

  // metrics to the CFAR
  output logic                met_valid,
  output logic [2:0]          met_channel,
  output logic [5:0]          met_base,
  output logic [LANES-1:0]    met_mask,
  output logic [LANES*20-1:0] met_data,
  output logic                met_last,
  input  logic                cfar_busy,
  output logic [7:0]          cfar_scale,

  // status
  output logic                st_dwell_busy,
  output logic                st_dwell_waiting,
  output logic                st_replay_waiting,
  output logic                st_rings_valid,
  output logic                evt_dwell_refused,
  output logic                evt_replay_refused,
  output logic                evt_capture_aborted,
  output logic [15:0]         dwell_cycles
);

  // A group reads 192 A words and 191 + LANES B words, one of each per cycle.
  // The A reads trail the B reads by LANES - 1 cycles, so every lane finds its
  // B word in the window when the A word arrives.
  localparam int GROUPS     = (64 + LANES - 1) / LANES;
  localparam int STEPS      = 191 + LANES;
  localparam int LAST_WORD  = 254;

  // ==========================================================================
  // Command arbiter
  // ==========================================================================

  typedef enum logic [2:0] {
    DWELL_IDLE,
    DWELL_WAIT,
    DWELL_CAPTURE,
    DWELL_SEARCH,
    DWELL_FINISH
  } dwell_state_t;

  dwell_state_t dwell_state;
  dwell_state_t dwell_state_next;
  logic         replay_waiting;
  logic         rings_valid;
  logic         capture_done;
  logic         last_metrics;

  logic dwell_running;
  logic replay_running;
  logic dwell_accept;
  logic dwell_defer;
  logic dwell_resume;
  logic dwell_start;
  logic dwell_refuse;
  logic dwell_end;
  logic replay_accept;
  logic replay_defer;
  logic replay_resume;
  logic replay_start;
  logic search_start;

  assign dwell_running  = (dwell_state == DWELL_CAPTURE) || (dwell_state == DWELL_SEARCH) || (dwell_state == DWELL_FINISH);
  assign replay_running = rpl_start_pulse || rpl_busy;

  // dwell command
  assign dwell_accept = cmd_dwell_pulse && (dwell_state == DWELL_IDLE) && synced;
  assign dwell_defer  = dwell_accept && (replay_running || replay_waiting);

  // A waiting dwell that finds the block unsynchronized is refused, because
  // its capture would not start before the next sync aborts it.
  assign dwell_resume = (dwell_state == DWELL_WAIT) && !replay_running && !replay_waiting;
  assign dwell_start  = (dwell_accept && !dwell_defer) || (dwell_resume && synced);
  assign dwell_refuse = (cmd_dwell_pulse && !dwell_accept) || (dwell_resume && !synced);

  // replay command, after the dwell command of the same cycle
  assign replay_accept = cmd_replay_pulse && rings_valid && !dwell_start && !replay_running && !replay_waiting;
  assign replay_defer  = replay_accept && dwell_running;
  assign replay_resume = replay_waiting && !dwell_running;
  assign replay_start  = (replay_accept && !dwell_running) || replay_resume;

  // dwell progress
  assign search_start = (dwell_state == DWELL_CAPTURE) && capture_done && !cap_busy && !cap_abort_pulse;
  assign dwell_end    = ((dwell_state == DWELL_CAPTURE) && cap_abort_pulse) || ((dwell_state == DWELL_FINISH) && !cfar_busy);

  always_comb begin
    dwell_state_next = dwell_state;
    case (dwell_state)
      DWELL_IDLE: begin
        if (dwell_start) begin
          dwell_state_next = DWELL_CAPTURE;
        end else if (dwell_defer) begin
          dwell_state_next = DWELL_WAIT;
        end
      end
      DWELL_WAIT: begin
        if (dwell_start) begin
          dwell_state_next = DWELL_CAPTURE;
        end else if (dwell_resume) begin
          dwell_state_next = DWELL_IDLE;
        end
      end
      DWELL_CAPTURE: begin
        if (cap_abort_pulse) begin
          dwell_state_next = DWELL_IDLE;
        end else if (search_start) begin
          dwell_state_next = DWELL_SEARCH;
        end
      end
      DWELL_SEARCH: begin
        if (last_metrics) begin
          dwell_state_next = DWELL_FINISH;
        end
      end
      DWELL_FINISH: begin
        if (!cfar_busy) begin
          dwell_state_next = DWELL_IDLE;
        end
      end
      default: begin
        dwell_state_next = DWELL_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_state         <= DWELL_IDLE;
      replay_waiting      <= 1'b0;
      rings_valid         <= 1'b0;
      capture_done        <= 1'b0;
      cap_start_pulse     <= 1'b0;
      rpl_start_pulse     <= 1'b0;
      evt_dwell_refused   <= 1'b0;
      evt_replay_refused  <= 1'b0;
      evt_capture_aborted <= 1'b0;
    end else begin
      dwell_state         <= dwell_state_next;
      cap_start_pulse     <= dwell_start;
      rpl_start_pulse     <= replay_start;
      evt_dwell_refused   <= dwell_refuse;
      evt_replay_refused  <= cmd_replay_pulse && !replay_accept;
      evt_capture_aborted <= (dwell_state == DWELL_CAPTURE) && cap_abort_pulse;

      if (replay_defer) begin
        replay_waiting <= 1'b1;
      end else if (replay_resume) begin
        replay_waiting <= 1'b0;
      end

      if (dwell_start) begin
        rings_valid <= 1'b0;
      end else if (cap_done_pulse) begin
        rings_valid <= 1'b1;
      end

      if (dwell_start) begin
        capture_done <= 1'b0;
      end else if (cap_done_pulse) begin
        capture_done <= 1'b1;
      end
    end
  end

  // working settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_delay   <= '0;
      cfar_scale  <= '0;
      rpl_channel <= '0;
      rpl_lag     <= '0;
    end else begin
      if (dwell_accept) begin
        cap_delay  <= cfg_delay;
        cfar_scale <= cfg_scale;
      end
      if (replay_accept) begin
        rpl_channel <= cfg_rpl_channel;
        rpl_lag     <= cfg_rpl_lag;
      end
    end
  end

  assign st_dwell_busy     = dwell_running;
  assign st_dwell_waiting  = (dwell_state == DWELL_WAIT);
  assign st_replay_waiting = replay_waiting;
  assign st_rings_valid    = rings_valid;

  // ==========================================================================
  // Dwell length
  // ==========================================================================

  logic [15:0] dwell_count;
  logic [15:0] dwell_count_next;

  assign dwell_count_next = (dwell_count == 16'hFFFF) ? dwell_count : dwell_count + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_count  <= '0;
      dwell_cycles <= '0;
    end else begin
      if (dwell_start) begin
        dwell_count <= '0;
      end else if (dwell_running) begin
        dwell_count <= dwell_count_next;
      end
      if (dwell_end) begin
        dwell_cycles <= dwell_count_next;
      end
    end
  end

  // ==========================================================================
  // Ring read schedule
  // ==========================================================================

  logic       issue_run;
  logic [2:0] issue_channel;
  logic [4:0] issue_group;
  logic [7:0] issue_step;
  logic [5:0] issue_base;
  logic [8:0] b_word;
  logic       a_read;
  logic       b_read;
  logic [7:0] a_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_run     <= 1'b0;
      issue_channel <= '0;
      issue_group   <= '0;
      issue_step    <= '0;
      issue_base    <= '0;
      b_word        <= '0;
    end else begin
      if (search_start) begin
        issue_run     <= 1'b1;
        issue_channel <= '0;
        issue_group   <= '0;
        issue_step    <= '0;
        issue_base    <= '0;
        b_word        <= '0;
      end else if (issue_run) begin
        if (issue_step != 8'(STEPS - 1)) begin
          issue_step <= issue_step + 8'd1;
          b_word     <= b_word + 9'd1;
        end else if (issue_group != 5'(GROUPS - 1)) begin
          issue_step  <= '0;
          issue_group <= issue_group + 5'd1;
          issue_base  <= issue_base + 6'(LANES);
          b_word      <= 9'(issue_base) + 9'(LANES);
        end else begin
          issue_step    <= '0;
          issue_group   <= '0;
          issue_base    <= '0;
          b_word        <= '0;
          issue_channel <= issue_channel + 3'd1;
          issue_run     <= (issue_channel != 3'd7);
        end
      end
    end
  end

  // B words past the capture belong to lanes above +31 only, so they are not read
  assign a_read = issue_run && (issue_step >= 8'(LANES - 1));
  assign b_read = issue_run && (b_word <= 9'(LAST_WORD));
  assign a_word = issue_step - 8'(LANES - 1);

  // the top combines the ring users by OR, so idle outputs are zero
  assign sa_en   = a_read;
  assign sa_addr = a_read ? a_word : 8'd0;
  assign sa_half = a_read && issue_channel[2];
  assign sb_en   = b_read;
  assign sb_addr = b_read ? b_word[7:0] : 8'd0;
  assign sb_half = b_read && issue_channel[2];

  // The rings are never read during a capture or a replay.
  ring_read_exclusive : assert property (@(posedge clk) !((sa_en || sb_en) && (cap_busy || rpl_busy)));

  // ==========================================================================
  // Read pipeline and channel select
  // ==========================================================================

  // step flags of the A word, n = a_word
  logic [3:0] step_flags;

  assign step_flags[0] = (a_word[3:0] == 4'd0);
  assign step_flags[1] = (a_word[3:0] == 4'd15);
  assign step_flags[2] = (a_word < 8'd16);
  assign step_flags[3] = (a_word >= 8'd176);

  // read cycle t: address; t + 2: ring data; t + 3: window write; t + 5: lanes
  logic       a_read_1;
  logic       a_read_2;
  logic       a_read_3;
  logic       a_read_4;
  logic       a_read_5;
  logic       b_read_1;
  logic       b_read_2;
  logic       b_read_3;
  logic       b_slot_1;
  logic       b_slot_2;
  logic       b_slot_3;
  logic [2:0] channel_1;
  logic [2:0] channel_2;
  logic [3:0] flags_1;
  logic [3:0] flags_2;
  logic [3:0] flags_3;
  logic [3:0] flags_4;
  logic [3:0] flags_5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_1  <= 1'b0;
      a_read_2  <= 1'b0;
      a_read_3  <= 1'b0;
      a_read_4  <= 1'b0;
      a_read_5  <= 1'b0;
      b_read_1  <= 1'b0;
      b_read_2  <= 1'b0;
      b_read_3  <= 1'b0;
      b_slot_1  <= 1'b0;
      b_slot_2  <= 1'b0;
      b_slot_3  <= 1'b0;
      channel_1 <= '0;
      channel_2 <= '0;
      flags_1   <= '0;
      flags_2   <= '0;
      flags_3   <= '0;
      flags_4   <= '0;
      flags_5   <= '0;
    end else begin
      a_read_1  <= a_read;
      a_read_2  <= a_read_1;
      a_read_3  <= a_read_2;
      a_read_4  <= a_read_3;
      a_read_5  <= a_read_4;
      b_read_1  <= b_read;
      b_read_2  <= b_read_1;
      b_read_3  <= b_read_2;
      b_slot_1  <= issue_run;
      b_slot_2  <= b_slot_1;
      b_slot_3  <= b_slot_2;
      channel_1 <= issue_channel;
      channel_2 <= channel_1;
      flags_1   <= step_flags;
      flags_2   <= flags_1;
      flags_3   <= flags_2;
      flags_4   <= flags_3;
      flags_5   <= flags_4;
    end
  end

  // Bit b of channel 4s + k is word bit 4b + k of ring s.
  logic [63:0] word_a;
  logic [63:0] word_b;
  logic [15:0] select_a;
  logic [15:0] select_b;
  logic [15:0] window_a;
  logic [15:0] window_b;

  assign word_a = channel_2[2] ? ring_a1_rdata : ring_a0_rdata;
  assign word_b = channel_2[2] ? ring_b1_rdata : ring_b0_rdata;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      select_a[b] = word_a[4*b+int'(channel_2[1:0])];
      select_b[b] = word_b[4*b+int'(channel_2[1:0])];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_a <= '0;
      window_b <= '0;
    end else begin
      window_a <= select_a;
      window_b <= select_b;
    end
  end

  // ==========================================================================
  // Window file and lanes
  // ==========================================================================

  // Each group cycle takes the next B entry, whether or not its word is read,
  // so lane j reads the entry LANES - 1 - j behind the one being written.
  logic [2:0]           a_entry;
  logic [3:0]           b_entry;
  logic [LANES*4-1:0]   lane_entry;
  logic [15:0]          op_a;
  logic [LANES*16-1:0]  op_b;
  logic                 lane_enable;

  // lanes 1 and up repeat the valid of lane 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]     lane_metric_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_entry <= '0;
      b_entry <= '0;
    end else begin
      if (a_read_3) begin
        a_entry <= a_entry + 3'd1;
      end
      if (b_slot_3) begin
        b_entry <= b_entry + 4'd1;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_entry[4*j+:4] = b_entry - 4'(LANES - 1 - j);
    end
  end

  caf_window_rf #(
    .LANES (LANES)
  ) u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .wr_a_en    (a_read_3),
    .wr_a_entry (a_entry),
    .wr_a_data  (window_a),
    .wr_b_en    (b_read_3),
    .wr_b_entry (b_entry),
    .wr_b_data  (window_b),
    .rd_a_entry (a_entry),
    .rd_b_entry (lane_entry),
    .op_a       (op_a),
    .op_b       (op_b)
  );

  assign lane_enable = (dwell_state == DWELL_SEARCH);

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    caf_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (test_enable),
      .enable       (lane_enable),
      .op_a         (op_a),
      .op_b         (op_b[16*j+:16]),
      .step_valid   (a_read_5),
      .block_first  (flags_5[0]),
      .block_last   (flags_5[1]),
      .group_first  (flags_5[2]),
      .group_last   (flags_5[3]),
      .metric       (met_data[20*j+:20]),
      .metric_valid (lane_metric_valid[j])
    );
  end

  // ==========================================================================
  // Metric groups
  // ==========================================================================

  // The lanes run in lockstep, so lane 0 marks every group.
  logic [4:0] out_group;
  logic [2:0] out_channel;
  logic [5:0] out_base;

  assign met_valid    = lane_metric_valid[0] && (dwell_state == DWELL_SEARCH);
  assign met_channel  = out_channel;
  assign met_base     = out_base;
  assign met_last     = (out_group == 5'(GROUPS - 1));
  assign last_metrics = met_valid && met_last && (out_channel == 3'd7);

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      met_mask[j] = (7'(out_base) + 7'(j)) <= 7'd63;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_group   <= '0;
      out_channel <= '0;
      out_base    <= '0;
    end else begin
      if (search_start) begin
        out_group   <= '0;
        out_channel <= '0;
        out_base    <= '0;
      end else if (met_valid) begin
        if (met_last) begin
          out_group   <= '0;
          out_base    <= '0;
          out_channel <= out_channel + 3'd1;
        end else begin
          out_group <= out_group + 5'd1;
          out_base  <= out_base + 6'(LANES);
        end
      end
    end
  end

endmodule
