// ============================================================================
// caf_lane.sv : correlator lane, product to noncoherent metric
// ============================================================================

module caf_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        enable,

  input  logic [15:0] op_a,
  input  logic [15:0] op_b,
  input  logic        step_valid,
  input  logic        block_first,
  input  logic        block_last,
  input  logic        group_first,
  input  logic        group_last,

  output logic [19:0] metric,
  output logic        metric_valid
);

  logic gclk;

  caf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Products
  // ==========================================================================

  logic signed [7:0] a_re;
  logic signed [7:0] a_im;
  logic signed [7:0] b_re;
  logic signed [7:0] b_im;

  assign a_re = op_a[15:8];
  assign a_im = op_a[7:0];
  assign b_re = op_b[15:8];
  assign b_im = op_b[7:0];

  logic signed [15:0] prod_rr;
  logic signed [15:0] prod_ii;
  logic signed [15:0] prod_ir;
  logic signed [15:0] prod_ri;
  logic               valid_1;
  logic               block_first_1;
  logic               block_last_1;
  logic               group_first_1;
  logic               group_last_1;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      prod_rr       <= '0;
      prod_ii       <= '0;
      prod_ir       <= '0;
      prod_ri       <= '0;
      valid_1       <= 1'b0;
      block_first_1 <= 1'b0;
      block_last_1  <= 1'b0;
      group_first_1 <= 1'b0;
      group_last_1  <= 1'b0;
    end else begin
      prod_rr       <= 16'(a_re) * 16'(b_re);
      prod_ii       <= 16'(a_im) * 16'(b_im);
      prod_ir       <= 16'(a_im) * 16'(b_re);
      prod_ri       <= 16'(a_re) * 16'(b_im);
      valid_1       <= step_valid;
      block_first_1 <= block_first;
      block_last_1  <= block_last;
      group_first_1 <= group_first;
      group_last_1  <= group_last;
    end
  end

  // A times conj(B)
  logic signed [16:0] prod_re;
  logic signed [16:0] prod_im;
  logic               valid_2;
  logic               block_first_2;
  logic               block_last_2;
  logic               group_first_2;
  logic               group_last_2;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      prod_re       <= '0;
      prod_im       <= '0;
      valid_2       <= 1'b0;
      block_first_2 <= 1'b0;
      block_last_2  <= 1'b0;
      group_first_2 <= 1'b0;
      group_last_2  <= 1'b0;
    end else begin
      prod_re       <= 17'(prod_rr) + 17'(prod_ii);
      prod_im       <= 17'(prod_ir) - 17'(prod_ri);
      valid_2       <= valid_1;
      block_first_2 <= block_first_1;
      block_last_2  <= block_last_1;
      group_first_2 <= group_first_1;
      group_last_2  <= group_last_1;
    end
  end

  // ==========================================================================
  // Coherent sum of 16
  // ==========================================================================

  logic signed [20:0] coherent_re;
  logic signed [20:0] coherent_im;
  logic               block_done_3;
  logic               group_first_3;
  logic               group_last_3;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      coherent_re   <= '0;
      coherent_im   <= '0;
      block_done_3  <= 1'b0;
      group_first_3 <= 1'b0;
      group_last_3  <= 1'b0;
    end else begin
      if (valid_2) begin
        coherent_re <= (block_first_2 ? 21'sd0 : coherent_re) + 21'(prod_re);
        coherent_im <= (block_first_2 ? 21'sd0 : coherent_im) + 21'(prod_im);
      end
      block_done_3  <= valid_2 && block_last_2;
      group_first_3 <= group_first_2;
      group_last_3  <= group_last_2;
    end
  end

  // ==========================================================================
  // Magnitude
  // ==========================================================================

  // absolute values, at most 2**19
  logic [19:0] abs_re;
  logic [19:0] abs_im;
  logic        block_done_4;
  logic        group_first_4;
  logic        group_last_4;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      abs_re        <= '0;
      abs_im        <= '0;
      block_done_4  <= 1'b0;
      group_first_4 <= 1'b0;
      group_last_4  <= 1'b0;
    end else begin
      abs_re        <= 20'(coherent_re[20] ? -coherent_re : coherent_re);
      abs_im        <= 20'(coherent_im[20] ? -coherent_im : coherent_im);
      block_done_4  <= block_done_3;
      group_first_4 <= group_first_3;
      group_last_4  <= group_last_3;
    end
  end

  // larger and smaller part
  logic [19:0] larger;
  logic [19:0] smaller;
  logic        block_done_5;
  logic        group_first_5;
  logic        group_last_5;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      larger        <= '0;
      smaller       <= '0;
      block_done_5  <= 1'b0;
      group_first_5 <= 1'b0;
      group_last_5  <= 1'b0;
    end else begin
      if (abs_re >= abs_im) begin
        larger  <= abs_re;
        smaller <= abs_im;
      end else begin
        larger  <= abs_im;
        smaller <= abs_re;
      end
      block_done_5  <= block_done_4;
      group_first_5 <= group_first_4;
      group_last_5  <= group_last_4;
    end
  end

  // M = max + (min + 1) / 2 is at most 786,432, so rhu(M, 3) fits 17 bits
  logic [16:0] magnitude_rounded;
  logic [15:0] magnitude_16;
  logic        block_done_6;
  logic        group_first_6;
  logic        group_last_6;

  assign magnitude_rounded = 17'((larger + 20'(smaller[19:1]) + 20'(smaller[0]) + 20'd4) >> 3);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_16  <= '0;
      block_done_6  <= 1'b0;
      group_first_6 <= 1'b0;
      group_last_6  <= 1'b0;
    end else begin
      magnitude_16  <= magnitude_rounded[16] ? 16'hFFFF : magnitude_rounded[15:0];
      block_done_6  <= block_done_5;
      group_first_6 <= group_first_5;
      group_last_6  <= group_last_5;
    end
  end

  // ==========================================================================
  // Noncoherent sum of 12
  // ==========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      metric       <= '0;
      metric_valid <= 1'b0;
    end else begin
      if (block_done_6) begin
        metric <= (group_first_6 ? 20'd0 : metric) + 20'(magnitude_16);
      end
      metric_valid <= block_done_6 && group_last_6;
    end
  end

endmodule
