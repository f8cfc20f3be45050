// ============================================================================
// caf_reset_tb.sv : four-state reset check of a gate netlist
// ============================================================================

`timescale 1ns / 1ps

module caf_reset_tb;

  localparam real CLK_PERIOD  = 7.5;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_NS    = 8 * RING_PERIOD;
  localparam real RUN_NS      = 2000.0;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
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

  caf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .smp_a_i        (smp_a_i),
    .smp_a_q        (smp_a_q),
    .smp_a_valid    (smp_a_valid),
    .smp_b_i        (smp_b_i),
    .smp_b_q        (smp_b_q),
    .smp_b_valid    (smp_b_valid),
    .smp_sync       (smp_sync),
    .chn_a_valid    (chn_a_valid),
    .chn_a_index    (chn_a_index),
    .chn_a_i        (chn_a_i),
    .chn_a_q        (chn_a_q),
    .chn_b_valid    (chn_b_valid),
    .chn_b_index    (chn_b_index),
    .chn_b_i        (chn_b_i),
    .chn_b_q        (chn_b_q),
    .det_valid      (det_valid),
    .det_data       (det_data),
    .det_ready      (det_ready),
    .rpl_valid      (rpl_valid),
    .rpl_last       (rpl_last),
    .rpl_path       (rpl_path),
    .rpl_data       (rpl_data),
    .rpl_ready      (rpl_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_frame  (ring_in_frame),
    .ring_in_data   (ring_in_data),
    .ring_out_frame (ring_out_frame),
    .ring_out_data  (ring_out_data)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PERIOD / 3.0);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets are low from the start. They are released apart and off the
  // clock edges, the core first.
  initial begin
    #(RESET_NS + 1.3);
    rst_n = 1'b1;
    #(2.0 * CLK_PERIOD + 0.9);
    ring_rst_n = 1'b1;
  end

  // ==========================================================================
  // Ring frame after reset
  // ==========================================================================

  // A frame for another node is forwarded with its hop count lowered. It
  // shows that the ring node runs once out of reset.
  localparam int FRAME_BYTES = 13;

  int forwarded = 0;
  int first_byte = -1;

  initial begin
    wait (ring_rst_n);
    repeat (4) @(negedge ring_clk);
    for (int index = 0; index < FRAME_BYTES; index++) begin
      ring_in_frame = 1'b1;
      ring_in_data  = (index == 0) ? 8'd5 : 8'(index);
      @(negedge ring_clk);
    end
    ring_in_frame = 1'b0;
    ring_in_data  = '0;
  end

  always @(negedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      if (forwarded == 0) begin
        first_byte = ring_out_data;
      end
      forwarded++;
    end
  end

  // ==========================================================================
  // Control outputs, sampled on both clocks from two cycles into reset
  // ==========================================================================

  wire [13:0] control = {chn_a_valid, chn_b_valid, det_valid, rpl_valid, rpl_last,
                         ring_out_frame, scan_out};

  logic checking = 1'b0;
  int   samples = 0;
  int   unknown = 0;

  initial begin
    #(2.0 * RING_PERIOD);
    checking = 1'b1;
  end

  task automatic check_control(input string clock);
    if (!checking) begin
      return;
    end
    samples++;
    if ($isunknown(control)) begin
      if (unknown < 10) begin
        $display("%0.1f ns on %s: X on control outputs chn_a_valid chn_b_valid det_valid rpl_valid rpl_last ring_out_frame scan_out[7:0] = %b",
                 $realtime, clock, control);
      end
      unknown++;
    end
  endtask

  always @(negedge clk) check_control("clk");
  always @(negedge ring_clk) check_control("ring_clk");

  initial begin
    #(RESET_NS + RUN_NS);
    $display("%0d samples, %0d with X on a control output", samples, unknown);
    $display("data outputs at the end: chn_a_i %h det_data %h rpl_data %h ring_out_data %h",
             chn_a_i, det_data, rpl_data, ring_out_data);
    $display("ring frame: %0d of %0d bytes forwarded, hop count %0d", forwarded, FRAME_BYTES, first_byte);
    if (forwarded != FRAME_BYTES || first_byte != 4) begin
      $display("the ring node did not forward the frame after reset");
      unknown++;
    end
    if (unknown == 0 && samples > 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
