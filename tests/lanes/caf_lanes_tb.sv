// ============================================================================
// caf_lanes_tb.sv : one dwell against the model at any LANES
// ============================================================================

`timescale 1ns / 1ps

module caf_lanes_tb #(
  parameter int LANES = 3
);

  localparam int  SAMPLE_MAX  = 8192;
  localparam int  CHN_MAX     = 2048;
  localparam int  REC_MAX     = 8192;
  localparam int  INDEX_MAX   = 64;
  localparam int  RPL_MAX     = 16384;
  localparam int  METRIC_MAX  = 512 * INDEX_MAX;
  localparam int  CELLS       = 64;
  localparam int  BEATS       = 384;
  localparam int  DWELL_SLACK = 150;
  localparam real RING_PERIOD = 40.0;

  // ==========================================================================
  // Clocks and design
  // ==========================================================================

  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  longint cycle = 0;

  always #3.75 clk = ~clk;

  initial begin : ring_clock
    #13.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  wire  [7:0]  scan_out;

  logic [9:0]  smp_a_i = '0;
  logic [9:0]  smp_a_q = '0;
  logic        smp_a_valid = 1'b0;
  logic [9:0]  smp_b_i = '0;
  logic [9:0]  smp_b_q = '0;
  logic        smp_b_valid = 1'b0;
  logic        smp_sync = 1'b0;

  wire         chn_a_valid;
  wire  [2:0]  chn_a_index;
  wire  [11:0] chn_a_i;
  wire  [11:0] chn_a_q;
  wire         chn_b_valid;
  wire  [2:0]  chn_b_index;
  wire  [11:0] chn_b_i;
  wire  [11:0] chn_b_q;

  wire         det_valid;
  wire  [63:0] det_data;
  wire         rpl_valid;
  wire         rpl_last;
  wire         rpl_path;
  wire  [47:0] rpl_data;

  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_in_data = 8'h00;
  wire         ring_out_frame;
  wire  [7:0]  ring_out_data;

  caf #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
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
    .det_ready      (1'b1),
    .rpl_valid      (rpl_valid),
    .rpl_last       (rpl_last),
    .rpl_path       (rpl_path),
    .rpl_data       (rpl_data),
    .rpl_ready      (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_frame  (ring_in_frame),
    .ring_in_data   (ring_in_data),
    .ring_out_frame (ring_out_frame),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("MISMATCH %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("LANES PASS at LANES = %0d", LANES);
      $finish;
    end else begin
      $display("LANES FAIL at LANES = %0d: %0d mismatches", LANES, errors);
      $fatal(1, "lanes run failed");
    end
  endtask

  initial begin : watchdog
    #2.0e6;
    fail("watchdog expired");
    finish_run();
  end

  // ==========================================================================
  // Case vectors
  // ==========================================================================

  string        case_dir;
  string        metric_file;
  int           case_delay;
  int           case_scale;
  logic [15:0]  case_replay;

  logic [63:0]  smp_mem [SAMPLE_MAX];
  logic [255:0] chn_mem [CHN_MAX];
  logic [71:0]  rec_mem [REC_MAX];
  logic [71:0]  idx_mem [INDEX_MAX];
  logic [63:0]  rpl_mem [RPL_MAX];
  logic [31:0]  metric_mem [METRIC_MAX];
  int           smp_count;
  int           chn_count;
  int           cand_count;
  int           rpl_count;
  int           metric_count;

  // Arrays are filled with ones first, so the data ends at the first line
  // with its unused upper bits set.
  task automatic load_case();
    foreach (smp_mem[i])
      smp_mem[i] = '1;
    foreach (chn_mem[i])
      chn_mem[i] = '1;
    foreach (rec_mem[i])
      rec_mem[i] = '1;
    foreach (idx_mem[i])
      idx_mem[i] = '1;
    foreach (rpl_mem[i])
      rpl_mem[i] = '1;
    foreach (metric_mem[i])
      metric_mem[i] = '1;

    $readmemh({case_dir, "/samples.hex"}, smp_mem);
    $readmemh({case_dir, "/chn.hex"}, chn_mem);
    $readmemh({case_dir, "/rec.hex"}, rec_mem);
    $readmemh({case_dir, "/rec_index.hex"}, idx_mem);
    $readmemh({case_dir, "/rpl.hex"}, rpl_mem);
    $readmemh(metric_file, metric_mem);

    smp_count = 0;
    while (smp_count < SAMPLE_MAX && smp_mem[smp_count][63:40] == 0)
      smp_count++;
    chn_count = 0;
    while (chn_count < CHN_MAX && chn_mem[chn_count][255:192] == 0)
      chn_count++;
    cand_count = 0;
    while (cand_count < INDEX_MAX && idx_mem[cand_count][71:64] == 0)
      cand_count++;
    rpl_count = 0;
    while (rpl_count < RPL_MAX && rpl_mem[rpl_count][63:50] == 0)
      rpl_count++;
    metric_count = 0;
    while (metric_count < METRIC_MAX && metric_mem[metric_count][31:20] == 0)
      metric_count++;

    if (smp_count == 0 || chn_count == 0 || cand_count == 0 || rpl_count != BEATS * cand_count)
      fail($sformatf("case %s incomplete: %0d samples, %0d chn lines, %0d candidates, %0d replay beats",
                     case_dir, smp_count, chn_count, cand_count, rpl_count));
    if (metric_count != 512 * cand_count)
      fail($sformatf("%s: %0d metric lines for %0d candidates", metric_file, metric_count, cand_count));
    $display("CASE  %s: %0d samples, %0d candidates, metrics from %s", case_dir, smp_count, cand_count,
             metric_file);
  endtask

  function automatic int find_candidate(longint frame);
    for (int c = 0; c < cand_count; c++)
      if (longint'(idx_mem[c][63:32]) == frame)
        return c;
    return -1;
  endfunction

  function automatic int dwell_formula(int delay);
    int d;
    d = (delay > 32) ? delay : 32;
    return 16 * (d + 223) + 8 * ((64 + LANES - 1) / LANES) * (191 + LANES) + 100;
  endfunction

  // ==========================================================================
  // Register ring
  // ==========================================================================

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] wdata,
                             output logic [15:0] rdata);
    logic [7:0] tx [12];
    logic [7:0] rx [$];
    tx = '{8'h00, {7'b0, write}, address, wdata[15:8], wdata[7:0], 8'h00, 8'h00, 8'h00,
           8'h00, 8'h00, 8'h00, 8'h00};
    for (int i = 0; i < 18; i++) begin
      @(negedge ring_clk);
      if (ring_out_frame === 1'b1)
        rx.push_back(ring_out_data);
      ring_in_frame = (i < 12);
      ring_in_data = (i < 12) ? tx[i] : 8'h00;
    end
    rdata = 16'h0000;
    if (rx.size() != 12) begin
      fail($sformatf("ring frame to 0x%02h: %0d bytes back", address, rx.size()));
      return;
    end
    if (rx[11] != 8'h01)
      fail($sformatf("ring access to 0x%02h: status 0x%02h", address, rx[11]));
    rdata = {rx[8], rx[9]};
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] unused;
    ring_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] data);
    ring_access(1'b0, address, 16'h0000, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [15:0] want, input string name);
    logic [15:0] got;
    reg_read(address, got);
    if (got != want)
      fail($sformatf("%s: expected 0x%04h, got 0x%04h", name, want, got));
  endtask

  // ==========================================================================
  // Samples
  // ==========================================================================

  // Both paths in phase, one sample every second cycle, sync with sample 0
  bit drv_on = 1'b0;
  bit drv_slot = 1'b0;
  int drv_next = 0;

  always @(negedge clk) begin : sample_driver
    smp_sync = 1'b0;
    smp_a_valid = 1'b0;
    smp_b_valid = 1'b0;
    if (drv_on && drv_next < smp_count) begin
      drv_slot = !drv_slot;
      if (drv_slot) begin
        smp_sync = (drv_next == 0);
        smp_a_valid = 1'b1;
        smp_b_valid = 1'b1;
        {smp_a_i, smp_a_q, smp_b_i, smp_b_q} = smp_mem[drv_next][39:0];
        drv_next++;
      end
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Channelized streams against chn.hex
  int chn_frames [2] = '{0, 0};
  int chn_next [2] = '{0, 0};

  function automatic void chn_check(int p, logic valid, logic [2:0] index, logic [11:0] vi, logic [11:0] vq);
    logic [23:0] want;
    if (!valid)
      return;
    if (index != 3'(chn_next[p]))
      fail($sformatf("chn path %0d frame %0d: index %0d, expected %0d", p, chn_frames[p], index, chn_next[p]));
    if (2 * chn_frames[p] + p >= chn_count) begin
      fail($sformatf("chn path %0d: frame %0d beyond chn.hex", p, chn_frames[p]));
    end else begin
      want = chn_mem[2 * chn_frames[p] + p][24 * index +: 24];
      if ({vi, vq} != want)
        fail($sformatf("chn path %0d frame %0d channel %0d: expected %06h, got %06h", p, chn_frames[p], index,
                       want, {vi, vq}));
    end
    if (index == 3'd7) begin
      chn_next[p] = 0;
      chn_frames[p]++;
    end else begin
      chn_next[p] = int'(index) + 1;
    end
  endfunction

  always @(negedge clk) begin : chn_monitor
    if (rst_n) begin
      chn_check(0, chn_a_valid, chn_a_index, chn_a_i, chn_a_q);
      chn_check(1, chn_b_valid, chn_b_index, chn_b_i, chn_b_q);
    end
  end

  // Records and replay beats, both ports always ready
  logic [63:0] det_q [$];
  logic [49:0] rpl_q [$];

  always @(negedge clk) begin : east_monitor
    if (rst_n && det_valid)
      det_q.push_back(det_data);
    if (rst_n && rpl_valid)
      rpl_q.push_back({rpl_last, rpl_path, rpl_data});
  end

  // Metric groups handed from the lanes to the CFAR. A lane whose cell lies
  // above 63 (a lag above +31) must not deliver a metric, and every cell of
  // every channel must be delivered exactly once.
  logic [19:0] metric_seen [8][CELLS];
  int          metric_times [8][CELLS];
  int          metric_groups = 0;
  int          lanes_masked = 0;

  always @(negedge clk) begin : metric_monitor
    int lag_cell;
    int channel;
    if (rst_n && dut.met_valid) begin
      metric_groups++;
      channel = int'(dut.met_channel);
      for (int j = 0; j < LANES; j++) begin
        lag_cell = int'(dut.met_base) + j;
        if (dut.met_mask[j] && lag_cell >= CELLS) begin
          fail($sformatf("metric of lag +%0d delivered (channel %0d, lane %0d)", lag_cell - 32, channel, j));
        end else if (dut.met_mask[j]) begin
          metric_seen[channel][lag_cell] = dut.met_data[20 * j +: 20];
          metric_times[channel][lag_cell]++;
        end else begin
          lanes_masked++;
          if (lag_cell < CELLS)
            fail($sformatf("lag %0d of channel %0d masked", lag_cell - 32, channel));
        end
      end
    end
  end

  task automatic metric_check(input int cand);
    logic [19:0] want;
    for (int c = 0; c < 8; c++) begin
      for (int lag_cell = 0; lag_cell < CELLS; lag_cell++) begin
        want = metric_mem[512 * cand + 64 * c + lag_cell][19:0];
        if (metric_times[c][lag_cell] != 1)
          fail($sformatf("channel %0d lag %0d: %0d metrics delivered", c, lag_cell - 32, metric_times[c][lag_cell]));
        else if (metric_seen[c][lag_cell] != want)
          fail($sformatf("channel %0d lag %0d: metric %0d, model %0d", c, lag_cell - 32, metric_seen[c][lag_cell], want));
      end
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    logic [15:0] value;
    logic [15:0] lo;
    logic [15:0] hi;
    longint      t0;
    int          cand;
    int          first;
    int          count;
    int          groups_expected;

    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "tests/cases/dwell32";
    if (!$value$plusargs("metrics=%s", metric_file))
      metric_file = "build/lanes/metrics.hex";
    if (!$value$plusargs("delay=%d", case_delay))
      case_delay = 32;
    if (!$value$plusargs("scale=%d", case_scale))
      case_scale = 26;
    if (!$value$plusargs("replay=%h", case_replay))
      case_replay = 16'h0503;
    foreach (metric_times[c, lag_cell])
      metric_times[c][lag_cell] = 0;
    load_case();
    $display("RUN   LANES = %0d, D %0d, SCALE %0d, REPLAY 0x%04h", LANES, case_delay, case_scale, case_replay);

    // Both resets fall after a few clock periods, so that every flop sees
    // the edge, and are held for ten ring periods.
    #(4 * RING_PERIOD);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(10 * RING_PERIOD);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4)
      @(posedge ring_clk);

    reg_expect(8'h00, 16'hCAF1, "ID");
    reg_write(8'h03, 16'(case_delay));
    reg_write(8'h04, 16'(case_scale));
    reg_write(8'h05, case_replay);
    reg_expect(8'h02, 16'h0000, "STATUS before the sync");

    // Dwell command a few frames after the sync
    drv_on = 1'b1;
    repeat (60)
      @(negedge clk);
    reg_write(8'h01, 16'h0001);
    t0 = cycle;
    do begin
      repeat (200)
        @(negedge clk);
      reg_read(8'h02, value);
    end while (value[1] && cycle - t0 < 100000);
    if (value[1])
      fail("DWELL_BUSY still set 100000 cycles after the command");

    reg_read(8'h0A, lo);
    reg_read(8'h0B, hi);
    cand = find_candidate({hi, lo} / 8);
    if ({hi, lo} % 8 != 0 || cand < 0) begin
      fail($sformatf("TIME %0d is no candidate of %s", {hi, lo}, case_dir));
      finish_run();
    end
    first = int'(idx_mem[cand][31:16]);
    count = int'(idx_mem[cand][15:0]);

    // Records
    repeat (400)
      @(negedge clk);
    if (det_q.size() != count)
      fail($sformatf("%0d records, expected %0d", det_q.size(), count));
    for (int i = 0; i < count && i < det_q.size(); i++)
      if (det_q[i] != rec_mem[first + i][63:0])
        fail($sformatf("record %0d: expected %016h, got %016h", i, rec_mem[first + i][63:0], det_q[i]));
    $display("CHECK records       %0d against candidate %0d (start frame %0d)", count, cand, {hi, lo} / 8);

    // Metrics
    groups_expected = 8 * ((CELLS + LANES - 1) / LANES);
    if (metric_groups != groups_expected)
      fail($sformatf("%0d metric groups, expected %0d", metric_groups, groups_expected));
    if (lanes_masked != 8 * (groups_expected / 8 * LANES - CELLS))
      fail($sformatf("%0d lanes masked, expected %0d", lanes_masked, 8 * (groups_expected / 8 * LANES - CELLS)));
    metric_check(cand);
    $display("CHECK metrics       %0d groups, %0d lanes above +31 masked, 512 metrics against the model",
             metric_groups, lanes_masked);

    // Dwell time
    reg_read(8'h0C, value);
    if (int'(value) < dwell_formula(case_delay) - DWELL_SLACK || int'(value) > dwell_formula(case_delay) + DWELL_SLACK)
      fail($sformatf("DWELL_CYCLES %0d, formula %0d", value, dwell_formula(case_delay)));
    $display("CHECK dwell time    DWELL_CYCLES %0d, formula %0d", value, dwell_formula(case_delay));

    // Replay
    reg_write(8'h01, 16'h0002);
    t0 = cycle;
    while (rpl_q.size() < BEATS && cycle - t0 < 20 * BEATS + 4000)
      @(negedge clk);
    repeat (100)
      @(negedge clk);
    if (rpl_q.size() != BEATS)
      fail($sformatf("%0d replay beats, expected %0d", rpl_q.size(), BEATS));
    for (int i = 0; i < BEATS && i < rpl_q.size(); i++)
      if (rpl_q[i] != rpl_mem[BEATS * cand + i][49:0])
        fail($sformatf("replay beat %0d: expected %013h, got %013h", i, rpl_mem[BEATS * cand + i][49:0], rpl_q[i]));
    $display("CHECK replay        %0d beats", rpl_q.size());

    // Channelized streams to the end of the case
    while (drv_next < smp_count)
      @(negedge clk);
    repeat (100)
      @(negedge clk);
    if (chn_frames[0] != smp_count / 8 || chn_frames[1] != smp_count / 8)
      fail($sformatf("chn frames A %0d B %0d, expected %0d", chn_frames[0], chn_frames[1], smp_count / 8));
    reg_expect(8'h02, 16'h0021, "STATUS at the end");
    $display("CHECK chn streams   %0d frames per path", chn_frames[0]);
    finish_run();
  end

endmodule
