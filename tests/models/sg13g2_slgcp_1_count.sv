// ============================================================================
// sg13g2_slgcp_1_count.sv : clock gate model that counts its open edges
// ============================================================================

// The behaviour of tests/models/sg13g2_slgcp_1.sv, and at the end of the run
// one line per instance: its path, the rising clock edges that it saw, and
// those that it passed. scripts/gate_activity reads the lines.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;
  longint unsigned edges = 0;
  longint unsigned passed = 0;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

  always @(posedge CLK) begin
    edges <= edges + 1;
    if (enable === 1'b1) passed <= passed + 1;
  end

  final $display("GATE_COUNT %m %0d %0d", edges, passed);

endmodule
