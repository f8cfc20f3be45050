// ============================================================================
// sg13g2_slgcp_1.sv : kit clock gate model for Liberty cell sets
// ============================================================================

// Read_liberty leaves the clock gate out, since its Liberty describes it by a
// state table. The enable latch is open while CLK is low.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
