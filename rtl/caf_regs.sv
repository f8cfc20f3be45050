// ============================================================================
// caf_regs.sv : register map, core side of the crossing
// ============================================================================

module caf_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         acc_req,
  input  logic         acc_write,
  input  logic [7:0]   acc_addr,
  input  logic [15:0]  acc_wdata,
  output logic         acc_ack,
  output logic [15:0]  acc_rdata,
  output logic         cmd_dwell_pulse,
  output logic         cmd_replay_pulse,
  output logic [11:0]  cfg_delay,
  output logic [7:0]   cfg_scale,
  output logic [2:0]   cfg_rpl_channel,
  output logic [5:0]   cfg_rpl_lag,
  output logic [511:0] coef,
  input  logic         synced,
  input  logic         st_dwell_busy,
  input  logic         st_dwell_waiting,
  input  logic         st_replay_busy,
  input  logic         st_replay_waiting,
  input  logic         st_rings_valid,
  input  logic         evt_dwell_refused,
  input  logic         evt_replay_refused,
  input  logic         evt_capture_aborted,
  input  logic         evt_list_drop,
  input  logic         evt_sync_miss,
  input  logic         evt_overrun,
  input  logic [8:0]   list_count,
  input  logic [31:0]  sample_count,
  input  logic [31:0]  cap_timestamp,
  input  logic         cap_done_pulse,
  input  logic [15:0]  dwell_cycles
);

  // ==========================================================================
  // Register addresses
  // ==========================================================================

  localparam logic [7:0]  ADDR_ID           = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL      = 8'h01;
  localparam logic [7:0]  ADDR_STATUS       = 8'h02;
  localparam logic [7:0]  ADDR_DELAY        = 8'h03;
  localparam logic [7:0]  ADDR_SCALE        = 8'h04;
  localparam logic [7:0]  ADDR_REPLAY       = 8'h05;
  localparam logic [7:0]  ADDR_LIST_COUNT   = 8'h06;
  localparam logic [7:0]  ADDR_LIST_DROPS   = 8'h07;
  localparam logic [7:0]  ADDR_SAMPLE_LO    = 8'h08;
  localparam logic [7:0]  ADDR_SAMPLE_HI    = 8'h09;
  localparam logic [7:0]  ADDR_TIME_LO      = 8'h0A;
  localparam logic [7:0]  ADDR_TIME_HI      = 8'h0B;
  localparam logic [7:0]  ADDR_DWELL_CYCLES = 8'h0C;

  localparam logic [15:0] BLOCK_ID          = 16'hCAF1;
  localparam logic [11:0] DEFAULT_DELAY     = 12'd32;
  localparam logic [7:0]  DEFAULT_SCALE     = 8'd26;

  // Hann-windowed sinc prototype, h[31] down to h[0]
  localparam logic [511:0] DEFAULT_COEF = {
    -16'sd1,     -16'sd34,    -16'sd152,   -16'sd372,
    -16'sd650,   -16'sd873,   -16'sd866,   -16'sd432,
     16'sd596,    16'sd2301,   16'sd4640,   16'sd7431,
     16'sd10364,  16'sd13057,  16'sd15120,  16'sd16240,
     16'sd16240,  16'sd15120,  16'sd13057,  16'sd10364,
     16'sd7431,   16'sd4640,   16'sd2301,   16'sd596,
    -16'sd432,   -16'sd866,   -16'sd873,   -16'sd650,
    -16'sd372,   -16'sd152,   -16'sd34,    -16'sd1
  };

  logic              req_sync;
  logic              ack_q;
  logic              access;
  logic              write_access;
  logic              read_access;
  logic [15:0]       rdata_held_q;
  logic [15:0]       read_value;
  logic              coef_select;
  logic [4:0]        coef_index;
  logic              coef_clk;
  logic              coef_write;
  logic [31:0][15:0] coef_q;
  logic              dwell_pulse_q;
  logic              replay_pulse_q;
  logic [11:0]       delay_q;
  logic [7:0]        scale_q;
  logic [2:0]        rpl_channel_q;
  logic [5:0]        rpl_lag_q;
  logic [5:0]        sticky_q;
  logic [5:0]        sticky_events;
  logic [5:0]        sticky_clear;
  logic [15:0]       list_drops_q;
  logic [15:0]       sample_high_q;
  logic [31:0]       time_q;
  logic [15:0]       status_word;

  // ==========================================================================
  // Crossing, core side
  // ==========================================================================

  caf_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acc_req),
    .q     (req_sync)
  );

  // The acknowledge follows the synchronized request one cycle later, so the
  // access happens exactly once, in the first cycle the request is seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= req_sync;
    end
  end

  assign access       = req_sync & ~ack_q;
  assign write_access = access & acc_write;
  assign read_access  = access & ~acc_write;

  // Held read data, never reset
  always_ff @(posedge clk) begin
    if (access) begin
      rdata_held_q <= read_value;
    end
  end

  assign acc_ack   = ack_q;
  assign acc_rdata = rdata_held_q;

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  assign coef_select = (acc_addr[7:6] == 2'b00) & (acc_addr[5] ^ acc_addr[4]);
  assign coef_index  = {acc_addr[5], acc_addr[3:0]};
  assign status_word = {2'b00, sticky_q, 2'b00, st_rings_valid, st_replay_waiting,
                        st_replay_busy, st_dwell_waiting, st_dwell_busy, synced};

  always_comb begin
    read_value = 16'h0000;
    case (acc_addr)
      ADDR_ID:           read_value = BLOCK_ID;
      ADDR_STATUS:       read_value = status_word;
      ADDR_DELAY:        read_value = {4'h0, delay_q};
      ADDR_SCALE:        read_value = {8'h00, scale_q};
      ADDR_REPLAY:       read_value = {2'b00, rpl_lag_q, 5'b00000, rpl_channel_q};
      ADDR_LIST_COUNT:   read_value = {7'b0000000, list_count};
      ADDR_LIST_DROPS:   read_value = list_drops_q;
      ADDR_SAMPLE_LO:    read_value = sample_count[15:0];
      ADDR_SAMPLE_HI:    read_value = sample_high_q;
      ADDR_TIME_LO:      read_value = time_q[15:0];
      ADDR_TIME_HI:      read_value = time_q[31:16];
      ADDR_DWELL_CYCLES: read_value = dwell_cycles;
      default:           read_value = 16'h0000;
    endcase
    if (coef_select) begin
      read_value = coef_q[coef_index];
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_pulse_q  <= 1'b0;
      replay_pulse_q <= 1'b0;
    end else begin
      dwell_pulse_q  <= write_access & (acc_addr == ADDR_CONTROL) & acc_wdata[0];
      replay_pulse_q <= write_access & (acc_addr == ADDR_CONTROL) & acc_wdata[1];
    end
  end

  assign cmd_dwell_pulse  = dwell_pulse_q;
  assign cmd_replay_pulse = replay_pulse_q;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_q       <= DEFAULT_DELAY;
      scale_q       <= DEFAULT_SCALE;
      rpl_channel_q <= 3'd0;
      rpl_lag_q     <= 6'd0;
    end else begin
      if (write_access && acc_addr == ADDR_DELAY) begin
        delay_q <= acc_wdata[11:0];
      end
      if (write_access && acc_addr == ADDR_SCALE) begin
        scale_q <= acc_wdata[7:0];
      end
      if (write_access && acc_addr == ADDR_REPLAY) begin
        rpl_channel_q <= acc_wdata[2:0];
        rpl_lag_q     <= acc_wdata[13:8];
      end
    end
  end

  assign cfg_delay       = delay_q;
  assign cfg_scale       = scale_q;
  assign cfg_rpl_channel = rpl_channel_q;
  assign cfg_rpl_lag     = rpl_lag_q;

  // ==========================================================================
  // Coefficient bank
  // ==========================================================================

  assign coef_write = write_access & coef_select;

  // The bank is also clocked while in reset, so the table is loaded even when
  // the reset shows no edge, as at the start of a simulation.
  caf_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_write | ~rst_n),
    .test_enable (test_enable),
    .gclk        (coef_clk)
  );

  for (genvar j = 0; j < 32; j++) begin : g_coef
    always_ff @(posedge coef_clk or negedge rst_n) begin
      if (!rst_n) begin
        coef_q[j] <= DEFAULT_COEF[16*j +: 16];
      end else if (coef_write && coef_index == 5'(j)) begin
        coef_q[j] <= acc_wdata;
      end
    end
  end

  assign coef = coef_q;

  // ==========================================================================
  // Status
  // ==========================================================================

  // An event in the cycle of its clear is kept, so no event is lost
  assign sticky_events = {evt_overrun, evt_sync_miss, evt_list_drop,
                          evt_capture_aborted, evt_replay_refused, evt_dwell_refused};
  assign sticky_clear  = (write_access && acc_addr == ADDR_STATUS) ? acc_wdata[13:8] : 6'b000000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_q <= 6'b000000;
    end else begin
      sticky_q <= (sticky_q & ~sticky_clear) | sticky_events;
    end
  end

  // Drop counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_drops_q <= 16'h0000;
    end else if (write_access && acc_addr == ADDR_LIST_DROPS) begin
      list_drops_q <= {15'h0000, evt_list_drop};
    end else if (evt_list_drop && list_drops_q != 16'hFFFF) begin
      list_drops_q <= list_drops_q + 16'd1;
    end
  end

  // Sample counter snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_high_q <= 16'h0000;
    end else if (read_access && acc_addr == ADDR_SAMPLE_LO) begin
      sample_high_q <= sample_count[31:16];
    end
  end

  // Last dwell's timestamp
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_q <= 32'h0000_0000;
    end else if (cap_done_pulse) begin
      time_q <= cap_timestamp;
    end
  end

endmodule
