// ============================================================================
// caf_window_rf.sv : correlator window register file
// ============================================================================

module caf_window_rf #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 wr_a_en,
  input  logic [2:0]           wr_a_entry,
  input  logic [15:0]          wr_a_data,
  input  logic                 wr_b_en,
  input  logic [3:0]           wr_b_entry,
  input  logic [15:0]          wr_b_data,

  input  logic [2:0]           rd_a_entry,
  input  logic [LANES*4-1:0]   rd_b_entry,

  output logic [15:0]          op_a,
  output logic [LANES*16-1:0]  op_b
);

  // Entries 0 to 7 hold A words and are read by port 0 only. Entries 8 to 23
  // hold B words and are read by the lane ports 1 to LANES.
  localparam int A_ENTRIES = 8;
  localparam int B_ENTRIES = 16;
  localparam int ENTRIES   = A_ENTRIES + B_ENTRIES;

  // ==========================================================================
  // Read address registers
  // ==========================================================================

  // Each group of four slices has its own copy of the read addresses, so that
  // a copy drives only the multiplexers next to it. One shared copy had to
  // reach all sixteen slices and was buffered as a chain of 6 ns. The copies
  // carry keep so that synthesis does not merge them back into one.
  localparam int GROUPS = 4;

  logic [2:0] rd_a_entry_q [GROUPS];
  logic [3:0] rd_b_entry_q [GROUPS][LANES];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_a_entry_q[g] <= '0;
      end else begin
        rd_a_entry_q[g] <= rd_a_entry;
      end
    end

    for (genvar j = 0; j < LANES; j++) begin : g_address
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          rd_b_entry_q[g][j] <= '0;
        end else begin
          rd_b_entry_q[g][j] <= rd_b_entry[4*j+3:4*j];
        end
      end
    end
  end

  // ==========================================================================
  // Write decode
  // ==========================================================================

  logic [ENTRIES-1:0] write_entry;

  always_comb begin
    for (int e = 0; e < A_ENTRIES; e++) begin
      write_entry[e] = wr_a_en && (wr_a_entry == 3'(e));
    end
    for (int e = 0; e < B_ENTRIES; e++) begin
      write_entry[A_ENTRIES+e] = wr_b_en && (wr_b_entry == 4'(e));
    end
  end

  // ==========================================================================
  // Bit slices
  // ==========================================================================

  // Storage and operand registers have no reset. An operand is used only after
  // its entry has been written in the same search.
  // Slices are laid out four by four, bit b in column b % 4 and row b / 4, and
  // a group is one quadrant of that array.
  for (genvar b = 0; b < 16; b++) begin : g_slice
    localparam int GROUP = (b / 8) * 2 + (b % 4) / 2;

    logic [ENTRIES-1:0] entry_q;
    logic               op_a_q;

    // storage
    always_ff @(posedge clk) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (write_entry[e]) begin
          entry_q[e] <= (e < A_ENTRIES) ? wr_a_data[b] : wr_b_data[b];
        end
      end
    end

    // A broadcast port
    always_ff @(posedge clk) begin
      op_a_q <= entry_q[5'(rd_a_entry_q[GROUP])];
    end

    assign op_a[b] = op_a_q;

    // lane ports
    for (genvar j = 0; j < LANES; j++) begin : g_port
      logic op_b_q;

      always_ff @(posedge clk) begin
        op_b_q <= entry_q[A_ENTRIES+int'(rd_b_entry_q[GROUP][j])];
      end

      assign op_b[16*j+b] = op_b_q;
    end
  end

endmodule
