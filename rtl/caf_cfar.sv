// ============================================================================
// caf_cfar.sv : cell-averaging CFAR over the lag metrics of a channel
// ============================================================================

module caf_cfar #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // Metrics from the lanes
  input  logic                  met_valid,
  input  logic [2:0]            met_channel,
  input  logic [5:0]            met_base,
  input  logic [LANES-1:0]      met_mask,
  input  logic [LANES*20-1:0]   met_data,
  input  logic                  met_last,

  // Settings
  input  logic [7:0]            cfar_scale,
  input  logic [31:0]           cap_timestamp,

  // Records
  output logic                  cfar_busy,
  output logic                  rec_valid,
  output logic [63:0]           rec_data
);

  localparam int CELLS = 64;

  logic                 gclk;
  logic                 buffer_clk;

  logic [LANES*20-1:0]  stage_data;
  logic [LANES-1:0]     stage_mask;
  logic [5:0]           stage_cell;
  logic                 staging;
  logic                 fill;

  logic [19:0]          metric [CELLS];
  logic [19:0]          metric_in;
  logic                 shift;

  logic                 pending;
  logic                 scanning;
  logic [5:0]           test_cell;
  logic [2:0]           channel;
  logic [22:0]          right_sum;
  logic [22:0]          left_sum;
  logic [22:0]          left_add;
  logic [22:0]          left_drop;

  logic                 sum_valid;
  logic [5:0]           sum_cell;
  logic [19:0]          sum_metric;
  logic [23:0]          sum;
  logic [7:0]           scale;
  logic                 partial_valid;
  logic [5:0]           partial_cell;
  logic [19:0]          partial_metric;
  logic [25:0]          partial [4];
  logic                 product_valid;
  logic [5:0]           product_cell;
  logic [19:0]          product_metric;
  logic [27:0]          product_low;
  logic [27:0]          product_high;
  logic [33:0]          margin;
  logic                 rec_last;
  logic [5:0]           rec_cell;
  logic [19:0]          rec_metric;
  logic [2:0]           rec_channel;

  caf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (met_valid | staging | cfar_busy),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  caf_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_enable),
    .gclk        (buffer_clk)
  );

  // --------------------------------------------------------------------------
  // Group staging
  // --------------------------------------------------------------------------

  // A group is shifted into the metric buffer one lane per cycle, masked
  // lanes skipped. Groups come one lane pass (about 200 cycles) apart.
  assign staging = stage_mask != '0;
  assign fill    = stage_mask[0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_mask <= '0;
      stage_cell <= '0;
    end else if (met_valid) begin
      stage_mask <= met_mask;
      stage_cell <= met_base;
    end else if (staging) begin
      stage_mask <= stage_mask >> 1;
      stage_cell <= stage_cell + 6'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (met_valid) begin
      stage_data <= met_data;
    end else if (staging) begin
      stage_data <= stage_data >> 20;
    end
  end

  // --------------------------------------------------------------------------
  // Metric buffer
  // --------------------------------------------------------------------------

  // A shift register on its own gated clock: filled from the top, so cell i
  // ends in entry i, then rotated once around while the cells are tested.
  // Cell i is in entry 0 at its test, cells i+3 to i+10 in entries 3 to 10
  // and cells i-10 to i-3 in entries 54 to 61.
  assign shift     = fill | scanning;
  assign metric_in = scanning ? metric[0] : stage_data[19:0];

  always_ff @(posedge buffer_clk) begin
    for (int k = 0; k < CELLS - 1; k++) begin
      metric[k] <= metric[k + 1];
    end
    metric[CELLS - 1] <= metric_in;
  end

  // --------------------------------------------------------------------------
  // Scan control
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pending   <= 1'b0;
      scanning  <= 1'b0;
      test_cell <= '0;
      channel   <= '0;
      cfar_busy <= 1'b0;
    end else begin
      if (met_valid && met_last) begin
        pending   <= 1'b1;
        channel   <= met_channel;
        cfar_busy <= 1'b1;
      end else if (pending && !staging) begin
        pending  <= 1'b0;
        scanning <= 1'b1;
      end else if (rec_last) begin
        cfar_busy <= 1'b0;
      end
      if (scanning) begin
        test_cell <= test_cell + 6'd1;
        if (test_cell == 6'(CELLS - 1)) begin
          scanning <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reference sums
  // --------------------------------------------------------------------------

  // The right sum collects cells 3 to 10 while the buffer fills, then both
  // sums slide by one cell per test. Left cells below 0 are left out.
  assign left_add  = (test_cell >= 6'd2) ? {3'b000, metric[62]} : 23'd0;
  assign left_drop = (test_cell >= 6'd10) ? {3'b000, metric[54]} : 23'd0;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      right_sum <= '0;
      left_sum  <= '0;
    end else if (fill) begin
      if (stage_cell == 6'd0) begin
        right_sum <= '0;
      end else if (stage_cell >= 6'd3 && stage_cell <= 6'd10) begin
        right_sum <= right_sum + {3'b000, stage_data[19:0]};
      end
    end else if (scanning) begin
      right_sum <= right_sum + {3'b000, metric[11]} - {3'b000, metric[3]};
      left_sum  <= left_sum + left_add - left_drop;
    end else if (pending) begin
      left_sum <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Threshold pipeline
  // --------------------------------------------------------------------------

  // Reference sum with the edge rule
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= scanning;
    end
  end

  always_ff @(posedge gclk) begin
    sum_cell   <= test_cell;
    sum_metric <= metric[0];
    if (test_cell < 6'd10) begin
      sum <= {right_sum, 1'b0};
    end else if (test_cell > 6'd53) begin
      sum <= {left_sum, 1'b0};
    end else begin
      sum <= {1'b0, left_sum} + {1'b0, right_sum};
    end
  end

  // Scale times sum in two stages, four 2-bit partial products and then two
  // 4-bit ones, because one 4 by 24 bit product per cycle missed the period
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      partial_valid <= sum_valid;
      product_valid <= partial_valid;
    end
  end

  // Local copy of the working scale, which is held for the whole dwell, so
  // the multiplier starts from a flop of this unit
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      scale <= '0;
    end else begin
      scale <= cfar_scale;
    end
  end

  always_ff @(posedge gclk) begin
    partial_cell   <= sum_cell;
    partial_metric <= sum_metric;
    for (int k = 0; k < 4; k++) begin
      partial[k] <= scale[2*k +: 2] * sum;
    end
  end

  always_ff @(posedge gclk) begin
    product_cell   <= partial_cell;
    product_metric <= partial_metric;
    product_low    <= {2'b00, partial[0]} + {partial[1], 2'b00};
    product_high   <= {2'b00, partial[2]} + {partial[3], 2'b00};
  end

  // Compare and record. The margin is negative when 256 * metric is above
  // scale * sum.
  assign margin = {6'd0, product_low} + {2'd0, product_high, 4'd0} - {6'd0, product_metric, 8'd0};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_last  <= 1'b0;
    end else begin
      rec_valid <= product_valid & margin[33];
      rec_last  <= product_valid & (product_cell == 6'(CELLS - 1));
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rec_cell    <= '0;
      rec_metric  <= '0;
      rec_channel <= '0;
    end else begin
      rec_cell    <= product_cell;
      rec_metric  <= product_metric;
      rec_channel <= channel;
    end
  end

  // The timestamp is held by the writer from the capture start until the
  // next dwell, which cannot start before cfar_busy falls.
  assign rec_data = {cap_timestamp, rec_channel, ~rec_cell[5], rec_cell[4:0], 3'b000, rec_metric};

endmodule
