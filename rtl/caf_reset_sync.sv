// ============================================================================
// caf_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module caf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // In test mode the pin drives the flops directly, so scan controls the reset
  assign rst_n_out = test_mode ? rst_n : stage2_q;

endmodule
