// ============================================================================
// caf_pfb.sv : polyphase filter, 8 branches by 4 taps
// ============================================================================

module caf_pfb (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [511:0]        coef,
  input  logic                slot_valid,
  input  logic                slot_path,
  input  logic [9:0]          slot_i,
  input  logic [9:0]          slot_q,
  input  logic [2:0]          slot_branch,
  input  logic                slot_late,
  input  logic                slot_resync,
  output logic                branch_valid,
  output logic                branch_path,
  output logic [2:0]          branch_index,
  output logic                branch_late,
  output logic                branch_resync,
  output logic signed [15:0]  branch_i,
  output logic signed [15:0]  branch_q
);

  localparam int DEPTH  = 24;
  localparam int TAPS   = 4;
  localparam int STAGES = 2;

  // Tags of the operand and product stages
  logic [STAGES-1:0]       tag_valid_q;
  logic [STAGES-1:0]       tag_path_q;
  logic [STAGES-1:0][2:0]  tag_index_q;
  logic [STAGES-1:0]       tag_late_q;
  logic [STAGES-1:0]       tag_resync_q;

  logic [DEPTH-1:0][19:0]  history_a_q;
  logic [DEPTH-1:0][19:0]  history_b_q;
  logic [9:0]              tap_i       [TAPS];
  logic [9:0]              tap_q       [TAPS];
  logic [TAPS-1:0][15:0]   weight;

  logic signed [9:0]       operand_i_q [TAPS];
  logic signed [9:0]       operand_q_q [TAPS];
  logic signed [15:0]      weight_q    [TAPS];
  logic signed [25:0]      product_i_q [TAPS];
  logic signed [25:0]      product_q_q [TAPS];
  logic signed [18:0]      round_i;
  logic signed [18:0]      round_q;

  // ==========================================================================
  // Sample history
  // ==========================================================================

  // Entry 0 is the path's previous sample, so entries 7, 15 and 23 are the
  // samples 8, 16 and 24 before the incoming one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_a_q <= '0;
      history_b_q <= '0;
    end else if (slot_valid) begin
      if (!slot_path) begin
        history_a_q <= {history_a_q[DEPTH-2:0], slot_i, slot_q};
      end else begin
        history_b_q <= {history_b_q[DEPTH-2:0], slot_i, slot_q};
      end
    end
  end

  // ==========================================================================
  // Operand registers
  // ==========================================================================

  assign tap_i[0] = slot_i;
  assign tap_q[0] = slot_q;

  for (genvar t = 1; t < TAPS; t++) begin : g_tap
    assign tap_i[t] = slot_path ? history_b_q[8*t-1][19:10] : history_a_q[8*t-1][19:10];
    assign tap_q[t] = slot_path ? history_b_q[8*t-1][9:0] : history_a_q[8*t-1][9:0];
  end

  for (genvar t = 0; t < TAPS; t++) begin : g_weight
    assign weight[t] = coef[16*(8*t + int'(slot_branch)) +: 16];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TAPS; t++) begin
        operand_i_q[t] <= '0;
        operand_q_q[t] <= '0;
        weight_q[t]    <= '0;
      end
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        operand_i_q[t] <= tap_i[t];
        operand_q_q[t] <= tap_q[t];
        weight_q[t]    <= weight[t];
      end
    end
  end

  // ==========================================================================
  // Multiply-add, round and saturate to 16 bits
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TAPS; t++) begin
        product_i_q[t] <= '0;
        product_q_q[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        product_i_q[t] <= weight_q[t] * operand_i_q[t];
        product_q_q[t] <= weight_q[t] * operand_q_q[t];
      end
    end
  end

  // The four products and the rounding offset are summed in one stage, which
  // synthesis maps to a carry-save tree and a single 28-bit adder.
  assign round_i = 19'((28'(product_i_q[0]) + 28'(product_i_q[1]) + 28'(product_i_q[2])
                        + 28'(product_i_q[3]) + 28'sd256) >>> 9);
  assign round_q = 19'((28'(product_q_q[0]) + 28'(product_q_q[1]) + 28'(product_q_q[2])
                        + 28'(product_q_q[3]) + 28'sd256) >>> 9);

  // The rounded value fits 16 bits when bits 18 to 15 agree
  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
      return value[15:0];
    end
    return value[18] ? 16'h8000 : 16'h7FFF;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_i <= '0;
      branch_q <= '0;
    end else begin
      branch_i <= saturate(round_i);
      branch_q <= saturate(round_q);
    end
  end

  // ==========================================================================
  // Tags
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q   <= '0;
      tag_path_q    <= '0;
      tag_index_q   <= '0;
      tag_late_q    <= '0;
      tag_resync_q  <= '0;
      branch_valid  <= 1'b0;
      branch_path   <= 1'b0;
      branch_index  <= '0;
      branch_late   <= 1'b0;
      branch_resync <= 1'b0;
    end else begin
      tag_valid_q   <= {tag_valid_q[STAGES-2:0], slot_valid};
      tag_path_q    <= {tag_path_q[STAGES-2:0], slot_path};
      tag_index_q   <= {tag_index_q[STAGES-2:0], slot_branch};
      tag_late_q    <= {tag_late_q[STAGES-2:0], slot_late};
      tag_resync_q  <= {tag_resync_q[STAGES-2:0], slot_resync};
      branch_valid  <= tag_valid_q[STAGES-1];
      branch_path   <= tag_path_q[STAGES-1];
      branch_index  <= tag_index_q[STAGES-1];
      branch_late   <= tag_late_q[STAGES-1];
      branch_resync <= tag_resync_q[STAGES-1];
    end
  end

endmodule
