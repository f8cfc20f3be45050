// ============================================================================
// caf_fft8.sv : 8-point transform, channel ports and frame bus
// ============================================================================

module caf_fft8 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               branch_valid,
  input  logic               branch_path,
  input  logic [2:0]         branch_index,
  input  logic               branch_late,
  input  logic               branch_resync,
  input  logic signed [15:0] branch_i,
  input  logic signed [15:0] branch_q,
  output logic               chn_a_valid,
  output logic [2:0]         chn_a_index,
  output logic [11:0]        chn_a_i,
  output logic [11:0]        chn_a_q,
  output logic               chn_b_valid,
  output logic [2:0]         chn_b_index,
  output logic [11:0]        chn_b_i,
  output logic [11:0]        chn_b_q,
  output logic               frm_valid,
  output logic               frm_path,
  output logic [28:0]        frm_number,
  output logic [191:0]       frm_bins,
  output logic               frm_resync
);

  localparam int PATHS     = 2;
  localparam int TRANSPORT = 3;

  // Butterfly inputs
  logic signed [16:0] tail_i;
  logic signed [16:0] tail_q;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] diff_i;
  logic signed [16:0] diff_q;
  logic signed [17:0] cross_plus;
  logic signed [17:0] cross_minus;
  logic signed [17:0] cross_negative;
  logic               branch_low;

  // Per-path frame state
  logic signed [16:0] fold_i_q        [PATHS][4];
  logic signed [16:0] fold_q_q        [PATHS][4];
  logic signed [16:0] difference2_i_q [PATHS];
  logic signed [16:0] difference2_q_q [PATHS];
  logic signed [17:0] rotated1_i_q    [PATHS];
  logic signed [17:0] rotated1_q_q    [PATHS];
  logic signed [17:0] rotated3_i_q    [PATHS];
  logic signed [17:0] rotated3_q_q    [PATHS];

  // Rotation pipeline
  logic               rotate_valid_q;
  logic               rotate_path_q;
  logic               rotate_three_q;
  logic signed [17:0] rotate_t_q;
  logic signed [17:0] rotate_u_q;
  logic signed [17:0] scaled_t;
  logic signed [17:0] scaled_u;

  // Frame pipeline
  logic               first_valid_q;
  logic               first_path_q;
  logic               first_late_q;
  logic               first_resync_q;
  logic signed [16:0] first_b0_i_q;
  logic signed [16:0] first_b0_q_q;

  logic               second_valid_q;
  logic               second_path_q;
  logic               second_late_q;
  logic               second_resync_q;
  logic signed [18:0] c0_i_q;
  logic signed [18:0] c0_q_q;
  logic signed [17:0] c1_i_q;
  logic signed [17:0] c1_q_q;
  logic signed [18:0] d0_i_q;
  logic signed [18:0] d0_q_q;
  logic signed [17:0] d1_i_q;
  logic signed [17:0] d1_q_q;
  logic signed [18:0] e0_i_q;
  logic signed [18:0] e0_q_q;
  logic signed [18:0] e1_i_q;
  logic signed [18:0] e1_q_q;
  logic signed [18:0] f0_i_q;
  logic signed [18:0] f0_q_q;
  logic signed [18:0] f1_i_q;
  logic signed [18:0] f1_q_q;

  logic signed [13:0] rounded_i [8];
  logic signed [13:0] rounded_q [8];
  logic [191:0]       frame_bins;
  logic [28:0]        frame_count_q [PATHS];

  // East ports
  logic [191:0]       hold_bins_q  [PATHS];
  logic [3:0]         tick_q       [PATHS];
  logic               active_q     [PATHS];
  logic [23:0]        hold_bin     [PATHS];
  logic               emit         [PATHS];
  logic               east_valid_q [PATHS][TRANSPORT+2];
  logic [2:0]         east_index_q [PATHS][TRANSPORT+2];
  logic [23:0]        east_data_q  [PATHS][TRANSPORT+2];

  // ==========================================================================
  // First butterflies
  // ==========================================================================

  // Branches arrive from 7 down to 0. Branches 7 to 4 are kept in a per-path
  // four-entry shift, and branch k < 4 meets branch k + 4 at its tail, so the
  // shift then holds a3 to a0 when the frame completes.
  assign tail_i = fold_i_q[branch_path][3];
  assign tail_q = fold_q_q[branch_path][3];
  assign sum_i  = 17'(branch_i) + tail_i;
  assign sum_q  = 17'(branch_q) + tail_q;
  assign diff_i = 17'(branch_i) - tail_i;
  assign diff_q = 17'(branch_q) - tail_q;

  assign cross_plus     = 18'(diff_i) + 18'(diff_q);
  assign cross_minus    = 18'(diff_i) - 18'(diff_q);
  assign cross_negative = -18'(diff_i) - 18'(diff_q);
  assign branch_low     = ~branch_index[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PATHS; p++) begin
        for (int k = 0; k < 4; k++) begin
          fold_i_q[p][k] <= '0;
          fold_q_q[p][k] <= '0;
        end
        difference2_i_q[p] <= '0;
        difference2_q_q[p] <= '0;
      end
    end else if (branch_valid) begin
      for (int p = 0; p < PATHS; p++) begin
        if (int'(branch_path) == p) begin
          for (int k = 3; k > 0; k--) begin
            fold_i_q[p][k] <= fold_i_q[p][k-1];
            fold_q_q[p][k] <= fold_q_q[p][k-1];
          end
          fold_i_q[p][0] <= branch_low ? sum_i : 17'(branch_i);
          fold_q_q[p][0] <= branch_low ? sum_q : 17'(branch_q);
          if (branch_index == 3'd2) begin
            difference2_i_q[p] <= diff_i;
            difference2_q_q[p] <= diff_q;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid_q  <= 1'b0;
      first_path_q   <= 1'b0;
      first_late_q   <= 1'b0;
      first_resync_q <= 1'b0;
      first_b0_i_q   <= '0;
      first_b0_q_q   <= '0;
    end else begin
      first_valid_q  <= branch_valid & (branch_index == 3'd0);
      first_path_q   <= branch_path;
      first_late_q   <= branch_late;
      first_resync_q <= branch_resync;
      first_b0_i_q   <= diff_i;
      first_b0_q_q   <= diff_q;
    end
  end

  // ==========================================================================
  // Rotations of b1 and b3
  // ==========================================================================

  // b'1 = R(br - bi) + i R(br + bi) and b'3 = R(-br - bi) + i R(br - bi),
  // with R(x) = floor((181 x + 128) / 256) as one carry-save sum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_valid_q <= 1'b0;
      rotate_path_q  <= 1'b0;
      rotate_three_q <= 1'b0;
      rotate_t_q     <= '0;
      rotate_u_q     <= '0;
    end else begin
      rotate_valid_q <= branch_valid & branch_low & branch_index[0];
      rotate_path_q  <= branch_path;
      rotate_three_q <= branch_index[1];
      rotate_t_q     <= branch_index[1] ? cross_negative : cross_minus;
      rotate_u_q     <= branch_index[1] ? cross_minus : cross_plus;
    end
  end

  assign scaled_t = 18'(((26'(rotate_t_q) <<< 7) + (26'(rotate_t_q) <<< 5) + (26'(rotate_t_q) <<< 4)
                         + (26'(rotate_t_q) <<< 2) + 26'(rotate_t_q) + 26'sd128) >>> 8);
  assign scaled_u = 18'(((26'(rotate_u_q) <<< 7) + (26'(rotate_u_q) <<< 5) + (26'(rotate_u_q) <<< 4)
                         + (26'(rotate_u_q) <<< 2) + 26'(rotate_u_q) + 26'sd128) >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PATHS; p++) begin
        rotated1_i_q[p] <= '0;
        rotated1_q_q[p] <= '0;
        rotated3_i_q[p] <= '0;
        rotated3_q_q[p] <= '0;
      end
    end else if (rotate_valid_q) begin
      for (int p = 0; p < PATHS; p++) begin
        if (int'(rotate_path_q) == p) begin
          if (rotate_three_q) begin
            rotated3_i_q[p] <= scaled_t;
            rotated3_q_q[p] <= scaled_u;
          end else begin
            rotated1_i_q[p] <= scaled_t;
            rotated1_q_q[p] <= scaled_u;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Second butterflies
  // ==========================================================================

  // A frame's b'1 is written two cycles after branch 1 arrives, so it is in
  // place before branch 0 of the same frame reaches this stage. The rounding
  // offset of the 12-bit outputs (64) is added to c0, d0, e0 and f0 here, so
  // every X carries it and needs no rounding adder of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid_q  <= 1'b0;
      second_path_q   <= 1'b0;
      second_late_q   <= 1'b0;
      second_resync_q <= 1'b0;
      c0_i_q          <= '0;
      c0_q_q          <= '0;
      c1_i_q          <= '0;
      c1_q_q          <= '0;
      d0_i_q          <= '0;
      d0_q_q          <= '0;
      d1_i_q          <= '0;
      d1_q_q          <= '0;
      e0_i_q          <= '0;
      e0_q_q          <= '0;
      e1_i_q          <= '0;
      e1_q_q          <= '0;
      f0_i_q          <= '0;
      f0_q_q          <= '0;
      f1_i_q          <= '0;
      f1_q_q          <= '0;
    end else begin
      second_valid_q  <= first_valid_q;
      second_path_q   <= first_path_q;
      second_late_q   <= first_late_q;
      second_resync_q <= first_resync_q;

      c0_i_q <= 19'(fold_i_q[first_path_q][0]) + 19'(fold_i_q[first_path_q][2]) + 19'sd64;
      c0_q_q <= 19'(fold_q_q[first_path_q][0]) + 19'(fold_q_q[first_path_q][2]) + 19'sd64;
      c1_i_q <= 18'(fold_i_q[first_path_q][1]) + 18'(fold_i_q[first_path_q][3]);
      c1_q_q <= 18'(fold_q_q[first_path_q][1]) + 18'(fold_q_q[first_path_q][3]);
      d0_i_q <= 19'(fold_i_q[first_path_q][0]) - 19'(fold_i_q[first_path_q][2]) + 19'sd64;
      d0_q_q <= 19'(fold_q_q[first_path_q][0]) - 19'(fold_q_q[first_path_q][2]) + 19'sd64;
      d1_i_q <= 18'(fold_q_q[first_path_q][3]) - 18'(fold_q_q[first_path_q][1]);
      d1_q_q <= 18'(fold_i_q[first_path_q][1]) - 18'(fold_i_q[first_path_q][3]);

      e0_i_q <= 19'(first_b0_i_q) - 19'(difference2_q_q[first_path_q]) + 19'sd64;
      e0_q_q <= 19'(first_b0_q_q) + 19'(difference2_i_q[first_path_q]) + 19'sd64;
      f0_i_q <= 19'(first_b0_i_q) + 19'(difference2_q_q[first_path_q]) + 19'sd64;
      f0_q_q <= 19'(first_b0_q_q) - 19'(difference2_i_q[first_path_q]) + 19'sd64;

      e1_i_q <= 19'(rotated1_i_q[first_path_q]) + 19'(rotated3_i_q[first_path_q]);
      e1_q_q <= 19'(rotated1_q_q[first_path_q]) + 19'(rotated3_q_q[first_path_q]);
      f1_i_q <= 19'(rotated3_q_q[first_path_q]) - 19'(rotated1_q_q[first_path_q]);
      f1_q_q <= 19'(rotated1_i_q[first_path_q]) - 19'(rotated3_i_q[first_path_q]);
    end
  end

  // ==========================================================================
  // Outputs of the transform and 12-bit requantization
  // ==========================================================================

  // The offset carried by c0, d0, e0 and f0 makes the shift round half up
  assign rounded_i[0] = 14'((21'(c0_i_q) + 21'(c1_i_q)) >>> 7);
  assign rounded_q[0] = 14'((21'(c0_q_q) + 21'(c1_q_q)) >>> 7);
  assign rounded_i[4] = 14'((21'(c0_i_q) - 21'(c1_i_q)) >>> 7);
  assign rounded_q[4] = 14'((21'(c0_q_q) - 21'(c1_q_q)) >>> 7);
  assign rounded_i[2] = 14'((21'(d0_i_q) + 21'(d1_i_q)) >>> 7);
  assign rounded_q[2] = 14'((21'(d0_q_q) + 21'(d1_q_q)) >>> 7);
  assign rounded_i[6] = 14'((21'(d0_i_q) - 21'(d1_i_q)) >>> 7);
  assign rounded_q[6] = 14'((21'(d0_q_q) - 21'(d1_q_q)) >>> 7);
  assign rounded_i[1] = 14'((21'(e0_i_q) + 21'(e1_i_q)) >>> 7);
  assign rounded_q[1] = 14'((21'(e0_q_q) + 21'(e1_q_q)) >>> 7);
  assign rounded_i[5] = 14'((21'(e0_i_q) - 21'(e1_i_q)) >>> 7);
  assign rounded_q[5] = 14'((21'(e0_q_q) - 21'(e1_q_q)) >>> 7);
  assign rounded_i[3] = 14'((21'(f0_i_q) + 21'(f1_i_q)) >>> 7);
  assign rounded_q[3] = 14'((21'(f0_q_q) + 21'(f1_q_q)) >>> 7);
  assign rounded_i[7] = 14'((21'(f0_i_q) - 21'(f1_i_q)) >>> 7);
  assign rounded_q[7] = 14'((21'(f0_q_q) - 21'(f1_q_q)) >>> 7);

  // The rounded value fits 12 bits when bits 13 to 11 agree
  function automatic logic [11:0] saturate(input logic signed [13:0] value);
    if (value[13:11] == 3'b000 || value[13:11] == 3'b111) begin
      return value[11:0];
    end
    return value[13] ? 12'h800 : 12'h7FF;
  endfunction

  for (genvar c = 0; c < 8; c++) begin : g_bin
    assign frame_bins[24*c+12 +: 12] = saturate(rounded_i[c]);
    assign frame_bins[24*c +: 12]    = saturate(rounded_q[c]);
  end

  // ==========================================================================
  // Frame bus
  // ==========================================================================

  // Frame numbers restart at the resync marker, which travels with the
  // samples and so lands between the last old frame and the first new one.
  // The bins stay in the path's channel register, which the bus reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_valid  <= 1'b0;
      frm_path   <= 1'b0;
      frm_number <= '0;
      frm_resync <= 1'b0;
      for (int p = 0; p < PATHS; p++) begin
        frame_count_q[p] <= '0;
      end
    end else begin
      frm_valid  <= second_valid_q;
      frm_resync <= second_resync_q;
      if (second_valid_q) begin
        frm_path   <= second_path_q;
        frm_number <= frame_count_q[second_path_q];
      end
      for (int p = 0; p < PATHS; p++) begin
        if (second_resync_q) begin
          frame_count_q[p] <= '0;
        end else if (second_valid_q && int'(second_path_q) == p) begin
          frame_count_q[p] <= frame_count_q[p] + 29'd1;
        end
      end
    end
  end

  assign frm_bins = hold_bins_q[frm_path];

  // ==========================================================================
  // East channel ports
  // ==========================================================================

  // Channel 0 leaves two cycles after its frame reaches the bus, or one when
  // the frame's last sample waited for its slot, then one channel every
  // second cycle.
  for (genvar p = 0; p < PATHS; p++) begin : g_east
    assign hold_bin[p] = hold_bins_q[p][24*tick_q[p][3:1] +: 24];
    assign emit[p]     = active_q[p] & tick_q[p][0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_bins_q[p] <= '0;
        tick_q[p]      <= '0;
        active_q[p]    <= 1'b0;
      end else if (second_valid_q && int'(second_path_q) == p) begin
        hold_bins_q[p] <= frame_bins;
        tick_q[p]      <= {3'd0, second_late_q};
        active_q[p]    <= 1'b1;
      end else if (active_q[p]) begin
        tick_q[p]      <= tick_q[p] + 4'd1;
        active_q[p]    <= tick_q[p] != 4'd15;
      end
    end

    // Channel register, transport stages and output register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int s = 0; s < TRANSPORT + 2; s++) begin
          east_valid_q[p][s] <= 1'b0;
          east_index_q[p][s] <= '0;
          east_data_q[p][s]  <= '0;
        end
      end else begin
        east_valid_q[p][0] <= emit[p];
        east_index_q[p][0] <= emit[p] ? tick_q[p][3:1] : 3'd0;
        east_data_q[p][0]  <= emit[p] ? hold_bin[p] : 24'd0;
        for (int s = 1; s < TRANSPORT + 2; s++) begin
          east_valid_q[p][s] <= east_valid_q[p][s-1];
          east_index_q[p][s] <= east_index_q[p][s-1];
          east_data_q[p][s]  <= east_data_q[p][s-1];
        end
      end
    end
  end

  assign chn_a_valid = east_valid_q[0][TRANSPORT+1];
  assign chn_a_index = east_index_q[0][TRANSPORT+1];
  assign chn_a_i     = east_data_q[0][TRANSPORT+1][23:12];
  assign chn_a_q     = east_data_q[0][TRANSPORT+1][11:0];
  assign chn_b_valid = east_valid_q[1][TRANSPORT+1];
  assign chn_b_index = east_index_q[1][TRANSPORT+1];
  assign chn_b_i     = east_data_q[1][TRANSPORT+1][23:12];
  assign chn_b_q     = east_data_q[1][TRANSPORT+1][11:0];

endmodule
