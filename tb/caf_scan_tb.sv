// ============================================================================
// caf_scan_tb.sv : scan shift through all eight chains
// ============================================================================

`timescale 1ns / 1ps

module caf_scan_tb;

  localparam int  CHAINS      = 8;
  localparam int  EXTRA       = 300;
  localparam real PERIOD      = 40.0;
  localparam real RING_OFFSET = 15.0;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [9:0]  smp_a_i = '0;
  logic [9:0]  smp_a_q = '0;
  logic        smp_a_valid = 1'b0;
  logic [9:0]  smp_b_i = '0;
  logic [9:0]  smp_b_q = '0;
  logic        smp_b_valid = 1'b0;
  logic        smp_sync = 1'b0;
  logic        chn_a_valid;
  logic [2:0]  chn_a_index;
  logic [11:0] chn_a_i;
  logic [11:0] chn_a_q;
  logic        chn_b_valid;
  logic [2:0]  chn_b_index;
  logic [11:0] chn_b_i;
  logic [11:0] chn_b_q;
  logic        det_valid;
  logic [63:0] det_data;
  logic        det_ready = 1'b0;
  logic        rpl_valid;
  logic        rpl_last;
  logic        rpl_path;
  logic [47:0] rpl_data;
  logic        rpl_ready = 1'b0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_frame;
  logic [7:0]  ring_out_data;

  caf dut (.*);

  // Both clocks at the shift period, ring_clk with its own phase
  always #(PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_OFFSET);
    forever #(PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Chains
  // ==========================================================================

  int length [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  int cycles;
  bit done [CHAINS];

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL: no +length%0d", chain);
        $finish;
      end
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
    end
    cycles = cycles + EXTRA;
  end

  // Each chain takes a random bit on the falling edge of its clock and is
  // read on the same edge, so the bit driven at edge n must be read at edge
  // n + length.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    bit history [$];
    int edge_count = 0;

    if (chain < CHAINS - 1) begin : g_core
      always @(negedge clk) shift_step();
    end else begin : g_ring
      always @(negedge ring_clk) shift_step();
    end

    task automatic shift_step();
      bit value;
      if (edge_count >= cycles) begin
        done[chain] = 1'b1;
        return;
      end
      if (edge_count >= length[chain]) begin
        if (scan_out[chain] !== history[edge_count - length[chain]]) begin
          if (errors[chain] < 5) begin
            $display("chain %0d: bit %0d read %b, %b was shifted in %0d edges before",
                     chain, edge_count, scan_out[chain],
                     history[edge_count - length[chain]], length[chain]);
          end
          errors[chain]++;
        end
        checked[chain]++;
      end
      value = 1'($urandom);
      history.push_back(value);
      scan_in[chain] = value;
      edge_count++;
    endtask
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  function automatic bit all_done();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!done[chain]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int failed;
    #1;
    wait (all_done());
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d wrong",
               chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < EXTRA) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains shift with their lengths", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d chains wrong", failed);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 1.0e6);
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
