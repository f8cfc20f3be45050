// ============================================================================
// caf_replay.sv : replay of one channel and neighbours from the rings
// ============================================================================

module caf_replay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Command
  input  logic        rpl_start_pulse,
  input  logic [2:0]  rpl_channel,
  input  logic [5:0]  rpl_lag,
  output logic        rpl_busy,

  // Ring reads
  output logic        pa_en,
  output logic [7:0]  pa_addr,
  output logic        pb_en,
  output logic [7:0]  pb_addr,
  input  logic [63:0] ring_a0_rdata,
  input  logic [63:0] ring_a1_rdata,
  input  logic [63:0] ring_b0_rdata,
  input  logic [63:0] ring_b1_rdata,

  // East stream
  output logic        rpl_valid,
  output logic        rpl_last,
  output logic        rpl_path,
  output logic [47:0] rpl_data,
  input  logic        rpl_ready
);

  localparam logic [7:0] LAST_WORD = 8'd191;

  logic        gclk;
  logic        setup;
  logic        fetching;
  logic        next_path;
  logic [7:0]  addr_a;
  logic [7:0]  addr_b;
  logic [2:0]  channel_low;
  logic [2:0]  channel_mid;
  logic [2:0]  channel_high;
  logic        room;
  logic        issue;
  logic        issue_last;
  logic        read1_valid;
  logic        read1_path;
  logic        read1_last;
  logic        read2_valid;
  logic        read2_path;
  logic        read2_last;
  logic [63:0] word0;
  logic [63:0] word1;
  logic [47:0] beat_data;
  logic        accept;

  caf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rpl_start_pulse | rpl_busy),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // --------------------------------------------------------------------------
  // Command
  // --------------------------------------------------------------------------

  // The working channel and lag are taken one cycle after the start pulse,
  // when they are stable, so the first read goes out two cycles after it.
  assign accept = rpl_valid & rpl_ready;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rpl_busy <= 1'b0;
      setup    <= 1'b0;
    end else begin
      setup <= rpl_start_pulse & ~rpl_busy;
      if (rpl_start_pulse) begin
        rpl_busy <= 1'b1;
      end else if (accept && rpl_last) begin
        rpl_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      channel_low  <= '0;
      channel_mid  <= '0;
      channel_high <= '0;
    end else if (setup) begin
      channel_low  <= rpl_channel - 3'd1;
      channel_mid  <= rpl_channel;
      channel_high <= rpl_channel + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Ring reads
  // --------------------------------------------------------------------------

  // Reads alternate A word n and B word n + L + 32.
  assign issue      = fetching & room;
  assign issue_last = next_path & (addr_a == LAST_WORD);
  assign pa_en      = issue & ~next_path;
  assign pb_en      = issue & next_path;
  assign pa_addr    = pa_en ? addr_a : 8'd0;
  assign pb_addr    = pb_en ? addr_b : 8'd0;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fetching  <= 1'b0;
      next_path <= 1'b0;
      addr_a    <= '0;
      addr_b    <= '0;
    end else if (setup) begin
      fetching  <= 1'b1;
      next_path <= 1'b0;
      addr_a    <= '0;
      addr_b    <= {2'b00, ~rpl_lag[5], rpl_lag[4:0]};
    end else if (issue) begin
      next_path <= ~next_path;
      if (next_path) begin
        addr_a <= addr_a + 8'd1;
        addr_b <= addr_b + 8'd1;
      end
      if (issue_last) begin
        fetching <= 1'b0;
      end
    end
  end

  // Read data is valid two cycles after the issue
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read1_path  <= 1'b0;
      read1_last  <= 1'b0;
      read2_valid <= 1'b0;
      read2_path  <= 1'b0;
      read2_last  <= 1'b0;
    end else begin
      read1_valid <= issue;
      read1_path  <= next_path;
      read1_last  <= issue_last;
      read2_valid <= read1_valid;
      read2_path  <= read1_path;
      read2_last  <= read1_last;
    end
  end

  // --------------------------------------------------------------------------
  // Channel select
  // --------------------------------------------------------------------------

  // Bit b of channel 4s + k is bit 4b + k of ring s
  function automatic logic [15:0] channel_value(
    input logic [63:0] ring0,
    input logic [63:0] ring1,
    input logic [2:0]  channel
  );
    logic [63:0] word;
    logic [15:0] value;
    word = channel[2] ? ring1 : ring0;
    for (int b = 0; b < 16; b++) begin
      value[b] = word[4 * b + int'(channel[1:0])];
    end
    return value;
  endfunction

  assign word0 = read2_path ? ring_b0_rdata : ring_a0_rdata;
  assign word1 = read2_path ? ring_b1_rdata : ring_a1_rdata;

  assign beat_data = {channel_value(word0, word1, channel_high),
                      channel_value(word0, word1, channel_mid),
                      channel_value(word0, word1, channel_low)};

  // --------------------------------------------------------------------------
  // East stream
  // --------------------------------------------------------------------------

  caf_stream_buffer #(
    .WIDTH (50),
    .DEPTH (3)
  ) u_stream (
    .clk       (gclk),
    .rst_n     (rst_n),
    .issue     (issue),
    .room      (room),
    .push      (read2_valid),
    .push_data ({read2_last, read2_path, beat_data}),
    .out_valid (rpl_valid),
    .out_data  ({rpl_last, rpl_path, rpl_data}),
    .out_ready (rpl_ready)
  );

endmodule
