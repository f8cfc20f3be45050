// ============================================================================
// caf_ingress.sv : sample inputs, numbering and A/B slots
// ============================================================================

module caf_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  smp_a_i,
  input  logic [9:0]  smp_a_q,
  input  logic        smp_a_valid,
  input  logic [9:0]  smp_b_i,
  input  logic [9:0]  smp_b_q,
  input  logic        smp_b_valid,
  input  logic        smp_sync,
  output logic        slot_valid,
  output logic        slot_path,
  output logic [9:0]  slot_i,
  output logic [9:0]  slot_q,
  output logic [2:0]  slot_branch,
  output logic        slot_late,
  output logic        slot_resync,
  output logic [31:0] sample_count,
  output logic        synced,
  output logic        sync_pulse,
  output logic        evt_sync_miss,
  output logic        evt_overrun
);

  logic [9:0]  a_i_q;
  logic [9:0]  a_q_q;
  logic        a_valid_q;
  logic [9:0]  b_i_q;
  logic [9:0]  b_q_q;
  logic        b_valid_q;
  logic        sync_q;

  logic        a_taken_q;
  logic        a_window_q;
  logic        a_synced_q;
  logic        b_taken_q;
  logic        b_window_q;
  logic        b_synced_q;
  logic [2:0]  b_number_q;
  logic [31:0] a_count_q;

  logic        a_first;
  logic        a_accept;
  logic        a_miss;
  logic [2:0]  a_branch;
  logic        b_first;
  logic        b_accept;
  logic        b_miss;
  logic [2:0]  b_number;
  logic [2:0]  b_branch;

  logic        b_slot_q;
  logic [9:0]  a_i_prev_q;
  logic [9:0]  a_q_prev_q;
  logic [2:0]  a_branch_prev_q;
  logic [9:0]  b_i_prev_q;
  logic [9:0]  b_q_prev_q;
  logic [2:0]  b_branch_prev_q;
  logic        sync_prev_q;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_i_q     <= '0;
      a_q_q     <= '0;
      a_valid_q <= 1'b0;
      b_i_q     <= '0;
      b_q_q     <= '0;
      b_valid_q <= 1'b0;
      sync_q    <= 1'b0;
    end else begin
      a_i_q     <= smp_a_i;
      a_q_q     <= smp_a_q;
      a_valid_q <= smp_a_valid;
      b_i_q     <= smp_b_i;
      b_q_q     <= smp_b_q;
      b_valid_q <= smp_b_valid;
      sync_q    <= smp_sync;
    end
  end

  // ==========================================================================
  // Acceptance and numbering
  // ==========================================================================

  // A sync opens a two-cycle window in which the first accepted sample of a
  // path becomes its sample 0. A valid right after an accepted one is an
  // overrun and is dropped before the window sees it.
  assign a_first  = sync_q | a_window_q;
  assign a_accept = a_valid_q & ~a_taken_q & (a_first | a_synced_q);
  assign a_miss   = a_window_q & ~sync_q & ~a_accept;
  assign a_branch = a_first ? 3'd7 : ~a_count_q[2:0];

  assign b_first  = sync_q | b_window_q;
  assign b_accept = b_valid_q & ~b_taken_q & (b_first | b_synced_q);
  assign b_miss   = b_window_q & ~sync_q & ~b_accept;
  assign b_number = b_first ? 3'd0 : b_number_q;
  assign b_branch = ~b_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_taken_q  <= 1'b0;
      a_window_q <= 1'b0;
      a_synced_q <= 1'b0;
      a_count_q  <= '0;
      b_taken_q  <= 1'b0;
      b_window_q <= 1'b0;
      b_synced_q <= 1'b0;
      b_number_q <= '0;
    end else begin
      a_taken_q  <= a_accept;
      a_window_q <= sync_q & ~a_accept;
      b_taken_q  <= b_accept;
      b_window_q <= sync_q & ~b_accept;

      if (a_accept & a_first) begin
        a_synced_q <= 1'b1;
      end else if (a_miss) begin
        a_synced_q <= 1'b0;
      end

      // The count restarts at A's sample 0 and reads 0 while A is unsynchronized
      if (a_accept & a_first) begin
        a_count_q <= 32'd1;
      end else if (a_accept) begin
        a_count_q <= a_count_q + 32'd1;
      end else if (a_miss) begin
        a_count_q <= '0;
      end

      if (b_accept & b_first) begin
        b_synced_q <= 1'b1;
      end else if (b_miss) begin
        b_synced_q <= 1'b0;
      end

      if (b_accept) begin
        b_number_q <= b_number + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Status and events
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced        <= 1'b0;
      sync_pulse    <= 1'b0;
      evt_sync_miss <= 1'b0;
      evt_overrun   <= 1'b0;
    end else begin
      synced        <= a_synced_q & b_synced_q;
      sync_pulse    <= sync_q;
      evt_sync_miss <= a_miss | b_miss;
      evt_overrun   <= (a_valid_q & a_taken_q) | (b_valid_q & b_taken_q);
    end
  end

  assign sample_count = a_count_q;

  // ==========================================================================
  // Slot alignment
  // ==========================================================================

  // A owns the even slot and B the odd one. A sample accepted in the other
  // path's slot waits one cycle in the previous-cycle copy and is marked
  // late, so the frame output can add the cycle back for the other phase.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_slot_q        <= 1'b0;
      a_i_prev_q      <= '0;
      a_q_prev_q      <= '0;
      a_branch_prev_q <= '0;
      b_i_prev_q      <= '0;
      b_q_prev_q      <= '0;
      b_branch_prev_q <= '0;
      sync_prev_q     <= 1'b0;
    end else begin
      b_slot_q        <= ~b_slot_q;
      a_i_prev_q      <= a_i_q;
      a_q_prev_q      <= a_q_q;
      a_branch_prev_q <= a_branch;
      b_i_prev_q      <= b_i_q;
      b_q_prev_q      <= b_q_q;
      b_branch_prev_q <= b_branch;
      sync_prev_q     <= sync_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid  <= 1'b0;
      slot_path   <= 1'b0;
      slot_i      <= '0;
      slot_q      <= '0;
      slot_branch <= '0;
      slot_late   <= 1'b0;
      slot_resync <= 1'b0;
    end else begin
      slot_path   <= b_slot_q;
      slot_resync <= sync_prev_q;
      if (!b_slot_q) begin
        slot_valid  <= a_accept | a_taken_q;
        slot_i      <= a_accept ? a_i_q : a_i_prev_q;
        slot_q      <= a_accept ? a_q_q : a_q_prev_q;
        slot_branch <= a_accept ? a_branch : a_branch_prev_q;
        slot_late   <= ~a_accept;
      end else begin
        slot_valid  <= b_accept | b_taken_q;
        slot_i      <= b_accept ? b_i_q : b_i_prev_q;
        slot_q      <= b_accept ? b_q_q : b_q_prev_q;
        slot_branch <= b_accept ? b_branch : b_branch_prev_q;
        slot_late   <= ~b_accept;
      end
    end
  end

endmodule
