// ============================================================================
// caf_sram_256x64.sv : 256x64 single-port SRAM with output register
// ============================================================================

module caf_sram_256x64 (
  input  logic        clk,
  input  logic        cs,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_dout;
  logic        read_q;
  logic [63:0] rdata_q;

  // Macro, BIST port idle
  RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (cs),
    .A_WEN       (cs & we),
    .A_REN       (cs & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (64'h0),
    .A_BIST_BM   (64'h0)
  );

  // Output register
  // The register sits at the macro pins with only its load select in front,
  // because the macro's clock-to-data time leaves little of the cycle.
  always_ff @(posedge clk) begin
    read_q <= cs & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata_q <= macro_dout;
    end
  end

  assign rdata = rdata_q;

endmodule
