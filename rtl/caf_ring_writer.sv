// ============================================================================
// caf_ring_writer.sv : capture of channel frames into the sample rings
// ============================================================================

module caf_ring_writer (
  input  logic         clk,
  input  logic         rst_n,

  // Frame bus
  input  logic         frm_valid,
  input  logic         frm_path,
  input  logic [28:0]  frm_number,
  input  logic [191:0] frm_bins,
  input  logic         frm_resync,

  // Capture control
  input  logic         cap_start_pulse,
  input  logic [11:0]  cap_delay,
  output logic         cap_busy,
  output logic         cap_done_pulse,
  output logic         cap_abort_pulse,
  output logic [31:0]  cap_timestamp,

  // Ring writes
  output logic         wa_en,
  output logic [7:0]   wa_addr,
  output logic [63:0]  wa_data0,
  output logic [63:0]  wa_data1,
  output logic         wb_en,
  output logic [7:0]   wb_addr,
  output logic [63:0]  wb_data0,
  output logic [63:0]  wb_data1
);

  localparam logic [7:0] WORDS_A = 8'd192;
  localparam logic [7:0] WORDS_B = 8'd255;

  logic [28:0]  last_a;
  logic [28:0]  last_b;
  logic [28:0]  start_a;
  logic [28:0]  start_b;
  logic         newer_a;
  logic         early;
  logic [4:0]   delay_a;
  logic [11:0]  delay_b;
  logic [28:0]  offset_a;
  logic [28:0]  offset_b;
  logic         setup;
  logic         setup_delay;
  logic [11:0]  delay;

  logic         frame1_valid;
  logic         frame1_path;
  logic [28:0]  frame1_number;
  logic [63:0]  frame1_word0;
  logic [63:0]  frame1_word1;
  logic         frame2_valid;
  logic         frame2_path;
  logic [28:0]  frame2_number;
  logic         frame3_valid;
  logic         frame3_path;
  logic [28:0]  frame3_number;
  logic         frame4_valid;
  logic         frame4_path;
  logic         frame4_first_a;
  logic         frame4_first_b;

  logic [15:0]  channel_value [8];
  logic [63:0]  word0;
  logic [63:0]  word1;
  logic [7:0]   count_a;
  logic [7:0]   count_b;
  logic         started_a;
  logic         started_b;
  logic         full_a;
  logic         full_b;
  logic         write_a;
  logic         write_b;
  logic         accept_a;
  logic         accept_b;
  logic         abort;
  logic         begin_capture;

  // --------------------------------------------------------------------------
  // Frames delivered
  // --------------------------------------------------------------------------

  // All ones stands for no frame since the sync, so that base becomes 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_a <= '1;
      last_b <= '1;
    end else if (frm_resync) begin
      last_a <= '1;
      last_b <= '1;
    end else if (frm_valid && !frm_path) begin
      last_a <= frm_number;
    end else if (frm_valid && frm_path) begin
      last_b <= frm_number;
    end
  end

  // --------------------------------------------------------------------------
  // Start frames
  // --------------------------------------------------------------------------

  // Frame numbers compare modulo 2**29. A frame on the bus in the cycle of
  // the start pulse is not yet delivered. start_b holds base - 1 for two
  // cycles. The delay is sampled in the cycle after the pulse, when it is
  // stable, and added in the next.
  assign abort         = frm_resync & (cap_busy | cap_start_pulse);
  assign begin_capture = cap_start_pulse & ~cap_busy & ~frm_resync;
  assign newer_a       = 29'(last_a - last_b) < 29'h1000_0000;
  assign early         = delay[11:5] == 7'd0;
  assign delay_a       = early ? delay[4:0] : 5'd0;
  assign delay_b       = early ? 12'd0 : delay;
  assign offset_a      = early ? 29'd33 : 29'd1;
  assign offset_b      = early ? 29'd1 : -29'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup       <= 1'b0;
      setup_delay <= 1'b0;
      delay       <= '0;
      start_a     <= '0;
      start_b     <= '0;
    end else begin
      setup       <= begin_capture;
      setup_delay <= setup;
      if (setup) begin
        delay <= cap_delay;
      end
      if (begin_capture) begin
        start_b <= newer_a ? last_a : last_b;
      end else if (setup_delay) begin
        start_a <= start_b + offset_a - {24'd0, delay_a};
        start_b <= start_b + offset_b + {17'd0, delay_b};
      end
    end
  end

  assign cap_timestamp = {start_a, 3'b000};

  // --------------------------------------------------------------------------
  // Requantization
  // --------------------------------------------------------------------------

  // sat(rhu(y, 4), 8): only 2040 to 2047 round up out of range
  function automatic logic [7:0] requantize(input logic [11:0] sample);
    if (sample[11:3] == 9'h0FF) begin
      return 8'h7F;
    end
    return sample[11:4] + {7'd0, sample[3]};
  endfunction

  // Channel value {I, Q}, and bit b of channel 4s + k to bit 4b + k of word s
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      channel_value[c] = {requantize(frm_bins[24 * c + 12 +: 12]), requantize(frm_bins[24 * c +: 12])};
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 16; b++) begin
        word0[4 * b + k] = channel_value[k][b];
        word1[4 * b + k] = channel_value[k + 4][b];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame pipeline
  // --------------------------------------------------------------------------

  // Every frame of a path still short of its words is written at the
  // current address while capturing, and only counted once its number has
  // been matched three stages later. A frame that is not counted is
  // overwritten by the next frame of its path, which comes at least 16
  // cycles later. This keeps the number compare and the start arithmetic
  // out of the write path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame1_valid   <= 1'b0;
      frame1_path    <= 1'b0;
      frame1_number  <= '0;
      frame2_valid   <= 1'b0;
      frame2_path    <= 1'b0;
      frame2_number  <= '0;
      frame3_valid   <= 1'b0;
      frame3_path    <= 1'b0;
      frame3_number  <= '0;
      frame4_valid   <= 1'b0;
      frame4_path    <= 1'b0;
      frame4_first_a <= 1'b0;
      frame4_first_b <= 1'b0;
    end else begin
      frame1_valid   <= frm_valid;
      frame1_path    <= frm_path;
      frame1_number  <= frm_number;
      frame2_valid   <= frame1_valid & cap_busy;
      frame2_path    <= frame1_path;
      frame2_number  <= frame1_number;
      frame3_valid   <= frame2_valid;
      frame3_path    <= frame2_path;
      frame3_number  <= frame2_number;
      frame4_valid   <= frame3_valid;
      frame4_path    <= frame3_path;
      frame4_first_a <= frame3_number == start_a;
      frame4_first_b <= frame3_number == start_b;
    end
  end

  always_ff @(posedge clk) begin
    if (frm_valid && (cap_busy || cap_start_pulse)) begin
      frame1_word0 <= word0;
      frame1_word1 <= word1;
    end
  end

  // --------------------------------------------------------------------------
  // Ring writes
  // --------------------------------------------------------------------------

  assign full_a  = count_a == WORDS_A;
  assign full_b  = count_b == WORDS_B;
  assign write_a = frame1_valid & ~frame1_path & cap_busy & ~full_a;
  assign write_b = frame1_valid & frame1_path & cap_busy & ~full_b;

  assign wa_en    = write_a;
  assign wa_addr  = write_a ? count_a : 8'd0;
  assign wa_data0 = write_a ? frame1_word0 : 64'd0;
  assign wa_data1 = write_a ? frame1_word1 : 64'd0;
  assign wb_en    = write_b;
  assign wb_addr  = write_b ? count_b : 8'd0;
  assign wb_data0 = write_b ? frame1_word0 : 64'd0;
  assign wb_data1 = write_b ? frame1_word1 : 64'd0;

  assign accept_a = cap_busy & frame4_valid & ~frame4_path & ~full_a & (started_a | frame4_first_a);
  assign accept_b = cap_busy & frame4_valid & frame4_path & ~full_b & (started_b | frame4_first_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_a   <= '0;
      count_b   <= '0;
      started_a <= 1'b0;
      started_b <= 1'b0;
    end else if (begin_capture) begin
      count_a   <= '0;
      count_b   <= '0;
      started_a <= 1'b0;
      started_b <= 1'b0;
    end else begin
      if (accept_a) begin
        count_a   <= count_a + 8'd1;
        started_a <= 1'b1;
      end
      if (accept_b) begin
        count_b   <= count_b + 8'd1;
        started_b <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Capture state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_busy        <= 1'b0;
      cap_done_pulse  <= 1'b0;
      cap_abort_pulse <= 1'b0;
    end else begin
      cap_done_pulse  <= 1'b0;
      cap_abort_pulse <= abort;
      if (abort) begin
        cap_busy <= 1'b0;
      end else if (begin_capture) begin
        cap_busy <= 1'b1;
      end else if (cap_busy && full_a && full_b) begin
        cap_busy       <= 1'b0;
        cap_done_pulse <= 1'b1;
      end
    end
  end

endmodule
