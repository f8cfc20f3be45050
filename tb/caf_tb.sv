// ============================================================================
// caf_tb.sv : Runoff-CAF top-level self-checking testbench
// ============================================================================

`timescale 1ns / 1ps

module caf_tb;

  import caf_tb_pkg::*;

  localparam int  SAMPLE_MAX  = 16384;
  localparam int  CHN_MAX     = 4096;
  localparam int  REC_MAX     = 16384;
  localparam int  INDEX_MAX   = 64;
  localparam int  RPL_MAX     = 16384;
  localparam int  BEATS       = 384;
  localparam int  LIST_DEPTH  = 256;
  localparam int  LANES       = 3;
  localparam int  LATENCY     = 27;
  localparam int  DWELL_LIMIT = 40000;
  localparam int  DWELL_SLACK = 150;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_NS    = 8 * RING_PERIOD;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  string  test_name;
  string  cases_dir;
  int     seed;
  real    clk_period = 7.5;
  real    ring_offset;
  real    watchdog_ns = 3.0e6;

  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  longint cycle = 0;

  initial begin : core_clock
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // Ring clock phase against clk follows the seed
  initial begin : ring_clock
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    ring_offset = real'((seed * 7919 + 1237) % 4000) / 100.0;
    #(ring_offset);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  bit          armed = 1'b0;

  // Outputs are judged 1 ns after a reset falls, since it acts asynchronously
  real         reset_time = 0.0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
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
  logic        det_ready = 1'b0;
  wire         rpl_valid;
  wire         rpl_last;
  wire         rpl_path;
  wire  [47:0] rpl_data;
  logic        rpl_ready = 1'b0;

  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_in_data = 8'h00;
  wire         ring_out_frame;
  wire  [7:0]  ring_out_data;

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

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int    errors = 0;
  int    group_errors = 0;
  string group_name = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("MISMATCH %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void expect_equal(string what, longint got, longint want);
    if (got != want)
      fail($sformatf("%s: expected 0x%0h, got 0x%0h", what, want, got));
  endfunction

  task automatic group_open(string name);
    group_name = name;
    group_errors = errors;
  endtask

  task automatic group_close(string detail);
    if (errors == group_errors)
      $display("CHECK %-30s ok    %s", group_name, detail);
    else
      $display("CHECK %-30s FAIL  %0d mismatches  %s", group_name, errors - group_errors, detail);
  endtask

  task automatic finish_run();
    chn_report();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in run %s", errors, test_name);
      $error("run %s failed", test_name);
    end
    $finish;
  endtask

  // Watchdog
  initial begin : watchdog
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
        $display("BENCH FAIL: watchdog");
        $error("watchdog expired");
        $finish;
      end
    end
  end

  // ==========================================================================
  // Case vectors
  // ==========================================================================

  logic [63:0]  smp_mem [SAMPLE_MAX];
  logic [255:0] chn_mem [CHN_MAX];
  logic [71:0]  rec_mem [REC_MAX];
  logic [71:0]  idx_mem [INDEX_MAX];
  logic [63:0]  rpl_mem [RPL_MAX];
  int           smp_count;
  int           chn_count;
  int           rec_count;
  int           cand_count;
  int           rpl_count;
  bit           have_chn;
  bit           have_rpl;

  string        case_name = "";
  int           case_delay;
  int           case_scale;
  bit           case_replay;
  int           case_rpl_channel;
  int           case_rpl_lag;
  int           case_coefs [32];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Case table of the vector generator
  task automatic case_settings(string name);
    case_delay = 32;
    case_scale = 26;
    case_replay = 1'b0;
    case_rpl_channel = 0;
    case_rpl_lag = 0;
    case_coefs = DEFAULT_COEFS;
    case (name)
      "chan_coef":      case_coefs = SKEWED_COEFS;
      "dwell32":        begin case_replay = 1'b1; case_rpl_channel = 3; case_rpl_lag = 5; end
      "dwell_workload": case_delay = 128;
      "delays_d0":      begin case_delay = 0; case_replay = 1'b1; case_rpl_channel = 7; case_rpl_lag = -32; end
      "delays_d31":     begin case_delay = 31; case_replay = 1'b1; case_rpl_channel = 0; case_rpl_lag = 31; end
      "delays_d129":    case_delay = 129;
      "scale0":         case_scale = 0;
      "sat": begin
        foreach (case_coefs[j])
          case_coefs[j] = BOXCAR_COEF;
        case_scale = 24;
        case_replay = 1'b1;
        case_rpl_channel = 0;
        case_rpl_lag = 7;
      end
      default: ;
    endcase
  endtask

  task automatic load_case(string name);
    string dir;
    dir = {cases_dir, "/", name, "/"};
    case_name = name;
    case_settings(name);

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

    if (!file_exists({dir, "samples.hex"})) begin
      fail($sformatf("case %s: %ssamples.hex missing", name, dir));
      finish_run();
    end
    $readmemh({dir, "samples.hex"}, smp_mem);
    have_chn = file_exists({dir, "chn.hex"});
    if (have_chn)
      $readmemh({dir, "chn.hex"}, chn_mem);
    if (file_exists({dir, "rec_index.hex"})) begin
      $readmemh({dir, "rec_index.hex"}, idx_mem);
      $readmemh({dir, "rec.hex"}, rec_mem);
    end
    have_rpl = file_exists({dir, "rpl.hex"});
    if (have_rpl)
      $readmemh({dir, "rpl.hex"}, rpl_mem);

    smp_count = 0;
    while (smp_count < SAMPLE_MAX && smp_mem[smp_count][63:40] == 0)
      smp_count++;
    chn_count = 0;
    while (chn_count < CHN_MAX && chn_mem[chn_count][255:192] == 0)
      chn_count++;
    rec_count = 0;
    while (rec_count < REC_MAX && rec_mem[rec_count][71:64] == 0)
      rec_count++;
    cand_count = 0;
    while (cand_count < INDEX_MAX && idx_mem[cand_count][71:64] == 0)
      cand_count++;
    rpl_count = 0;
    while (rpl_count < RPL_MAX && rpl_mem[rpl_count][63:50] == 0)
      rpl_count++;
    if (case_replay && !have_rpl)
      fail($sformatf("case %s: rpl.hex missing", name));
    $display("CASE  %s: %0d samples, %0d chn lines, %0d candidates, %0d records, %0d replay beats",
             name, smp_count, chn_count, cand_count, rec_count, rpl_count);
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================

  typedef logic [7:0] byte_queue_t [$];

  typedef struct {
    int          length;
    bit          answered;
    logic [7:0]  status;
    logic [15:0] rdata;
    logic [7:0]  sent [16];
    logic [7:0]  seen [16];
  } reply_t;

  bit     byte4_flag = 1'b0;
  longint byte4_cycle = 0;
  int     byte4_frames = 0;
  bit     ring_busy = 1'b0;

  // Core edge count at the ring edge that samples byte 4 of a marked frame
  always @(posedge ring_clk)
    if (byte4_flag) begin
      byte4_cycle = cycle;
      byte4_frames = (frame_count[0] > frame_count[1]) ? frame_count[0] : frame_count[1];
      byte4_flag = 1'b0;
      if (coef_pending) begin
        coef_edge = cycle;
        coef_pending = 1'b0;
        ref_coefs[coef_tap] = coef_value;
        foreach (frames_a[i])
          if (frames_a[i].last_edge >= coef_edge - COEF_BEFORE)
            frames_a[i].loose = 1'b1;
        foreach (frames_b[i])
          if (frames_b[i].last_edge >= coef_edge - COEF_BEFORE)
            frames_b[i].loose = 1'b1;
      end
    end

  // The node drives zero data between frames and in reset
  always @(negedge ring_clk) begin
    if (armed && !ring_rst_n && $realtime - reset_time >= 1.0 && ring_out_frame !== 1'b0)
      fail("ring_out_frame high during ring reset");
    if (armed && (ring_rst_n || $realtime - reset_time >= 1.0) && ring_out_frame === 1'b0 && ring_out_data !== 8'h00)
      fail($sformatf("ring_out_data 0x%02h between frames", ring_out_data));
  end

  task automatic ring_frame(input byte_queue_t tx, output byte_queue_t rx, input bit mark);
    rx = {};
    ring_busy = 1'b1;
    for (int i = 0; i < tx.size() + 6; i++) begin
      @(negedge ring_clk);
      if (ring_out_frame === 1'b1)
        rx.push_back(ring_out_data);
      if (i < tx.size()) begin
        ring_in_frame = 1'b1;
        ring_in_data = tx[i];
        if (mark && i == 4)
          byte4_flag = 1'b1;
      end else begin
        ring_in_frame = 1'b0;
        ring_in_data = 8'($urandom);
      end
    end
    ring_busy = 1'b0;
  endtask

  // One frame; strict accesses must be answered with done alone
  task automatic ring_frame_access(input bit write, input logic [7:0] address, input logic [15:0] wdata,
                                   input logic [7:0] hop, input bit mark, input bit strict,
                                   output reply_t reply);
    byte_queue_t tx;
    byte_queue_t rx;
    int length;
    logic [7:0] want;

    length = 12 + ((($urandom % 4) == 0) ? int'($urandom % 4) : 0);
    for (int i = 0; i < length; i++)
      tx.push_back(8'($urandom));
    tx[0] = hop;
    tx[1] = {7'b0, write};
    tx[2] = address;
    tx[3] = wdata[15:8];
    tx[4] = wdata[7:0];
    ring_frame(tx, rx, mark);

    reply.length = rx.size();
    reply.answered = (rx.size() == length);
    foreach (reply.sent[i]) begin
      reply.sent[i] = (i < length) ? tx[i] : 8'h00;
      reply.seen[i] = (i < rx.size()) ? rx[i] : 8'h00;
    end
    reply.status = 8'h00;
    reply.rdata = 16'h0000;
    if (!reply.answered) begin
      if (strict)
        fail($sformatf("ring frame to 0x%02h: %0d bytes out for %0d in", address, rx.size(), length));
      return;
    end

    for (int i = 0; i < length; i++) begin
      if (i == 0)
        want = (hop == 8'h00) ? 8'hFF : hop - 8'h01;
      else if (hop == 8'h00 && i == 11)
        want = {4'h0, rx[11][3:0]};
      else if (hop == 8'h00 && !write && (i == 8 || i == 9))
        want = rx[i];
      else
        want = tx[i];
      if (rx[i] != want)
        fail($sformatf("ring frame to 0x%02h hop %0d: byte %0d out 0x%02h, expected 0x%02h",
                       address, hop, i, rx[i], want));
    end
    if (hop == 8'h00) begin
      reply.status = rx[11];
      reply.rdata = {rx[8], rx[9]};
    end
    if (strict && hop == 8'h00 && reply.status != RS_DONE)
      fail($sformatf("%s 0x%02h: status 0x%02h, expected done", write ? "write" : "read", address, reply.status));
  endtask

  // Every frame goes through one process, so that the frame code is
  // elaborated once rather than at each of the many call sites.
  bit          access_go = 1'b0;
  bit          access_write;
  logic [7:0]  access_address;
  logic [15:0] access_wdata;
  logic [7:0]  access_hop;
  bit          access_mark;
  bit          access_strict;
  reply_t      access_reply;

  initial begin : ring_server
    forever begin
      wait (access_go);
      ring_frame_access(access_write, access_address, access_wdata, access_hop, access_mark, access_strict,
                        access_reply);
      access_go = 1'b0;
    end
  end

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] wdata,
                             input logic [7:0] hop, input bit mark, input bit strict,
                             output reply_t reply);
    wait (!access_go);
    access_write = write;
    access_address = address;
    access_wdata = wdata;
    access_hop = hop;
    access_mark = mark;
    access_strict = strict;
    access_go = 1'b1;
    wait (!access_go);
    reply = access_reply;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] data);
    reply_t reply;
    ring_access(1'b1, address, data, 8'h00, 1'b0, 1'b1, reply);
  endtask

  task automatic reg_write_marked(input logic [7:0] address, input logic [15:0] data, output longint start);
    reply_t reply;
    ring_access(1'b1, address, data, 8'h00, 1'b1, 1'b1, reply);
    start = byte4_cycle + 1;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] data);
    reply_t reply;
    ring_access(1'b0, address, 16'h0000, 8'h00, 1'b0, 1'b1, reply);
    data = reply.rdata;
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [15:0] want, input string name);
    logic [15:0] got;
    reg_read(address, got);
    if (got != want)
      fail($sformatf("register %s (0x%02h): expected 0x%04h, got 0x%04h", name, address, want, got));
  endtask

  task automatic status_expect(input logic [15:0] want, input logic [15:0] mask, input string when);
    logic [15:0] got;
    reg_read(REG_STATUS, got);
    if ((got & mask) != (want & mask))
      fail($sformatf("STATUS %s: expected 0x%04h under mask 0x%04h, got 0x%04h", when, want, mask, got));
  endtask

  task automatic write_replay(input int channel, input int lag);
    logic [5:0] lag_bits;
    lag_bits = 6'(lag);
    reg_write(REG_REPLAY, {2'b00, lag_bits, 5'b00000, 3'(channel)});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================


  // kind 0 core, 1 ring, 2 both
  function automatic string reset_name(int kind);
    case (kind)
      0: return "rst_n";
      1: return "ring_rst_n";
      default: return "both resets";
    endcase
  endfunction

  task automatic pulse_reset(input int kind, input real length);
    reset_time = $realtime;
    if (kind != 1)
      rst_n = 1'b0;
    if (kind != 0)
      ring_rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // The two-stage synchronizer releases the ring node at the second ring
  // edge after the pin, so a frame sent right after this wait begins in the
  // first ring cycle of the released node.
  task automatic wait_after_reset();
    @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  // The node needs one idle cycle after its release to tell a frame start
  // from the tail of a frame cut by the reset.
  task automatic wait_ring_ready();
    wait_after_reset();
    @(posedge ring_clk);
  endtask

  function automatic bit core_reset_settled();
    return !rst_n && $realtime - reset_time >= 1.0;
  endfunction

  always @(negedge rst_n) begin
    #1.0;
    if (armed && !rst_n && (chn_a_valid || chn_b_valid || det_valid || rpl_valid))
      fail("east valid still high 1 ns after rst_n asserted");
  end

  always @(negedge ring_rst_n) begin
    #1.0;
    if (armed && !ring_rst_n && ring_out_frame !== 1'b0)
      fail("ring_out_frame not low right after ring_rst_n asserted");
  end

  // ==========================================================================
  // Sample driver and ingress reference
  // ==========================================================================

  typedef struct {
    logic [191:0] channels;
    longint       last_edge;
    int           number;
    int           vec_line;
    bit           loose;
  } frame_t;

  bit          drv_on = 1'b0;
  bit          drv_noise = 1'b0;
  bit          drv_a_odd = 1'b0;
  bit          drv_b_late = 1'b0;
  bit          drv_sync_b = 1'b0;
  int          drv_lag = 0;
  int          drv_lag_path = 0;
  int          drv_hold = 0;
  bit          drv_loop = 1'b0;
  int          drv_gap_pct = 0;
  int          drv_next [2];
  int          drv_req = 0;
  bit          drv_overrun_req [2];
  longint      sync_edge = -10;
  int          sync_kind = 0;
  longint      miss_until = -10;
  longint      miss_a_until = -10;

  bit          path_synced [2];
  bit          sync_pend [2];
  int          frame_pos [2];
  int          frame_count [2];
  int          a_count = 0;
  bit          stream_vector [2];
  bit          stream_clean [2];
  logic [19:0] hist [2][32];
  int          hist_len [2];
  longint      last_accept_edge [2];
  int          ref_coefs [32];
  bit          coef_match = 1'b1;
  int          miss_seen = 0;
  int          overrun_sent = 0;
  frame_t      frames_a [$];
  frame_t      frames_b [$];

  // Coefficient write while frames stream. The filter reads a tap as each
  // sample enters, so a frame whose samples span the write may mix both
  // values and only its timing is judged. The write reaches the bank 2 to 7
  // cycles after the ring edge that samples byte 4 (coef_edge), and the
  // window below holds that with a few cycles of margin.
  localparam int COEF_BEFORE = 4;
  localparam int COEF_AFTER  = 10;
  bit          coef_pending = 1'b0;
  longint      coef_edge = -1;
  int          coef_tap;
  int          coef_value;
  int          loose_frames = 0;
  longint      frame_first [2];

  // The core leaves reset at the second clk edge after rst_n rises
  longint      core_release_edge = -10;

  always @(posedge rst_n)
    core_release_edge = cycle + 2;

  function automatic void ingress_reset();
    for (int p = 0; p < 2; p++) begin
      path_synced[p] = 1'b0;
      sync_pend[p] = 1'b0;
      frame_pos[p] = 0;
      frame_count[p] = 0;
      hist_len[p] = 0;
      last_accept_edge[p] = -10;
      stream_vector[p] = 1'b0;
      drv_overrun_req[p] = 1'b0;
      for (int j = 0; j < 32; j++)
        hist[p][j] = '0;
    end
    a_count = 0;
    ref_coefs = DEFAULT_COEFS;
    coef_match = (case_coefs == DEFAULT_COEFS);
    frames_a.delete();
    frames_b.delete();
  endfunction

  function automatic void accept_sample(int p, logic [19:0] value, longint edge_number);
    frame_t frame;
    if (sync_pend[p] && edge_number <= sync_edge + 1) begin
      sync_pend[p] = 1'b0;
      path_synced[p] = 1'b1;
      frame_pos[p] = 0;
      frame_count[p] = 0;
      stream_vector[p] = (sync_kind == 1);
      stream_clean[p] = (hist_len[p] == 0);
      if (p == 0)
        a_count = 0;
    end
    if (!path_synced[p])
      return;

    last_accept_edge[p] = edge_number;
    for (int j = 31; j > 0; j--)
      hist[p][j] = hist[p][j - 1];
    hist[p][0] = value;
    hist_len[p]++;
    if (p == 0)
      a_count++;
    if (frame_pos[p] == 0)
      frame_first[p] = edge_number;
    frame_pos[p]++;

    if (frame_pos[p] == 8) begin
      frame.last_edge = edge_number;
      frame.number = frame_count[p];
      frame.vec_line = -1;
      frame.loose = coef_edge >= 0 && frame_first[p] < coef_edge + COEF_AFTER;
      frame.channels = channelize(hist[p], ref_coefs);
      if (have_chn && coef_match && stream_vector[p] && (stream_clean[p] || frame_count[p] >= 3)
          && 2 * frame_count[p] + p < chn_count)
        frame.vec_line = 2 * frame_count[p] + p;
      if (p == 0)
        frames_a.push_back(frame);
      else
        frames_b.push_back(frame);
      frame_count[p]++;
      frame_pos[p] = 0;
    end
  endfunction

  // Inputs change at the falling edge and are sampled at the next rising
  // edge, whose number is cycle + 1.
  always @(negedge clk) begin : sample_driver
    longint      edge_number;
    bit          a_slot;
    bit          b_slot;
    bit          sync;
    bit          in_window;
    bit          va;
    bit          vb;
    bit          ga;
    bit          gb;
    logic [19:0] da;
    logic [19:0] db;

    edge_number = cycle + 1;
    if (!rst_n || edge_number <= core_release_edge)
      ingress_reset();

    for (int p = 0; p < 2; p++)
      if (sync_pend[p] && edge_number > sync_edge + 1) begin
        sync_pend[p] = 1'b0;
        path_synced[p] = 1'b0;
        miss_seen++;
      end

    // A looping stream starts the file again without a sync
    if (drv_loop && drv_on && drv_next[0] >= smp_count && drv_next[1] >= smp_count) begin
      drv_next[0] = 0;
      drv_next[1] = 0;
      stream_vector[0] = 1'b0;
      stream_vector[1] = 1'b0;
    end

    a_slot = ((edge_number + longint'(drv_a_odd)) % 2) == 0;
    b_slot = ((edge_number + longint'(drv_a_odd) + longint'(drv_b_late)) % 2) == 0;
    sync = 1'b0;
    // With B late, a sync on B's valid makes A the late path of the numbering
    if ((drv_on || drv_noise) && drv_req != 0 && (drv_sync_b ? b_slot : a_slot)) begin
      sync = 1'b1;
      sync_edge = edge_number;
      sync_kind = drv_req;
      drv_req = 0;
      sync_pend[0] = 1'b1;
      sync_pend[1] = 1'b1;
      if (sync_kind == 1) begin
        drv_hold = drv_lag;
        drv_next[0] = 0;
        drv_next[1] = 0;
        drv_on = 1'b1;
        drv_noise = 1'b0;
      end
      miss_until = (sync_kind == 3) ? edge_number + 1 : -10;
      miss_a_until = (sync_kind == 4) ? edge_number + 1 : -10;
      if (edge_number <= core_release_edge) begin
        sync_pend[0] = 1'b0;
        sync_pend[1] = 1'b0;
      end
    end
    in_window = edge_number <= sync_edge + 1;

    va = a_slot && ((drv_on && drv_next[0] < smp_count) || drv_noise) && edge_number > miss_a_until;
    vb = b_slot && ((drv_on && drv_next[1] < smp_count) || drv_noise) && edge_number > miss_until;
    // One path held back after a restart, so that the other leads by frames
    if (drv_hold > 0 && !in_window) begin
      if (drv_lag_path == 0 && va) begin
        va = 1'b0;
        drv_hold--;
      end
      if (drv_lag_path == 1 && vb) begin
        vb = 1'b0;
        drv_hold--;
      end
    end
    if (drv_gap_pct > 0 && !in_window) begin
      if (($urandom % 100) < drv_gap_pct)
        va = 1'b0;
      if (($urandom % 100) < drv_gap_pct)
        vb = 1'b0;
    end
    da = (drv_on && drv_next[0] < smp_count) ? smp_mem[drv_next[0]][39:20] : 20'($urandom);
    db = (drv_on && drv_next[1] < smp_count) ? smp_mem[drv_next[1]][19:0] : 20'($urandom);

    // An extra valid right after an accepted one must be dropped
    ga = !va && drv_overrun_req[0] && path_synced[0] && last_accept_edge[0] == edge_number - 1;
    gb = !vb && drv_overrun_req[1] && path_synced[1] && last_accept_edge[1] == edge_number - 1;

    smp_sync = sync;
    smp_a_valid = va || ga;
    smp_b_valid = vb || gb;
    {smp_a_i, smp_a_q} = va ? da : 20'($urandom);
    {smp_b_i, smp_b_q} = vb ? db : 20'($urandom);

    if (va) begin
      if (drv_on)
        drv_next[0]++;
      accept_sample(0, da, edge_number);
    end
    if (vb) begin
      if (drv_on)
        drv_next[1]++;
      accept_sample(1, db, edge_number);
    end
    if (ga) begin
      drv_overrun_req[0] = 1'b0;
      overrun_sent++;
    end
    if (gb) begin
      drv_overrun_req[1] = 1'b0;
      overrun_sent++;
    end
  end

  function automatic bit stream_done();
    return drv_next[0] >= smp_count && drv_next[1] >= smp_count;
  endfunction

  // kind 1 restarts the case file with the sync, 2 syncs in place,
  // 3 and 4 sync in place with no B or no A valid in the two sync cycles
  task automatic stream_sync(input int kind);
    drv_req = kind;
    while (drv_req != 0)
      @(negedge clk);
    repeat (2)
      @(negedge clk);
  endtask

  task automatic stream_start(input bit b_late, input int gap_pct);
    drv_b_late = b_late;
    drv_sync_b = b_late & seed[2];
    drv_gap_pct = gap_pct;
    drv_noise = 1'b1;
    repeat (4)
      @(negedge clk);
    stream_sync(1);
  endtask

  task automatic wait_a_frames(input int count);
    while (!(path_synced[0] && frame_count[0] >= count))
      @(negedge clk);
  endtask

  task automatic wait_stream_end();
    while (!stream_done())
      @(negedge clk);
    repeat (80)
      @(negedge clk);
  endtask

  // ==========================================================================
  // Channelized stream monitor
  // ==========================================================================

  int     chn_next [2];
  longint chn_last [2];
  frame_t chn_cur [2];
  int     chn_frames [2];
  int     chn_vec_frames [2];
  int     chn_sat = 0;
  int     latency = -1;
  int     ref_vs_vec = 0;

  function automatic int frames_size(int p);
    return (p == 0) ? frames_a.size() : frames_b.size();
  endfunction

  function automatic frame_t frames_front(int p);
    return (p == 0) ? frames_a[0] : frames_b[0];
  endfunction

  function automatic frame_t frames_pop(int p);
    return (p == 0) ? frames_a.pop_front() : frames_b.pop_front();
  endfunction

  function automatic void chn_check(int p, logic valid, logic [2:0] index, logic [11:0] vi, logic [11:0] vq);
    string       path;
    frame_t      frame;
    int          channel;
    int          lat;
    logic [23:0] got;
    logic [23:0] want;
    logic [23:0] vec;

    path = (p == 0) ? "A" : "B";
    if (!valid && (index != 3'd0 || vi != 12'd0 || vq != 12'd0))
      fail($sformatf("chn %s: index %0d I %0d Q %0d with valid low", path, index, vi, vq));
    if (!valid) begin
      if (chn_next[p] != 0 && cycle >= chn_last[p] + 2) begin
        fail($sformatf("chn %s frame %0d: channel %0d missing", path, chn_cur[p].number, chn_next[p]));
        chn_next[p] = 0;
      end
      if (chn_next[p] == 0 && frames_size(p) > 0) begin
        frame = frames_front(p);
        if (cycle > frame.last_edge + ((latency >= 0) ? latency : 42) - 14) begin
          fail($sformatf("chn %s frame %0d: not seen by edge %0d (last sample at edge %0d)",
                         path, frame.number, cycle, frame.last_edge));
          frame = frames_pop(p);
        end
      end
      return;
    end

    if (chn_next[p] == 0) begin
      if (frames_size(p) == 0) begin
        fail($sformatf("chn_%s_valid at edge %0d with no frame due", (p == 0) ? "a" : "b", cycle));
        return;
      end
      chn_cur[p] = frames_pop(p);
    end else if (cycle != chn_last[p] + 2) begin
      fail($sformatf("chn %s frame %0d channel %0d: %0d cycles after the previous channel",
                     path, chn_cur[p].number, chn_next[p], cycle - chn_last[p]));
    end

    channel = chn_next[p];
    if (index != 3'(channel))
      fail($sformatf("chn %s frame %0d: index %0d, expected %0d", path, chn_cur[p].number, index, channel));

    lat = int'(cycle - chn_cur[p].last_edge) + 2 * (7 - channel);
    if (latency < 0) begin
      latency = lat;
      if (lat != LATENCY)
        fail($sformatf("channelizer latency L = %0d, specified %0d", lat, LATENCY));
    end else if (lat != latency) begin
      fail($sformatf("chn %s frame %0d channel %0d: latency %0d, expected %0d",
                     path, chn_cur[p].number, channel, lat, latency));
    end

    got = {vi, vq};
    want = chn_cur[p].channels[24 * channel +: 24];
    if (chn_cur[p].loose)
      want = got;
    if (got != want)
      fail($sformatf("chn %s frame %0d channel %0d: expected I %0d Q %0d, got I %0d Q %0d",
                     path, chn_cur[p].number, channel, $signed(want[23:12]), $signed(want[11:0]),
                     $signed(vi), $signed(vq)));
    if (chn_cur[p].vec_line >= 0 && !chn_cur[p].loose) begin
      vec = chn_mem[chn_cur[p].vec_line][24 * channel +: 24];
      if (got != vec)
        fail($sformatf("chn %s frame %0d channel %0d: chn.hex line %0d has I %0d Q %0d, got I %0d Q %0d",
                       path, chn_cur[p].number, channel, chn_cur[p].vec_line, $signed(vec[23:12]),
                       $signed(vec[11:0]), $signed(vi), $signed(vq)));
      if (want != vec)
        ref_vs_vec++;
      if (want != vec && ref_vs_vec <= 3)
        fail($sformatf("bench reference differs from chn.hex line %0d channel %0d", chn_cur[p].vec_line, channel));
    end
    if (vi == 12'h7FF || vi == 12'h800 || vq == 12'h7FF || vq == 12'h800)
      chn_sat++;

    chn_last[p] = cycle;
    if (channel == 7) begin
      chn_next[p] = 0;
      chn_frames[p]++;
      if (chn_cur[p].loose)
        loose_frames++;
      if (chn_cur[p].vec_line >= 0)
        chn_vec_frames[p]++;
    end else begin
      chn_next[p] = channel + 1;
    end
  endfunction

  always @(negedge clk) begin : chn_monitor
    if (!armed) begin
    end else if (!rst_n) begin
      if (core_reset_settled() && (chn_a_valid || chn_b_valid))
        fail("chn valid while rst_n is low");
      if (core_reset_settled() && {chn_a_index, chn_a_i, chn_a_q, chn_b_index, chn_b_i, chn_b_q} != '0)
        fail("chn index or data not 0 while rst_n is low");
      frames_a.delete();
      frames_b.delete();
      chn_next[0] = 0;
      chn_next[1] = 0;
    end else begin
      chn_check(0, chn_a_valid, chn_a_index, chn_a_i, chn_a_q);
      chn_check(1, chn_b_valid, chn_b_index, chn_b_i, chn_b_q);
    end
  end

  task automatic chn_drain();
    repeat (60)
      @(negedge clk);
    if (frames_a.size() != 0 || frames_b.size() != 0 || chn_next[0] != 0 || chn_next[1] != 0)
      fail($sformatf("chn stream: %0d A and %0d B frames still due", frames_a.size(), frames_b.size()));
  endtask

  function automatic void chn_report();
    if (chn_frames[0] + chn_frames[1] > 0)
      $display("CHECK %-30s %s  A %0d frames (%0d against chn.hex), B %0d (%0d), L = %0d",
               "chn stream", (errors == 0) ? "ok  " : "seen", chn_frames[0], chn_vec_frames[0],
               chn_frames[1], chn_vec_frames[1], latency);
  endfunction

  // ==========================================================================
  // East stream monitors
  // ==========================================================================

  // ready modes: 0 low, 1 high, 2 random
  int          det_mode = 1;
  logic [63:0] det_q [$];
  longint      det_edge_q [$];
  bit          det_prev_valid = 1'b0;
  bit          det_prev_taken = 1'b0;
  logic [63:0] det_prev_data;

  int          rpl_mode = 1;
  int          rpl_hold = -1;
  logic [49:0] rpl_q [$];
  bit          rpl_prev_valid = 1'b0;
  bit          rpl_prev_taken = 1'b0;
  logic [49:0] rpl_prev_beat;

  function automatic bit ready_draw(int mode);
    case (mode)
      0: return 1'b0;
      1: return 1'b1;
      default: return ($urandom % 3) != 0;
    endcase
  endfunction

  always @(negedge clk) begin : det_monitor
    bit ready;
    ready = ready_draw(det_mode);
    det_ready = ready;
    if (!armed) begin
    end else if (!rst_n) begin
      if (core_reset_settled() && det_valid)
        fail("det_valid while rst_n is low");
      det_prev_valid = 1'b0;
    end else begin
      if (det_prev_valid && !det_prev_taken) begin
        if (!det_valid)
          fail("det_valid fell before the record was accepted");
        else if (det_data != det_prev_data)
          fail("det_data changed while stalled");
      end
      if (det_valid && ready) begin
        det_q.push_back(det_data);
        det_edge_q.push_back(cycle + 1);
      end
      det_prev_valid = det_valid;
      det_prev_taken = ready;
      det_prev_data = det_data;
    end
  end

  always @(negedge clk) begin : rpl_monitor
    bit          ready;
    logic [49:0] beat;
    ready = ready_draw(rpl_mode);
    if (rpl_hold >= 0 && rpl_q.size() >= rpl_hold)
      ready = 1'b0;
    rpl_ready = ready;
    beat = {rpl_last, rpl_path, rpl_data};
    if (!armed) begin
    end else if (!rst_n) begin
      if (core_reset_settled() && rpl_valid)
        fail("rpl_valid while rst_n is low");
      rpl_prev_valid = 1'b0;
    end else begin
      if (rpl_prev_valid && !rpl_prev_taken) begin
        if (!rpl_valid)
          fail("rpl_valid fell before the beat was accepted");
        else if (beat != rpl_prev_beat)
          fail("rpl beat changed while stalled");
      end
      if (rpl_valid && ready)
        rpl_q.push_back(beat);
      rpl_prev_valid = rpl_valid;
      rpl_prev_taken = ready;
      rpl_prev_beat = beat;
    end
  end

  // ==========================================================================
  // Dwell and replay
  // ==========================================================================

  int base_low;
  int base_high;

  function automatic int start_frame(int base, int delay);
    return (delay >= 32) ? base : base + 32 - delay;
  endfunction

  function automatic int find_candidate(longint frame);
    for (int c = 0; c < cand_count; c++)
      if (longint'(idx_mem[c][63:32]) == frame)
        return c;
    return -1;
  endfunction

  function automatic int target_base();
    int low;
    int high;
    int offset;
    low = 1 << 30;
    high = -1;
    offset = (case_delay >= 32) ? 0 : 32 - case_delay;
    for (int c = 0; c < cand_count; c++) begin
      if (int'(idx_mem[c][63:32]) - offset < low)
        low = int'(idx_mem[c][63:32]) - offset;
      if (int'(idx_mem[c][63:32]) - offset > high)
        high = int'(idx_mem[c][63:32]) - offset;
    end
    base_low = low;
    base_high = high;
    return (low + high) / 2;
  endfunction

  // Dwell time of the specification, in cycles
  function automatic int dwell_formula(int delay);
    int d;
    d = (delay > 32) ? delay : 32;
    return 16 * (d + 223) + 8 * ((64 + LANES - 1) / LANES) * (191 + LANES) + 100;
  endfunction

  // The formula is approximate, so DWELL_CYCLES may differ from it by up to
  // DWELL_SLACK cycles, about half a percent.
  function automatic void dwell_time_check(string label, int delay, int cycles);
    if (cycles < dwell_formula(delay) - DWELL_SLACK || cycles > dwell_formula(delay) + DWELL_SLACK)
      fail($sformatf("%s: DWELL_CYCLES %0d, formula %0d for D = %0d", label, cycles, dwell_formula(delay), delay));
  endfunction

  task automatic configure_case();
    reg_write(REG_DELAY, 16'(case_delay));
    reg_write(REG_SCALE, 16'(case_scale));
    if (case_replay)
      write_replay(case_rpl_channel, case_rpl_lag);
    if (case_coefs != DEFAULT_COEFS) begin
      for (int j = 0; j < 32; j++)
        reg_write(REG_COEF + 8'(j), 16'(case_coefs[j]));
      ref_coefs = case_coefs;
    end
    coef_match = 1'b1;
  endtask

  // Frames completed by the leading path when the command's byte 4 was
  // sampled, or -1. The base must lie within 3 frames of it, because the
  // command reaches the core in a few cycles and a frame reaches the ring
  // writer within the channelizer latency.
  int base_expected = -1;

  // Issue the dwell so that its base lands near the middle of the window
  task automatic dwell_command(output longint start);
    dwell_command_value(16'h0001, start);
  endtask

  task automatic dwell_command_value(input logic [15:0] control, output longint start);
    int base;
    base = target_base();
    if (!path_synced[0] || frame_count[0] > base - 3)
      stream_sync(1);
    wait_a_frames(base - 1);
    det_q.delete();
    det_edge_q.delete();
    reg_write_marked(REG_CONTROL, control, start);
    base_expected = byte4_frames;
  endtask

  task automatic status_wait(input int bit_index, input bit value, input int timeout, input string what);
    logic [15:0] status;
    longint      t0;
    t0 = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[bit_index] == value)
        return;
      if (cycle - t0 > timeout) begin
        fail($sformatf("STATUS bit %0d not %0d after %0d cycles (%s)", bit_index, value, timeout, what));
        return;
      end
      repeat (200)
        @(negedge clk);
    end
  endtask

  task automatic dwell_wait();
    status_wait(ST_DWELL_BUSY, 1'b0, 60000, "dwell end");
  endtask

  // Records of the last dwell against its candidate; returns the candidate
  task automatic dwell_check(input string label, input int delivered, output int cand,
                             output longint last_edge);
    logic [15:0] lo;
    logic [15:0] hi;
    logic [15:0] cycles_reg;
    longint      stamp;
    int          first;
    int          count;
    int          want;
    longint      t0;

    reg_read(REG_TIME_LO, lo);
    reg_read(REG_TIME_HI, hi);
    reg_read(REG_DWELL_CYCLES, cycles_reg);
    stamp = {hi, lo};
    cand = -1;
    last_edge = 0;
    if (stamp % 8 != 0)
      fail($sformatf("%s: timestamp %0d not a multiple of 8", label, stamp));
    cand = find_candidate(stamp / 8);
    if (cand < 0) begin
      fail($sformatf("%s: start frame %0d (TIME %0d) outside the candidate window", label, stamp / 8, stamp));
      return;
    end
    if (base_expected >= 0) begin
      int base;
      base = int'(stamp / 8) - ((case_delay >= 32) ? 0 : 32 - case_delay);
      if (base < base_expected - 3 || base > base_expected + 3)
        fail($sformatf("%s: base frame %0d, but %0d frames had been sent at the command", label, base,
                       base_expected));
    end
    base_expected = -1;
    first = int'(idx_mem[cand][31:16]);
    count = int'(idx_mem[cand][15:0]);
    want = (delivered >= 0 && delivered < count) ? delivered : count;

    t0 = cycle;
    while (det_q.size() < want && cycle - t0 < 8 * want + 4000)
      @(negedge clk);
    repeat (200)
      @(negedge clk);
    if (det_q.size() != want)
      fail($sformatf("%s: %0d records at det port, expected %0d", label, det_q.size(), want));
    for (int i = 0; i < want && i < det_q.size(); i++)
      if (det_q[i] != rec_mem[first + i][63:0])
        fail($sformatf("%s record %0d: expected %016h, got %016h", label, i, rec_mem[first + i][63:0], det_q[i]));
    if (want > 0 && det_q.size() >= want)
      last_edge = det_edge_q[want - 1];
    det_q.delete();
    det_edge_q.delete();
    $display("DWELL %s: D %0d scale %0d, start frame %0d, %0d records, DWELL_CYCLES %0d",
             label, case_delay, case_scale, stamp / 8, count, cycles_reg);
  endtask

  int replay_limits = 0;

  task automatic replay_check(input string label, input int cand);
    longint t0;
    int     first;
    int     sat8;
    t0 = cycle;
    while (rpl_q.size() < BEATS && cycle - t0 < 20 * BEATS + 4000)
      @(negedge clk);
    repeat (100)
      @(negedge clk);
    if (rpl_q.size() != BEATS)
      fail($sformatf("%s: %0d replay beats, expected %0d", label, rpl_q.size(), BEATS));
    first = cand * BEATS;
    sat8 = 0;
    for (int i = 0; i < BEATS && i < rpl_q.size(); i++) begin
      if (rpl_q[i] != rpl_mem[first + i][49:0])
        fail($sformatf("%s beat %0d: expected last %0d path %0d data %012h, got last %0d path %0d data %012h",
                       label, i, rpl_mem[first + i][49], rpl_mem[first + i][48], rpl_mem[first + i][47:0],
                       rpl_q[i][49], rpl_q[i][48], rpl_q[i][47:0]));
      for (int k = 0; k < 6; k++)
        if (rpl_q[i][8 * k +: 8] == 8'h7F || rpl_q[i][8 * k +: 8] == 8'h80)
          sat8++;
    end
    rpl_q.delete();
    replay_limits = sat8;
    $display("REPLAY %s: channel %0d lag %0d, %0d beats, %0d bytes at 8-bit limits",
             label, case_rpl_channel, case_rpl_lag, BEATS, sat8);
  endtask

  // ==========================================================================
  // Run steps
  // ==========================================================================

  // The first reset follows a short run from the power-up state, so that
  // both resets fall and every flop, gated or not, sees the edge. Outputs
  // are judged only from then on.
  task automatic power_on_reset();
    if (!armed)
      #(4 * RING_PERIOD);
    reset_time = $realtime;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    armed = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring_ready();
  endtask

  task automatic start_run(input string name);
    if (name != "")
      load_case(name);
    else
      case_settings("");
    ingress_reset();
    power_on_reset();
  endtask

  task automatic check_defaults(input string when);
    reg_expect(REG_ID, ID_VALUE, {"ID ", when});
    reg_expect(REG_CONTROL, 16'h0000, {"CONTROL ", when});
    reg_expect(REG_STATUS, 16'h0000, {"STATUS ", when});
    reg_expect(REG_DELAY, 16'd32, {"DELAY ", when});
    reg_expect(REG_SCALE, 16'd26, {"SCALE ", when});
    reg_expect(REG_REPLAY, 16'h0000, {"REPLAY ", when});
    reg_expect(REG_LIST_COUNT, 16'h0000, {"LIST_COUNT ", when});
    reg_expect(REG_LIST_DROPS, 16'h0000, {"LIST_DROPS ", when});
    reg_expect(REG_SAMPLE_HI, 16'h0000, {"SAMPLE_HI ", when});
    reg_expect(REG_SAMPLE_LO, 16'h0000, {"SAMPLE_LO ", when});
    reg_expect(REG_TIME_LO, 16'h0000, {"TIME_LO ", when});
    reg_expect(REG_TIME_HI, 16'h0000, {"TIME_HI ", when});
    reg_expect(REG_DWELL_CYCLES, 16'h0000, {"DWELL_CYCLES ", when});
    for (int j = 0; j < 32; j++)
      reg_expect(REG_COEF + 8'(j), 16'(DEFAULT_COEFS[j]), $sformatf("COEF%0d %s", j, when));
  endtask

  task automatic run_dwell_case(input string label, input bit with_replay, output int cand);
    longint start;
    longint last_edge;
    dwell_command(start);
    dwell_wait();
    dwell_check(label, -1, cand, last_edge);
    if (with_replay && case_replay && cand >= 0) begin
      reg_write(REG_CONTROL, 16'h0002);
      replay_check(label, cand);
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // ---- chan: channelizer, default taps, valids in phase ----
  task automatic run_chan();
    logic [15:0] value;
    logic [15:0] upper;
    reply_t      reply;
    watchdog_ns = 1.5e6;
    start_run("chan");

    group_open("register reset values");
    check_defaults("after reset");
    for (int address = 8'h0D; address < 8'h10; address++)
      reg_expect(8'(address), 16'h0000, "unused");
    reg_expect(8'h30, 16'h0000, "unused 0x30");
    reg_expect(8'hFF, 16'h0000, "unused 0xFF");
    group_close("");

    group_open("register access rules");
    reg_write(REG_DELAY, 16'hFFFF);
    reg_expect(REG_DELAY, 16'h0FFF, "DELAY width");
    reg_write(REG_SCALE, 16'hFFFF);
    reg_expect(REG_SCALE, 16'h00FF, "SCALE width");
    reg_write(REG_REPLAY, 16'hFFFF);
    reg_expect(REG_REPLAY, 16'h3F07, "REPLAY width");
    reg_write(REG_COEF + 8'd31, 16'h8001);
    reg_expect(REG_COEF + 8'd31, 16'h8001, "COEF31");
    reg_write(REG_ID, 16'h1234);
    reg_write(REG_LIST_COUNT, 16'h00AA);
    reg_write(REG_SAMPLE_LO, 16'h5555);
    reg_write(REG_TIME_LO, 16'h5555);
    reg_write(REG_TIME_HI, 16'hAAAA);
    reg_write(REG_DWELL_CYCLES, 16'h7777);
    reg_write(8'h0E, 16'hBEEF);
    reg_write(8'h40, 16'hBEEF);
    reg_expect(REG_ID, ID_VALUE, "ID after write");
    reg_expect(REG_LIST_COUNT, 16'h0000, "LIST_COUNT after write");
    reg_expect(REG_SAMPLE_LO, 16'h0000, "SAMPLE_LO after write");
    reg_expect(REG_TIME_LO, 16'h0000, "TIME_LO after write");
    reg_expect(REG_TIME_HI, 16'h0000, "TIME_HI after write");
    reg_expect(REG_DWELL_CYCLES, 16'h0000, "DWELL_CYCLES after write");
    reg_expect(8'h0E, 16'h0000, "unused 0x0E after write");
    reg_expect(8'h40, 16'h0000, "unused 0x40 after write");
    reg_expect(REG_CONTROL, 16'h0000, "CONTROL reads 0");
    reg_write(REG_DELAY, 16'd32);
    reg_write(REG_SCALE, 16'd26);
    reg_write(REG_REPLAY, 16'h0000);
    reg_write(REG_COEF + 8'd31, 16'(DEFAULT_COEFS[31]));
    group_close("");

    group_open("ring forwarding");
    ring_access(1'b1, REG_DELAY, 16'h0123, 8'h01, 1'b0, 1'b1, reply);
    ring_access(1'b0, REG_ID, 16'h0000, 8'h02, 1'b0, 1'b1, reply);
    ring_access(1'b1, REG_SCALE, 16'h0055, 8'h80, 1'b0, 1'b1, reply);
    ring_access(1'b0, REG_ID, 16'h0000, 8'hFF, 1'b0, 1'b1, reply);
    reg_expect(REG_DELAY, 16'd32, "DELAY after a frame for another node");
    reg_expect(REG_SCALE, 16'd26, "SCALE after a frame for another node");
    group_close("hop counts 1, 2, 128, 255");

    group_open("commands before sync");
    reg_write(REG_CONTROL, 16'h0001);
    status_expect(16'h0100, 16'hFFFF, "after a dwell start while unsynchronized");
    reg_write(REG_CONTROL, 16'h0002);
    status_expect(16'h0300, 16'hFFFF, "after a replay with no capture");
    reg_write(REG_STATUS, 16'h0100);
    status_expect(16'h0200, 16'hFFFF, "after clearing DWELL_REFUSED");
    reg_write(REG_STATUS, 16'h00FF);
    status_expect(16'h0200, 16'hFFFF, "after writing 1 to the non-sticky bits");
    reg_write(REG_STATUS, 16'h0200);
    status_expect(16'h0000, 16'hFFFF, "after clearing REPLAY_REFUSED");
    group_close("");

    group_open("chn stream in phase with gaps");
    stream_start(1'b0, 15);
    wait_a_frames(4);
    status_expect(16'h0001, 16'hFFFF, "while streaming");
    wait_stream_end();
    chn_drain();
    reg_read(REG_SAMPLE_LO, value);
    expect_equal("SAMPLE_LO after the stream", value, a_count & 16'hFFFF);
    reg_read(REG_SAMPLE_HI, value);
    expect_equal("SAMPLE_HI after the stream", value, (a_count >> 16) & 16'hFFFF);
    if (chn_vec_frames[0] != smp_count / 8 || chn_vec_frames[1] != smp_count / 8)
      fail($sformatf("chn: %0d/%0d frames checked against chn.hex, expected %0d",
                     chn_vec_frames[0], chn_vec_frames[1], smp_count / 8));
    group_close($sformatf("%0d samples, L = %0d", a_count, latency));

    // SAMPLE_HI must keep the upper half seen by the SAMPLE_LO read, even
    // after the counter crosses 65536.
    group_open("sample counter upper half");
    drv_gap_pct = 0;
    drv_loop = 1'b1;
    stream_sync(1);
    while (a_count < 65536 - 40)
      @(negedge clk);
    reg_read(REG_SAMPLE_LO, value);
    if (value < 16'hFF00 && value > 16'h0100)
      fail($sformatf("SAMPLE_LO 0x%04h, expected near 0x10000", value));
    reg_read(REG_SAMPLE_HI, upper);
    if (a_count < 65536 + 20)
      fail("bench: counter not past 65536 at the SAMPLE_HI read");
    expect_equal("SAMPLE_HI latched by the SAMPLE_LO read", upper, (value >= 16'h8000) ? 0 : 1);
    reg_read(REG_SAMPLE_HI, upper);
    expect_equal("SAMPLE_HI read twice", upper, (value >= 16'h8000) ? 0 : 1);
    reg_read(REG_SAMPLE_LO, value);
    reg_read(REG_SAMPLE_HI, upper);
    expect_equal("SAMPLE_HI after a new SAMPLE_LO read", upper, 1);
    drv_loop = 1'b0;
    drv_on = 1'b0;
    chn_drain();
    group_close($sformatf("%0d samples", a_count));
  endtask

  // ---- chan_coef: programmed taps, B one cycle after A, sync events ----
  task automatic run_chan_coef();
    logic [15:0] value;
    int          earlier;
    watchdog_ns = 300.0e3;
    start_run("chan_coef");

    group_open("coefficient programming");
    for (int j = 0; j < 32; j++)
      reg_write(REG_COEF + 8'(j), 16'(case_coefs[j]));
    for (int j = 0; j < 32; j++)
      reg_expect(REG_COEF + 8'(j), 16'(case_coefs[j]), $sformatf("COEF%0d", j));
    ref_coefs = case_coefs;
    coef_match = 1'b1;
    group_close("skewed set");

    group_open("chn stream B late");
    stream_start(1'b1, 10);
    wait_a_frames(30);
    group_close("");

    group_open("overrun");
    drv_overrun_req[0] = 1'b1;
    wait_a_frames(36);
    drv_overrun_req[1] = 1'b1;
    wait_a_frames(42);
    if (overrun_sent != 2)
      fail("bench: overrun valids not sent");
    status_expect(16'h2001, 16'hFFFF, "after two dropped valids");
    reg_write(REG_STATUS, 16'h2000);
    status_expect(16'h0001, 16'hFFFF, "after clearing OVERRUN");
    group_close("dropped valids leave the stream intact");

    group_open("resync mid-frame");
    wait_a_frames(60);
    while (frame_pos[0] != 3)
      @(negedge clk);
    earlier = chn_frames[0] + chn_frames[1];
    stream_sync(2);
    wait_a_frames(16);
    status_expect(16'h0001, 16'hFFFF, "after a resync");
    stream_sync(1);
    wait_a_frames(12);
    group_close($sformatf("%0d frames since", chn_frames[0] + chn_frames[1] - earlier));

    group_open("sync miss");
    stream_sync(3);
    wait_a_frames(8);
    if (miss_seen != 1)
      fail("bench: sync miss not produced");
    status_expect(16'h1000, 16'hFFFF, "after a sync with no B valid");
    reg_write(REG_STATUS, 16'h1000);
    status_expect(16'h0000, 16'hFFFF, "after clearing SYNC_MISS");
    stream_sync(1);
    wait_a_frames(4);
    status_expect(16'h0001, 16'hFFFF, "after a full sync");
    stream_sync(4);
    repeat (300)
      @(negedge clk);
    if (miss_seen != 2)
      fail("bench: sync miss of A not produced");
    status_expect(16'h1000, 16'hFFFF, "after a sync with no A valid");
    reg_write(REG_STATUS, 16'h1000);
    stream_sync(1);
    wait_a_frames(4);
    status_expect(16'h0001, 16'hFFFF, "after a full sync");
    group_close("the path that missed stays silent");

    group_open("chn stream to the end");
    wait_stream_end();
    chn_drain();
    reg_read(REG_SAMPLE_LO, value);
    expect_equal("SAMPLE_LO after the stream", value, a_count & 16'hFFFF);
    group_close($sformatf("L = %0d", latency));
  endtask

  // ---- dwell: D = 32, records and replay under back-pressure ----
  task automatic run_dwell();
    int     cand;
    longint start;
    longint last_edge;
    logic [15:0] value;
    watchdog_ns = 600.0e3;
    start_run("dwell32");
    det_mode = 2;
    rpl_mode = 2;
    configure_case();

    group_open("dwell D = 32");
    stream_start(seed[1], 0);
    dwell_command(start);
    status_expect(16'h0003, 16'h003F, "during the capture");
    dwell_wait();
    dwell_check("dwell32", -1, cand, last_edge);
    status_expect(16'h0021, 16'hFFFF, "after the dwell");
    reg_expect(REG_LIST_COUNT, 16'h0000, "LIST_COUNT after draining");
    reg_read(REG_DWELL_CYCLES, value);
    dwell_time_check("dwell32", 32, int'(value));
    group_close($sformatf("candidate %0d", cand));

    group_open("replay channel 3 lag +5");
    if (cand >= 0) begin
      reg_write(REG_CONTROL, 16'h0002);
      status_expect(16'h0029, 16'h003F, "while replaying");
      replay_check("dwell32", cand);
      status_expect(16'h0021, 16'hFFFF, "after the replay");
    end
    group_close("");
    chn_drain();
  endtask

  // ---- workload: D = 128, dwell time figure ----
  task automatic run_workload();
    int          cand;
    longint      start;
    longint      last_edge;
    longint      cycles;
    logic [15:0] value;
    watchdog_ns = 700.0e3;
    start_run("dwell_workload");
    det_mode = 1;
    configure_case();

    group_open("workload dwell D = 128");
    stream_start(seed[1], 0);
    dwell_command(start);
    dwell_wait();
    dwell_check("workload", -1, cand, last_edge);
    reg_read(REG_DWELL_CYCLES, value);
    cycles = last_edge - start;
    $display("WORKLOAD start edge %0d (first clk edge after the ring edge that samples byte 4 of the CONTROL write)",
             start);
    $display("WORKLOAD end edge %0d (clk edge accepting the last expected record at det_*)", last_edge);
    $display("WORKLOAD DWELL_CYCLES register %0d, formula %0d", value, dwell_formula(128));
    dwell_time_check("workload", 128, int'(value));
    if (cand >= 0 && last_edge > 0) begin
      $display("FIGURE dwell_cycles %0d", cycles);
      if (cycles > DWELL_LIMIT)
        fail($sformatf("dwell took %0d cycles, above %0d", cycles, DWELL_LIMIT));
    end else begin
      fail("workload: no detection to time");
    end
    if (value > DWELL_LIMIT)
      fail($sformatf("DWELL_CYCLES %0d above %0d", value, DWELL_LIMIT));
    group_close($sformatf("%0d cycles", cycles));
  endtask

  // ---- delays: D = 0, 31, 129 ----
  task automatic run_delays();
    string       names [3];
    longint      start;
    logic [15:0] lo;
    logic [15:0] hi;
    int          cand;
    int          measured [3];
    logic [15:0] value;
    watchdog_ns = 4.0e6;
    names = '{"delays_d0", "delays_d31", "delays_d129"};
    foreach (names[n]) begin
      start_run(names[n]);
      det_mode = 2;
      rpl_mode = 2;
      configure_case();
      group_open($sformatf("dwell D = %0d", case_delay));
      stream_start(seed[1], 0);
      run_dwell_case(names[n], 1'b1, cand);
      reg_read(REG_DWELL_CYCLES, value);
      measured[n] = int'(value);
      dwell_time_check(names[n], case_delay, measured[n]);
      group_close($sformatf("DWELL_CYCLES %0d, formula %0d within %0d", value, dwell_formula(case_delay),
                            DWELL_SLACK));
    end

    // Records at D = 4095 are not in the vectors, so only the timestamp and
    // the length are judged. The dwell starts near frame 0x2AAA, so that the
    // timestamp sets alternate bits of TIME_LO and bit 0 of TIME_HI.
    group_open("dwell D = 4095");
    reg_write(REG_DELAY, 16'd4095);
    reg_expect(REG_DELAY, 16'd4095, "DELAY");
    drv_loop = 1'b1;
    stream_sync(1);
    wait_a_frames(10920);
    det_q.delete();
    reg_write_marked(REG_CONTROL, 16'h0001, start);
    base_expected = byte4_frames;
    status_wait(ST_DWELL_BUSY, 1'b0, 120000, "dwell end at D = 4095");
    reg_expect(REG_DWELL_CYCLES, 16'hFFFF, "DWELL_CYCLES saturated");
    status_expect(16'h0021, 16'h00FF, "after the dwell");
    reg_read(REG_TIME_LO, lo);
    reg_read(REG_TIME_HI, hi);
    if ({hi, lo} % 8 != 0 || {hi, lo} / 8 < base_expected - 3 || {hi, lo} / 8 > base_expected + 3)
      fail($sformatf("TIME %0d for a dwell started when %0d frames had been sent", {hi, lo}, base_expected));
    repeat (200)
      @(negedge clk);
    foreach (det_q[i])
      if (det_q[i][63:32] != {hi, lo})
        fail($sformatf("record %0d: TIME field %0d, TIME registers %0d", i, det_q[i][63:32], {hi, lo}));
    base_expected = -1;
    drv_loop = 1'b0;
    group_close($sformatf("TIME %0d, %0d records, DWELL_CYCLES saturated", {hi, lo}, det_q.size()));
    det_q.delete();

    // Only the capture depends on D, by 16 cycles a channel sample
    group_open("dwell time against D");
    if (measured[1] - measured[0] > 32 || measured[0] - measured[1] > 32)
      fail($sformatf("DWELL_CYCLES %0d at D = 0 and %0d at D = 31 differ by more than 32", measured[0], measured[1]));
    if ((measured[2] - measured[0]) - 16 * (129 - 32) > 32 || 16 * (129 - 32) - (measured[2] - measured[0]) > 32)
      fail($sformatf("DWELL_CYCLES grows by %0d from D = 0 to D = 129, expected %0d within 32",
                     measured[2] - measured[0], 16 * (129 - 32)));
    group_close($sformatf("D = 0 to 129 adds %0d cycles, 16 x 97 = %0d", measured[2] - measured[0], 16 * 97));
  endtask

  // ---- scale0: the list fills ----
  task automatic run_scale0();
    int          cand;
    longint      start;
    longint      last_edge;
    longint      drop_offset;
    logic [15:0] lo;
    logic [15:0] hi;
    int          count;
    watchdog_ns = 1.2e6;
    start_run("scale0");
    configure_case();

    group_open("scale 0 records streamed");
    det_mode = 1;
    stream_start(seed[1], 0);
    dwell_command(start);
    dwell_wait();
    // The list is not read while the CFAR writes a burst of 64 records, so
    // the first record of channel 5 leaves just after its burst ends.
    drop_offset = (det_q.size() > 320) ? det_edge_q[320] - 35 - start : 0;
    dwell_check("scale0 streamed", -1, cand, last_edge);
    group_close($sformatf("channel 5 records about %0d cycles after the command", drop_offset));

    group_open("scale 0 list overflow");
    det_mode = 0;
    dwell_command(start);
    dwell_wait();
    reg_read(REG_TIME_LO, lo);
    reg_read(REG_TIME_HI, hi);
    cand = find_candidate({hi, lo} / 8);
    count = (cand >= 0) ? int'(idx_mem[cand][15:0]) : 0;
    if (count <= LIST_DEPTH)
      fail($sformatf("scale0: candidate has %0d records, the list cannot overflow", count));
    reg_expect(REG_LIST_COUNT, 16'(LIST_DEPTH), "LIST_COUNT with the list full");
    reg_expect(REG_LIST_DROPS, 16'(count - LIST_DEPTH), "LIST_DROPS");
    status_expect(16'h0821, 16'hFFFF, "with records dropped");
    det_mode = 2;
    dwell_check("scale0", LIST_DEPTH, cand, last_edge);
    reg_expect(REG_LIST_COUNT, 16'h0000, "LIST_COUNT after draining");
    reg_write(REG_LIST_DROPS, 16'h1234);
    reg_expect(REG_LIST_DROPS, 16'h0000, "LIST_DROPS after a write");
    reg_write(REG_STATUS, 16'h0800);
    status_expect(16'h0021, 16'hFFFF, "after clearing LIST_DROPPED");
    group_close($sformatf("%0d records, %0d dropped", count, count - LIST_DEPTH));

    // Reset in the burst of dropped records of channel 5
    group_open("rst_n while records are dropped");
    det_mode = 0;
    dwell_command(start);
    while (cycle < start + drop_offset)
      @(negedge clk);
    pulse_reset(0, RESET_NS);
    wait_ring_ready();
    status_expect(16'h0000, 16'hFFFF, "after rst_n");
    reg_expect(REG_LIST_DROPS, 16'h0000, "LIST_DROPS after rst_n");
    reg_expect(REG_LIST_COUNT, 16'h0000, "LIST_COUNT after rst_n");
    repeat (200)
      @(negedge clk);
    status_expect(16'h0000, 16'hFFFF, "200 cycles after rst_n");
    base_expected = -1;
    group_close("");
  endtask

  // ---- frac and sat: one dwell, bit-exact ----
  task automatic run_single(input string name);
    int cand;
    watchdog_ns = 600.0e3;
    start_run(name);
    // In frac, B leads by five frames and one sample, so A's frame is the
    // newest on the frame bus at most commands while the base must follow B.
    drv_lag = (name == "frac") ? 41 : 12;
    drv_lag_path = (name == "frac") ? 0 : 1;
    det_mode = 2;
    rpl_mode = 2;
    configure_case();
    group_open($sformatf("dwell %s", name));
    stream_start(seed[1], 0);
    run_dwell_case(name, 1'b1, cand);
    wait_stream_end();
    chn_drain();
    group_close("");
    if (name == "sat") begin
      group_open("saturation reached");
      if (chn_sat == 0)
        fail("sat: no channelized value at the 12-bit limits");
      if (replay_limits == 0)
        fail("sat: no replayed ring value at the 8-bit limits");
      group_close($sformatf("%0d channelized values at the 12-bit limits, %0d replayed bytes at the 8-bit limits",
                            chn_sat, replay_limits));
    end
  endtask

  // ---- resets: each reset in mid-traffic ----
  int early_ignored = 0;
  int early_served = 0;

  task automatic random_state(output logic [15:0] delay, output logic [15:0] scale, output logic [15:0] replay);
    delay = 16'(100 + $urandom % 600);
    scale = 16'($urandom % 256);
    replay = {2'b00, 6'($urandom), 5'b00000, 3'($urandom)};
    reg_write(REG_DELAY, delay);
    reg_write(REG_SCALE, scale);
    reg_write(REG_REPLAY, replay);
    for (int j = 0; j < 4; j++) begin
      int tap;
      tap = int'($urandom % 32);
      ref_coefs[tap] = int'($signed(16'($urandom)));
      reg_write(REG_COEF + 8'(tap), 16'(ref_coefs[tap]));
    end
    coef_match = (ref_coefs == DEFAULT_COEFS);
  endtask

  // First access after a reset, read of ID. An early frame begins in the
  // first ring cycle of the released node and may be ignored as a whole; a
  // frame one cycle later must be served, or for rst_n alone be answered
  // with core in reset until the core is out of reset.
  task automatic first_access(input int kind, input string when, input bit early);
    reply_t reply;
    int     tries;
    if (!early)
      @(posedge ring_clk);
    ring_access(1'b0, REG_ID, 16'h0000, 8'h00, 1'b0, 1'b0, reply);
    if (early && reply.length == 0) begin
      early_ignored++;
      return;
    end
    if (!reply.answered) begin
      fail($sformatf("%s access after %s %s: %0d bytes out", early ? "early" : "first", reset_name(kind),
                     when, reply.length));
      return;
    end
    tries = 0;
    while (kind == 0 && reply.status == RS_RESET && tries < 4) begin
      ring_access(1'b0, REG_ID, 16'h0000, 8'h00, 1'b0, 1'b0, reply);
      tries++;
    end
    if (reply.status != RS_DONE || reply.rdata != ID_VALUE)
      fail($sformatf("%s access after %s %s: status 0x%02h data 0x%04h", early ? "early" : "first",
                     reset_name(kind), when, reply.status, reply.rdata));
    if (early)
      early_served++;
  endtask

  // Reset asserted a given time after the ring edge that samples byte 4 of a DELAY write
  task automatic write_under_reset(input int kind, input logic [15:0] value, input real after_ns,
                                   output reply_t reply);
    fork
      ring_access(1'b1, REG_DELAY, value, 8'h00, 1'b1, 1'b0, reply);
      begin
        wait (byte4_flag == 1'b1);
        wait (byte4_flag == 1'b0);
        #(after_ns);
        pulse_reset(kind, RESET_NS);
      end
    join
  endtask

  task automatic run_resets();
    int          order [3];
    logic [15:0] delay;
    logic [15:0] scale;
    logic [15:0] replay;
    logic [15:0] value;
    logic [15:0] status;
    reply_t      reply;
    int          sweep;
    watchdog_ns = 2.0e6;
    order = '{1, 0, 2};
    start_run("chan");

    foreach (order[n]) begin
      int kind;
      kind = order[n];

      group_open($sformatf("%s in mid-traffic", reset_name(kind)));
      power_on_reset();
      random_state(delay, scale, replay);
      stream_start(1'b0, 10);
      wait_a_frames(10);
      reg_write(REG_CONTROL, 16'h0002);
      reg_write(REG_CONTROL, 16'h0001);
      reg_write(REG_CONTROL, 16'h0001);
      drv_overrun_req[0] = 1'b1;
      wait_a_frames(16);
      status_expect(16'h2303, 16'hFFFF, "before the reset");

      value = 16'(delay ^ 16'h0A5A) & 16'h0FFF;
      write_under_reset(kind, value, real'($urandom % 160), reply);
      wait_after_reset();
      first_access(kind, "in mid-traffic", 1'b0);

      if (kind == 1) begin
        reg_read(REG_DELAY, value);
        if (value != delay && value != (16'(delay ^ 16'h0A5A) & 16'h0FFF))
          fail($sformatf("DELAY 0x%04h after a write cut by ring reset", value));
        reg_expect(REG_SCALE, scale, "SCALE kept by ring reset");
        reg_expect(REG_REPLAY, replay, "REPLAY kept by ring reset");
        for (int j = 0; j < 32; j++)
          reg_expect(REG_COEF + 8'(j), 16'(ref_coefs[j]), $sformatf("COEF%0d kept by ring reset", j));
        status_expect(16'h2303, 16'hFFFF, "after ring reset");
      end else begin
        if (drv_on == 1'b0)
          fail("bench: stream stopped");
        reg_read(REG_DELAY, value);
        if (value != 16'd32 && value != (16'(delay ^ 16'h0A5A) & 16'h0FFF))
          fail($sformatf("DELAY 0x%04h after a write cut by %s", value, reset_name(kind)));
        reg_write(REG_DELAY, 16'd32);
        check_defaults($sformatf("after %s", reset_name(kind)));
        repeat (300)
          @(negedge clk);
        if (chn_next[0] != 0 || chn_next[1] != 0)
          fail("chn frame in progress after the reset");
        stream_sync(1);
        wait_a_frames(8);
        status_expect(16'h0001, 16'hFFFF, "after a new sync");
      end
      group_close("");

      group_open($sformatf("%s over a register write", reset_name(kind)));
      reg_read(REG_DELAY, delay);
      for (sweep = 0; sweep < 40; sweep++) begin
        logic [15:0] sent;
        real         after;
        stream_sync(1);
        wait_a_frames(3);
        sent = 16'($urandom) & 16'h0FFF;
        if (sent == delay)
          sent = sent ^ 16'h0001;
        after = sweep * clk_period + real'($urandom % 1000) / 1000.0 * clk_period;
        write_under_reset(kind, sent, after, reply);
        wait_after_reset();
        first_access(kind, $sformatf("%0.1f ns after byte 4", after), sweep % 2 == 0);
        reg_read(REG_DELAY, value);
        if (kind == 1) begin
          if (value != delay && value != sent)
            fail($sformatf("DELAY 0x%04h after a write of 0x%04h cut %0.1f ns after byte 4 (was 0x%04h)",
                           value, sent, after, delay));
          if (reply.answered && reply.status == RS_DONE && value != sent)
            fail($sformatf("write answered done but DELAY is 0x%04h, sent 0x%04h", value, sent));
          reg_expect(REG_SCALE, scale, "SCALE after the cut write");
          delay = value;
        end else begin
          if (value != 16'd32 && value != sent)
            fail($sformatf("DELAY 0x%04h after a write of 0x%04h cut %0.1f ns after byte 4",
                           value, sent, after));
          reg_expect(REG_SCALE, 16'd26, "SCALE after the cut write");
          reg_read(REG_STATUS, status);
          if ((status & 16'hFFFE) != 16'h0000)
            fail($sformatf("STATUS 0x%04h after %s", status, reset_name(kind)));
          delay = value;
        end
      end
      group_close($sformatf("%0d offsets, one per clk cycle; early frames %0d ignored, %0d served",
                            sweep, early_ignored, early_served));
      early_ignored = 0;
      early_served = 0;
    end

    // A path whose sync cycles are cut by rst_n must stay unsynchronized
    group_open("rst_n in the sync cycles");
    for (int trial = 0; trial < 4; trial++) begin
      drv_b_late = trial[0];
      drv_sync_b = 1'b0;
      drv_req = 1;
      wait (drv_req == 0);
      while (cycle < sync_edge + trial / 2)
        @(negedge clk);
      pulse_reset(0, RESET_NS);
      wait_ring_ready();
      repeat (400)
        @(negedge clk);
      status_expect(16'h0000, 16'hFFFF, "after rst_n in the sync cycles");
    end
    group_close("valids in phase and B late, one and two cycles after the sync");
    run_resets_east();
  endtask

  // Resets with the east streams busy
  task automatic run_resets_east();
    longint      start;
    longint      last_edge;
    logic [15:0] lo;
    logic [15:0] hi;
    logic [15:0] count;
    int          cand;
    int          beats;
    int          records;
    start_run("dwell32");
    configure_case();
    det_mode = 0;
    rpl_mode = 2;

    group_open("ring_rst_n in a replay");
    stream_start(seed[1], 0);
    dwell_command(start);
    dwell_wait();
    reg_read(REG_TIME_LO, lo);
    reg_read(REG_TIME_HI, hi);
    cand = find_candidate({hi, lo} / 8);
    reg_write(REG_CONTROL, 16'h0002);
    while (rpl_q.size() < 100)
      @(negedge clk);
    pulse_reset(1, RESET_NS);
    wait_ring_ready();
    if (cand >= 0)
      replay_check("replay across ring_rst_n", cand);
    det_mode = 2;
    dwell_check("dwell across ring_rst_n", -1, cand, last_edge);
    group_close("replay and records intact");

    group_open("rst_n in a replay and a record stream");
    det_mode = 0;
    dwell_command(start);
    dwell_wait();
    reg_read(REG_LIST_COUNT, count);
    if (count == 0)
      fail("no records queued before the reset");
    reg_write(REG_CONTROL, 16'h0002);
    while (rpl_q.size() < 100)
      @(negedge clk);

    // Stall the replay so that its output queue is full at the reset
    rpl_hold = rpl_q.size();
    repeat (30)
      @(negedge clk);
    det_mode = 2;
    while (det_q.size() < 1)
      @(negedge clk);
    pulse_reset(0, RESET_NS);
    rpl_hold = -1;
    beats = rpl_q.size();
    records = det_q.size();
    wait_ring_ready();
    repeat (4)
      @(posedge ring_clk);
    status_expect(16'h0000, 16'hFFFF, "after rst_n");
    reg_expect(REG_LIST_COUNT, 16'h0000, "LIST_COUNT after rst_n");
    repeat (1000)
      @(negedge clk);
    if (rpl_q.size() != beats || det_q.size() != records)
      fail($sformatf("%0d beats and %0d records after rst_n", rpl_q.size() - beats, det_q.size() - records));
    reg_write(REG_CONTROL, 16'h0002);
    status_expect(16'h0200, 16'hFFFF, "after a replay");
    rpl_q.delete();
    det_q.delete();
    group_close($sformatf("cut after %0d beats and %0d of %0d records", beats, records, count));

    group_open("dwell and replay after rst_n");
    configure_case();
    reg_write(REG_STATUS, 16'h0200);
    stream_sync(1);
    dwell_command(start);
    dwell_wait();
    dwell_check("dwell after rst_n", -1, cand, last_edge);
    if (cand >= 0) begin
      reg_write(REG_CONTROL, 16'h0002);
      replay_check("replay after rst_n", cand);
    end
    group_close("");
    drv_on = 1'b0;
  endtask

  // ---- regreset: each reset at every ring cycle of a register access ----
  task automatic run_regreset();
    logic [15:0] value;
    logic [15:0] sent;
    logic [15:0] old;
    logic [15:0] status;
    reply_t      reply;
    reply_t      hold_reply;
    int          target;
    watchdog_ns = 1.2e6;
    start_run("");

    group_open("core reset answers");
    fork
      pulse_reset(0, 40 * RING_PERIOD);
      begin
        repeat (6)
          @(posedge ring_clk);
        ring_access(1'b1, REG_DELAY, 16'h0155, 8'h00, 1'b0, 1'b0, hold_reply);
        if (!hold_reply.answered || hold_reply.status != RS_RESET)
          fail($sformatf("write while rst_n is low: status 0x%02h, expected core in reset", hold_reply.status));
        ring_access(1'b0, REG_ID, 16'h0000, 8'h00, 1'b0, 1'b0, hold_reply);
        if (!hold_reply.answered || hold_reply.status != RS_RESET)
          fail($sformatf("read while rst_n is low: status 0x%02h, expected core in reset", hold_reply.status));
      end
    join
    wait_after_reset();
    repeat (4)
      @(posedge ring_clk);
    reg_expect(REG_DELAY, 16'd32, "DELAY written while the core was in reset");
    group_close("");

    for (int kind = 0; kind < 3; kind++) begin
      for (int op = 0; op < 2; op++) begin
        if (op == 0)
          group_open($sformatf("%s over a write", reset_name(kind)));
        else
          group_open($sformatf("%s over a read", reset_name(kind)));
        for (int offset = 0; offset < 18; offset++) begin
          real after;
          target = 3 + (offset % 8);
          reg_read(REG_COEF + 8'(target), old);
          sent = 16'($urandom);
          if (sent == old)
            sent = ~sent;
          after = offset * RING_PERIOD + real'($urandom % 1000) / 1000.0 * RING_PERIOD;
          fork
            if (op == 0)
              ring_access(1'b1, REG_COEF + 8'(target), sent, 8'h00, 1'b0, 1'b0, reply);
            else
              ring_access(1'b0, REG_ID, 16'h0000, 8'h00, 1'b0, 1'b0, reply);
            begin
              wait (ring_in_frame == 1'b1);
              @(posedge ring_clk);
              #(after);
              pulse_reset(kind, RESET_NS);
            end
          join
          wait_after_reset();
          first_access(kind, $sformatf("at ring cycle %0d", offset), offset % 2 == 0);

          if (op == 0) begin
            reg_read(REG_COEF + 8'(target), value);
            if (kind != 1)
              old = 16'(DEFAULT_COEFS[target]);
            if (value != old && value != sent)
              fail($sformatf("COEF%0d 0x%04h after a write of 0x%04h cut at ring cycle %0d (before 0x%04h)",
                             target, value, sent, offset, old));
            if (kind == 1 && reply.answered && reply.status == RS_DONE && value != sent)
              fail($sformatf("write answered done at ring cycle %0d, but COEF%0d is 0x%04h", offset, target, value));
            reg_read(REG_COEF + 8'(target + 1), value);
            if (kind != 1 && value != 16'(DEFAULT_COEFS[target + 1]))
              fail($sformatf("COEF%0d 0x%04h after a cut write to COEF%0d", target + 1, value, target));
          end else begin
            if (reply.answered && reply.status == RS_DONE && reply.rdata != ID_VALUE)
              fail($sformatf("read cut at ring cycle %0d answered done with 0x%04h", offset, reply.rdata));
          end
          reg_read(REG_STATUS, status);
          if (status != 16'h0000)
            fail($sformatf("STATUS 0x%04h after a cut access", status));
          reg_expect(REG_DELAY, 16'd32, "DELAY after a cut access");
        end
        group_close($sformatf("18 ring cycles; early frames %0d ignored, %0d served", early_ignored, early_served));
        early_ignored = 0;
        early_served = 0;
      end
    end
    for (int j = 0; j < 32; j++)
      reg_write(REG_COEF + 8'(j), 16'(DEFAULT_COEFS[j]));
  endtask

  // ---- replay: refusals and copied settings ----
  task automatic run_replay();
    logic [15:0] value;
    int          cand;
    longint      start;
    longint      last_edge;
    watchdog_ns = 800.0e3;
    start_run("dwell32");
    det_mode = 2;
    rpl_mode = 2;
    configure_case();

    group_open("replay first after reset");
    stream_start(seed[1], 0);
    reg_write(REG_CONTROL, 16'h0002);
    status_expect(16'h0201, 16'hFFFF, "after a replay with no capture");
    repeat (400)
      @(negedge clk);
    if (rpl_q.size() != 0)
      fail("replay beats after a refused replay");
    reg_write(REG_STATUS, 16'h0200);
    group_close("refused");

    group_open("replay waiting behind a search");
    dwell_command(start);
    status_wait(ST_RINGS_VALID, 1'b1, 20000, "capture end");
    reg_write(REG_CONTROL, 16'h0002);
    status_expect(16'h0033, 16'h033F, "with the replay waiting");
    write_replay(5, -7);
    reg_write(REG_CONTROL, 16'h0002);
    reg_write(REG_CONTROL, 16'h0001);
    status_expect(16'h0333, 16'h033F, "after a second replay and a dwell start");
    dwell_wait();
    dwell_check("dwell32", -1, cand, last_edge);
    if (cand >= 0)
      replay_check("settings copied at acceptance", cand);
    reg_write(REG_STATUS, 16'h0300);
    reg_expect(REG_REPLAY, 16'h3905, "REPLAY register");
    write_replay(case_rpl_channel, case_rpl_lag);
    group_close("stream is channel 3 lag +5");

    group_open("dwell and replay in one write");
    stream_sync(1);
    status_expect(16'h0021, 16'hFFFF, "with the rings valid");
    dwell_command_value(16'h0003, start);
    repeat (200)
      @(negedge clk);
    status_expect(16'h0203, 16'hFFFF, "in the capture");
    reg_write(REG_STATUS, 16'h0200);
    group_close("dwell started, replay refused");

    group_open("replay after rst_n in mid-capture");
    pulse_reset(0, RESET_NS);
    wait_after_reset();
    repeat (4)
      @(posedge ring_clk);
    status_expect(16'h0000, 16'hFFFF, "after rst_n");
    configure_case();
    stream_sync(1);
    reg_write(REG_CONTROL, 16'h0002);
    status_expect(16'h0201, 16'hFFFF, "after a replay");
    repeat (400)
      @(negedge clk);
    if (rpl_q.size() != 0)
      fail("replay beats after a refused replay");
    reg_write(REG_STATUS, 16'h0200);
    group_close("refused");

    group_open("replay after an aborted capture");
    dwell_command(start);
    repeat (200)
      @(negedge clk);
    stream_sync(2);
    status_wait(ST_DWELL_BUSY, 1'b0, 2000, "abort");

    // The abort takes effect when the sync has passed the channelizer
    reg_read(REG_DWELL_CYCLES, value);
    if (value + 20 < sync_edge - start || value > sync_edge - start + LATENCY + 40)
      fail($sformatf("DWELL_CYCLES %0d for a dwell aborted %0d cycles after its command", value, sync_edge - start));
    status_expect(16'h0401, 16'hFFFF, "after a sync in the capture");
    reg_write(REG_CONTROL, 16'h0002);
    status_expect(16'h0601, 16'hFFFF, "after a replay");
    repeat (400)
      @(negedge clk);
    if (rpl_q.size() != 0 || det_q.size() != 0)
      fail("beats or records after an aborted capture");
    reg_write(REG_STATUS, 16'h0400);
    status_expect(16'h0201, 16'hFFFF, "after clearing CAPTURE_ABORTED");
    group_close($sformatf("refused, no records, DWELL_CYCLES %0d for an abort %0d cycles after the command",
                          value, sync_edge - start));
  endtask

  // ---- arbiter: dwell against a pending and a stalled replay ----
  task automatic run_arbiter();
    int          cand;
    int          cand2;
    longint      start;
    longint      last_edge;
    watchdog_ns = 1.0e6;
    start_run("dwell32");
    det_mode = 2;
    rpl_mode = 2;
    configure_case();

    group_open("dwell start in a search");
    stream_start(seed[1], 0);
    dwell_command(start);
    status_wait(ST_RINGS_VALID, 1'b1, 20000, "capture end");
    reg_write(REG_CONTROL, 16'h0002);
    reg_write(REG_CONTROL, 16'h0001);
    status_expect(16'h0133, 16'h033F, "replay pending, dwell refused");
    stream_sync(1);
    rpl_hold = BEATS - 1;
    dwell_wait();
    dwell_check("first dwell", -1, cand, last_edge);
    group_close("refused; timestamp kept across a sync");

    group_open("dwell start in a stalled replay");
    while (rpl_q.size() < BEATS - 1)
      @(negedge clk);
    reg_write(REG_CONTROL, 16'h0001);
    status_expect(16'h002D, 16'h003F, "replay stalled, dwell waiting");
    repeat (1500)
      @(negedge clk);
    status_expect(16'h002D, 16'h003F, "still stalled");
    stream_sync(1);
    wait_a_frames(target_base());
    rpl_hold = -1;
    if (cand >= 0)
      replay_check("stalled replay", cand);
    status_expect(16'h0003, 16'h003F, "dwell started after the replay");
    dwell_wait();
    dwell_check("waiting dwell", -1, cand2, last_edge);
    status_expect(16'h0121, 16'hFFFF, "after both");
    group_close("");

    // The capture of a dwell needs a synchronized block, so a waiting dwell
    // that finds none when the replay ends is refused like a new command.
    group_open("waiting dwell without sync");
    reg_write(REG_STATUS, 16'h0100);
    rpl_hold = BEATS - 1;
    reg_write(REG_CONTROL, 16'h0002);
    while (rpl_q.size() < BEATS - 1)
      @(negedge clk);
    reg_write(REG_CONTROL, 16'h0001);
    status_expect(16'h002D, 16'h033F, "replay stalled, dwell waiting");
    stream_sync(3);
    repeat (100)
      @(negedge clk);
    rpl_hold = -1;
    if (cand2 >= 0)
      replay_check("replay of the second dwell", cand2);
    status_expect(16'h1120, 16'h133F, "after the replay, unsynchronized");
    group_close("refused");
  endtask

  // ---- helpers of the reset edge, crossing and late runs ----

  // These runs may follow another in the same simulation, so they begin
  // from a known driver and monitor state and set their watchdog from now.
  task automatic bench_clean(input real budget_ns);
    watchdog_ns = $realtime + budget_ns;
    drv_on = 1'b0;
    drv_noise = 1'b0;
    drv_loop = 1'b0;
    drv_gap_pct = 0;
    drv_lag = 0;
    drv_hold = 0;
    drv_b_late = 1'b0;
    drv_sync_b = 1'b0;
    drv_a_odd = seed[0];
    det_mode = 1;
    rpl_mode = 1;
    rpl_hold = -1;
    coef_pending = 1'b0;
    coef_edge = -1;
    loose_frames = 0;
    repeat (100)
      @(negedge clk);
    chn_drain();
    det_q.delete();
    det_edge_q.delete();
    rpl_q.delete();
  endtask

  // Pulses of RESET_NS on rst_n and ring_rst_n, each starting the given
  // time from now; a negative time leaves that reset alone.
  task automatic reset_pulses(input real core_at, input real ring_at);
    fork
      if (core_at >= 0.0) begin
        #(core_at);
        reset_time = $realtime;
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
      end
      if (ring_at >= 0.0) begin
        #(ring_at);
        reset_time = $realtime;
        ring_rst_n = 1'b0;
        #(RESET_NS);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // Reset pulses that start a little after ring edge P, rst_n core_lead and
  // ring_rst_n ring_lead ring periods later, and one access to this node
  // whose byte 0 is sampled at edge P + byte0. The resets are then released
  // at P + lead + 8 plus the offset.
  task automatic edge_trial(input int core_lead, input int ring_lead, input int byte0, input bit write,
                            input logic [7:0] address, input logic [15:0] wdata, output reply_t reply);
    real delta;
    @(posedge ring_clk);
    delta = 2.0 + real'($urandom % 1600) / 100.0;
    #(delta);
    fork
      reset_pulses((core_lead >= 0) ? real'(core_lead) * RING_PERIOD : -1.0,
                   (ring_lead >= 0) ? real'(ring_lead) * RING_PERIOD : -1.0);
      begin
        repeat (byte0 - 1)
          @(posedge ring_clk);
        ring_access(write, address, wdata, 8'h00, 1'b0, 1'b0, reply);
      end
    join
  endtask

  // Bytes forwarded before a cut must be those of a whole frame
  function automatic void prefix_check(string label, bit write, reply_t reply);
    logic [7:0] want;
    for (int i = 0; i < reply.length && i < 16; i++) begin
      if (i == 11 || (!write && (i == 8 || i == 9)))
        continue;
      want = (i == 0) ? 8'hFF : reply.sent[i];
      if (reply.seen[i] != want)
        fail($sformatf("%s: byte %0d forwarded as 0x%02h, expected 0x%02h", label, i, reply.seen[i], want));
    end
  endfunction

  function automatic byte_queue_t frame_bytes(input bit write, input logic [7:0] address,
                                              input logic [15:0] wdata, input int length);
    byte_queue_t tx;
    for (int i = 0; i < length; i++)
      tx.push_back(8'($urandom));
    tx[0] = 8'h00;
    if (length > 1)
      tx[1] = {7'b0, write};
    if (length > 2)
      tx[2] = address;
    if (length > 3)
      tx[3] = wdata[15:8];
    if (length > 4)
      tx[4] = wdata[7:0];
    return tx;
  endfunction

  // A frame cut short upstream, gap idle cycles, then a whole frame. The
  // bytes of each outgoing frame are returned apart.
  task automatic ring_pair(input byte_queue_t first, input int gap, input byte_queue_t second,
                           output byte_queue_t rx_first, output byte_queue_t rx_second);
    int total;
    int part;
    bit previous;
    rx_first = {};
    rx_second = {};
    part = 0;
    previous = 1'b0;
    wait (!access_go);
    ring_busy = 1'b1;
    total = first.size() + gap + second.size() + 6;
    for (int i = 0; i < total; i++) begin
      @(negedge ring_clk);
      if (ring_out_frame === 1'b1) begin
        if (!previous)
          part++;
        if (part == 1)
          rx_first.push_back(ring_out_data);
        else
          rx_second.push_back(ring_out_data);
      end
      previous = (ring_out_frame === 1'b1);
      if (i < first.size()) begin
        ring_in_frame = 1'b1;
        ring_in_data = first[i];
      end else if (i >= first.size() + gap && i < first.size() + gap + second.size()) begin
        ring_in_frame = 1'b1;
        ring_in_data = second[i - first.size() - gap];
      end else begin
        ring_in_frame = 1'b0;
        ring_in_data = 8'($urandom);
      end
    end
    ring_busy = 1'b0;
  endtask

  // Answer of a whole frame that follows another access: done, busy or
  // core in reset alone, with the read data that the answer implies
  function automatic logic [7:0] pair_answer(string label, bit write, byte_queue_t tx, byte_queue_t rx,
                                             logic [15:0] value);
    logic [7:0]  status;
    logic [15:0] data;
    if (rx.size() != tx.size()) begin
      fail($sformatf("%s: %0d bytes out for %0d in", label, rx.size(), tx.size()));
      return 8'hFF;
    end
    for (int i = 0; i < tx.size(); i++) begin
      if (i == 11 || (!write && (i == 8 || i == 9)))
        continue;
      if (rx[i] != ((i == 0) ? 8'hFF : tx[i]))
        fail($sformatf("%s: byte %0d out 0x%02h, expected 0x%02h", label, i, rx[i], (i == 0) ? 8'hFF : tx[i]));
    end
    status = rx[11];
    data = {rx[8], rx[9]};
    if (status != RS_DONE && status != RS_BUSY && status != RS_RESET)
      fail($sformatf("%s: status 0x%02h, expected done, busy or core in reset alone", label, status));
    if (!write && status == RS_DONE && data != value)
      fail($sformatf("%s: answered done with 0x%04h, expected 0x%04h", label, data, value));
    if (!write && status != RS_DONE && data != 16'h0000)
      fail($sformatf("%s: status 0x%02h with read data 0x%04h, expected 0", label, status, data));
    return status;
  endfunction

  // ---- reset_edges: the first accesses after each reset, edge by edge ----
  task automatic run_reset_edges();
    reply_t      reply;
    logic [15:0] value;
    logic [15:0] sent;
    int          leads [3][2];
    int          first_served;
    int          byte0;
    int          ring_index;
    int          core_index;
    int          start;
    longint      rise_cycle;
    bit          accepted;
    int          counts [2];
    int          first_edge;
    int          last_edge;
    bench_clean(600.0e3);
    start_run("");

    // Byte 0 at ring edge j after ring_rst_n rises. The release meets the
    // first edge in simulation, so edges 1 to 3 are ignored and 4 on served.
    group_open("ring_rst_n: frame at edges 1 to 6");
    for (int j = 1; j <= 6; j++) begin
      for (int write = 0; write < 2; write++) begin
        reg_read(REG_COEF + 8'd9, value);
        sent = ~value;
        edge_trial(-1, 0, 8 + j, write[0], write ? REG_COEF + 8'd9 : REG_ID, sent, reply);
        if (j <= 3 && reply.length != 0)
          fail($sformatf("frame at ring edge %0d after ring_rst_n: %0d bytes forwarded, expected none", j,
                         reply.length));
        if (j >= 4 && (!reply.answered || reply.status != RS_DONE))
          fail($sformatf("frame at ring edge %0d after ring_rst_n: %0d bytes, status 0x%02h, expected done", j,
                         reply.length, reply.status));
        if (j >= 4 && !write && reply.answered && reply.rdata != ID_VALUE)
          fail($sformatf("read at ring edge %0d after ring_rst_n: 0x%04h", j, reply.rdata));
        reg_expect(REG_COEF + 8'd9, (write && j >= 4) ? sent : value,
                   $sformatf("COEF9 after a write at ring edge %0d", j));
      end
    end
    group_close("ignored at edges 1 to 3, served from edge 4");

    // Start byte (byte 2 of a read, 4 of a write) at ring edge k after
    // rst_n rises: done or core in reset up to edge 4, done from edge 5
    group_open("rst_n: start byte at edges 1 to 7");
    first_served = 99;
    for (int k = 1; k <= 7; k++) begin
      for (int write = 0; write < 2; write++) begin
        start = write ? 4 : 2;
        sent = 16'($urandom) | 16'h8000;
        edge_trial(0, -1, 8 + k - start, write[0], write ? REG_COEF + 8'd9 : REG_ID, sent, reply);
        if (!reply.answered) begin
          fail($sformatf("access at edge %0d after rst_n: %0d bytes out", k, reply.length));
          continue;
        end
        if (reply.status != RS_DONE && reply.status != RS_RESET)
          fail($sformatf("access at edge %0d after rst_n: status 0x%02h", k, reply.status));
        if (k >= 5 && reply.status != RS_DONE)
          fail($sformatf("access at edge %0d after rst_n: status 0x%02h, expected done", k, reply.status));
        if (!write && reply.rdata != ((reply.status == RS_DONE) ? ID_VALUE : 16'h0000))
          fail($sformatf("read at edge %0d after rst_n: status 0x%02h data 0x%04h", k, reply.status, reply.rdata));
        if (reply.status == RS_DONE && k < first_served)
          first_served = k;
        reg_expect(REG_COEF + 8'd9, (write && reply.status == RS_DONE) ? sent : 16'(DEFAULT_COEFS[9]),
                   $sformatf("COEF9 after a write at edge %0d answered 0x%02h", k, reply.status));
      end
    end
    group_close($sformatf("first served at edge %0d", first_served));

    // Both resets at the minimum length: released together, the core two
    // ring periods first, and the ring node two ring periods first
    leads = '{'{0, 0}, '{0, 2}, '{2, 0}};
    group_open("both resets: first access");
    for (int n = 0; n < 3; n++) begin
      for (int step = 1; step <= 7; step++) begin
        for (int write = 0; write < 2; write++) begin
          start = write ? 4 : 2;
          byte0 = leads[n][1] + 8 + step;
          ring_index = byte0 - leads[n][1] - 8;
          core_index = byte0 + start - leads[n][0] - 8;
          sent = 16'($urandom) | 16'h8000;
          edge_trial(leads[n][0], leads[n][1], byte0, write[0], write ? REG_COEF + 8'd9 : REG_ID, sent, reply);
          if (ring_index <= 3) begin
            if (reply.length != 0)
              fail($sformatf("both resets, leads %0d/%0d: frame at ring edge %0d forwarded %0d bytes",
                             leads[n][0], leads[n][1], ring_index, reply.length));
            reg_expect(REG_COEF + 8'd9, 16'(DEFAULT_COEFS[9]), "COEF9 after an ignored write");
            continue;
          end
          if (!reply.answered || (reply.status != RS_DONE && reply.status != RS_RESET))
            fail($sformatf("both resets, leads %0d/%0d: %0d bytes, status 0x%02h at core edge %0d",
                           leads[n][0], leads[n][1], reply.length, reply.status, core_index));
          if (core_index >= 5 && reply.status != RS_DONE)
            fail($sformatf("both resets, leads %0d/%0d: status 0x%02h at core edge %0d, expected done",
                           leads[n][0], leads[n][1], reply.status, core_index));
          if (!write && reply.answered && reply.rdata != ((reply.status == RS_DONE) ? ID_VALUE : 16'h0000))
            fail($sformatf("both resets: read answered 0x%02h with 0x%04h", reply.status, reply.rdata));
          reg_expect(REG_COEF + 8'd9, (write && reply.status == RS_DONE) ? sent : 16'(DEFAULT_COEFS[9]),
                     "COEF9 after a write after both resets");
        end
      end
    end
    group_close("released together, core first and ring node first");

    // A sync sampled at clk edge m after rst_n rises: ignored up to edge 2,
    // taken from edge 3, the first edge with the core out of reset
    group_open("rst_n: sync after the release");
    drv_noise = 1'b1;
    drv_gap_pct = 0;
    drv_b_late = 1'b0;
    drv_sync_b = 1'b0;
    counts = '{0, 0};
    first_edge = 99;
    last_edge = 0;
    for (int trial = 0; trial < 12; trial++) begin
      drv_a_odd = trial[0];
      pulse_reset(0, RESET_NS);
      rise_cycle = cycle;
      repeat (trial / 2) begin
        @(posedge clk);
        #1.0;
      end
      drv_req = 2;
      wait (drv_req == 0);
      accepted = sync_edge > core_release_edge;
      counts[accepted]++;
      if (int'(sync_edge - rise_cycle) < first_edge)
        first_edge = int'(sync_edge - rise_cycle);
      if (int'(sync_edge - rise_cycle) > last_edge)
        last_edge = int'(sync_edge - rise_cycle);
      repeat (300)
        @(negedge clk);
      status_expect(accepted ? 16'h0001 : 16'h0000, 16'hFFFF,
                    $sformatf("after a sync at clk edge %0d after rst_n", sync_edge - rise_cycle));
    end
    drv_noise = 1'b0;
    drv_a_odd = seed[0];
    chn_drain();
    group_close($sformatf("sync at edges %0d to %0d: %0d ignored, %0d taken", first_edge, last_edge, counts[0],
                          counts[1]));
  endtask

  // ---- reset_cross: each reset at every clk cycle of a register handshake ----
  task automatic run_reset_cross();
    reply_t      reply;
    logic [15:0] value;
    logic [15:0] old;
    logic [15:0] sent;
    logic [15:0] status;
    int          start;
    int          counts [4];
    real         after;
    bench_clean(1.6e6);
    start_run("");

    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        group_open($sformatf("%s over a %s handshake", reset_name(kind), write ? "write" : "read"));
        counts = '{0, 0, 0, 0};
        start = write ? 4 : 2;
        for (int offset = 0; offset < 48; offset++) begin
          reg_read(REG_COEF + 8'd12, old);
          sent = ~old;
          after = real'(offset) * clk_period + real'($urandom % 1000) / 1000.0 * clk_period;
          fork
            ring_access(write[0], write ? REG_COEF + 8'd12 : REG_ID, sent, 8'h00, 1'b0, 1'b0, reply);
            begin
              wait (ring_in_frame == 1'b1);
              repeat (start + 1)
                @(posedge ring_clk);
              #(after);
              pulse_reset(kind, RESET_NS);
            end
          join
          wait_ring_ready();
          if (kind != 1)
            repeat (4)
              @(posedge ring_clk);

          if (kind == 0) begin
            if (!reply.answered || (reply.status != RS_DONE && reply.status != RS_RESET))
              fail($sformatf("rst_n %0.1f ns after the start byte: %0d bytes, status 0x%02h", after,
                             reply.length, reply.status));
          end else if (reply.answered) begin
            if (reply.status != RS_DONE && !(kind == 2 && reply.status == RS_RESET))
              fail($sformatf("%s %0.1f ns after the start byte, frame whole: status 0x%02h", reset_name(kind),
                             after, reply.status));
          end else begin
            prefix_check($sformatf("%s %0.1f ns after the start byte", reset_name(kind), after), write[0], reply);
          end
          if (reply.answered && !write && reply.rdata != ((reply.status == RS_DONE) ? ID_VALUE : 16'h0000))
            fail($sformatf("%s %0.1f ns after the start byte: status 0x%02h with 0x%04h", reset_name(kind), after,
                           reply.status, reply.rdata));
          if (reply.answered)
            counts[(reply.status == RS_DONE) ? 0 : 1]++;
          else
            counts[2]++;

          reg_read(REG_COEF + 8'd12, value);
          if (kind != 1 && value != 16'(DEFAULT_COEFS[12]))
            fail($sformatf("COEF12 0x%04h after %s %0.1f ns after the start byte, expected the reset value",
                           value, reset_name(kind), after));
          if (kind == 1 && write && value != old && value != sent)
            fail($sformatf("COEF12 0x%04h after a write of 0x%04h cut %0.1f ns after byte 4 (was 0x%04h)",
                           value, sent, after, old));
          if (kind == 1 && write && reply.answered && reply.status == RS_DONE && value != sent)
            fail($sformatf("write answered done, COEF12 0x%04h, sent 0x%04h", value, sent));
          if (kind == 1 && value == sent)
            counts[3]++;
          reg_read(REG_STATUS, status);
          if (status != 16'h0000)
            fail($sformatf("STATUS 0x%04h after %s", status, reset_name(kind)));
        end
        group_close($sformatf("48 clk cycles from the start byte: %0d done, %0d core in reset, %0d cut%s",
                              counts[0], counts[1], counts[2],
                              (kind == 1 && write) ? $sformatf(", %0d performed", counts[3]) : ""));
      end
    end
  endtask

  // ---- random_start: resets at the minimum length from a random state ----
  task automatic run_random_start();
    reply_t      reply;
    logic [15:0] delay;
    logic [15:0] scale;
    logic [15:0] replay;
    real         gap;

    // Every flop and memory starts at random (+verilator+rand+reset+2). The
    // design's assertions carry no reset term, so they are held off until
    // both resets have acted.
    $assertoff;
    bench_clean(600.0e3);
    case_settings("");
    ingress_reset();
    group_open("both resets from a random start");
    #(4 * RING_PERIOD);
    gap = real'($urandom % 2000) / 10.0;
    armed = 1'b1;
    if (seed[0])
      reset_pulses(0.0, gap);
    else
      reset_pulses(gap, 0.0);
    $asserton;
    wait_ring_ready();
    repeat (4)
      @(posedge ring_clk);
    check_defaults("after a random start");
    ring_access(1'b0, REG_ID, 16'h0000, 8'h03, 1'b0, 1'b1, reply);
    group_close($sformatf("%s first, the other %0.1f ns later", seed[0] ? "rst_n" : "ring_rst_n", gap));

    group_open("channelizer after a random start");
    drv_noise = 1'b1;
    stream_sync(2);
    wait_a_frames(12);
    drv_noise = 1'b0;
    chn_drain();
    group_close("");

    group_open("rst_n alone from a random state");
    random_state(delay, scale, replay);
    drv_noise = 1'b1;
    stream_sync(2);
    wait_a_frames(6);
    reg_write(REG_CONTROL, 16'h0001);
    repeat ($urandom % 400)
      @(negedge clk);
    pulse_reset(0, RESET_NS);
    wait_after_reset();
    first_access(0, "from a random state", 1'b0);
    check_defaults("after rst_n from a random state");
    group_close("");

    group_open("ring_rst_n alone from a random state");
    random_state(delay, scale, replay);
    stream_sync(2);
    wait_a_frames(6);
    reg_write(REG_CONTROL, 16'h0001);
    fork
      ring_access(1'b0, REG_ID, 16'h0000, 8'h00, 1'b0, 1'b0, reply);
      begin
        wait (ring_in_frame == 1'b1);
        #(real'($urandom % 500));
        pulse_reset(1, RESET_NS);
      end
    join
    wait_after_reset();
    first_access(1, "from a random state", 1'b0);
    reg_expect(REG_DELAY, delay, "DELAY kept by ring_rst_n");
    reg_expect(REG_SCALE, scale, "SCALE kept by ring_rst_n");
    reg_expect(REG_REPLAY, replay, "REPLAY kept by ring_rst_n");
    for (int j = 0; j < 32; j++)
      reg_expect(REG_COEF + 8'(j), 16'(ref_coefs[j]), $sformatf("COEF%0d kept by ring_rst_n", j));
    status_expect(16'h0003, 16'hFF3F, "dwell still running after ring_rst_n");
    drv_noise = 1'b0;
    pulse_reset(2, RESET_NS);
    wait_ring_ready();
    repeat (4)
      @(posedge ring_clk);
    check_defaults("after both resets");
    group_close("");
  endtask

  // ---- ring_late: late and busy answers with a slow core clock, and frames cut upstream ----
  task automatic set_core_period(input real period);
    clk_period = period;
    repeat (4)
      @(posedge clk);
  endtask

  task automatic run_ring_late();
    reply_t      reply;
    byte_queue_t tx_first;
    byte_queue_t tx_second;
    byte_queue_t rx_first;
    byte_queue_t rx_second;
    logic [15:0] sent;
    logic [7:0]  answer;
    int          answers [3];
    real         after;
    real         nominal;
    bench_clean(800.0e3);
    nominal = clk_period;
    start_run("");

    // At a 60 ns core clock an access cannot complete by byte 8
    group_open("late read and write");
    set_core_period(60.0);
    ring_access(1'b0, REG_ID, 16'h0000, 8'h00, 1'b0, 1'b0, reply);
    if (!reply.answered || (reply.status & ~RS_DONE) != RS_LATE || reply.rdata != 16'h0000)
      fail($sformatf("late read: %0d bytes, status 0x%02h data 0x%04h, expected late and 0", reply.length,
                     reply.status, reply.rdata));
    repeat (40)
      @(posedge ring_clk);
    sent = 16'h5A3C;
    ring_access(1'b1, REG_COEF + 8'd5, sent, 8'h00, 1'b0, 1'b0, reply);
    if (!reply.answered || (reply.status & ~RS_DONE) != RS_LATE)
      fail($sformatf("late write: %0d bytes, status 0x%02h, expected late", reply.length, reply.status));
    repeat (40)
      @(posedge ring_clk);
    set_core_period(nominal);
    reg_expect(REG_COEF + 8'd5, sent, "COEF5 after a late write");
    group_close($sformatf("write answered 0x%02h", reply.status));

    // At 300 ns the access of one frame is still open at the next two
    group_open("busy write and read");
    set_core_period(300.0);
    sent = 16'h1234;
    ring_access(1'b1, REG_COEF + 8'd6, sent, 8'h00, 1'b0, 1'b0, reply);
    if (!reply.answered || (reply.status & ~RS_DONE) != RS_LATE)
      fail($sformatf("first write: %0d bytes, status 0x%02h, expected late", reply.length, reply.status));
    ring_access(1'b1, REG_COEF + 8'd7, 16'h4321, 8'h00, 1'b0, 1'b0, reply);
    if (!reply.answered || reply.status != RS_BUSY)
      fail($sformatf("write behind an open access: %0d bytes, status 0x%02h, expected busy alone", reply.length,
                     reply.status));
    ring_access(1'b0, REG_ID, 16'h0000, 8'h00, 1'b0, 1'b0, reply);
    if (!reply.answered || reply.status != RS_BUSY || reply.rdata != 16'h0000)
      fail($sformatf("read behind an open access: %0d bytes, status 0x%02h data 0x%04h, expected busy and 0",
                     reply.length, reply.status, reply.rdata));
    repeat (150)
      @(posedge ring_clk);
    set_core_period(nominal);
    reg_expect(REG_COEF + 8'd6, sent, "COEF6 after a late write");
    reg_expect(REG_COEF + 8'd7, 16'(DEFAULT_COEFS[7]), "COEF7 after a busy write");
    reg_expect(REG_ID, ID_VALUE, "ID after the slow clock");
    group_close("");

    // A frame that ends at its start byte, 4 idle cycles, then a whole frame
    group_open("frames cut upstream");
    answers = '{0, 0, 0};
    for (int trial = 0; trial < 8; trial++) begin
      bit cut_write;
      cut_write = trial[0];
      sent = 16'($urandom) | 16'h0001;
      tx_first = frame_bytes(cut_write, cut_write ? REG_COEF + 8'd8 : REG_ID, sent, cut_write ? 5 : 3);
      tx_second = frame_bytes(!cut_write, cut_write ? REG_ID : REG_COEF + 8'd10, ~sent, 12);
      ring_pair(tx_first, 4 + trial / 4, tx_second, rx_first, rx_second);
      if (rx_first.size() != tx_first.size())
        fail($sformatf("cut frame: %0d bytes out for %0d in", rx_first.size(), tx_first.size()));
      for (int i = 0; i < rx_first.size() && i < tx_first.size(); i++)
        if (rx_first[i] != ((i == 0) ? 8'hFF : tx_first[i]))
          fail($sformatf("cut frame: byte %0d out 0x%02h", i, rx_first[i]));
      answer = pair_answer("frame after a cut frame", !cut_write, tx_second, rx_second, ID_VALUE);
      answers[(answer == RS_DONE) ? 0 : (answer == RS_BUSY) ? 1 : 2]++;
      repeat (10)
        @(posedge ring_clk);
      if (cut_write)
        reg_expect(REG_COEF + 8'd8, sent, "COEF8 after a write in a cut frame");
      else
        reg_expect(REG_COEF + 8'd10, (answer == RS_DONE) ? ~sent : 16'(DEFAULT_COEFS[10]),
                   "COEF10 written after a cut read");
      reg_write(REG_COEF + 8'd10, 16'(DEFAULT_COEFS[10]));
    end
    group_close($sformatf("next frame %0d done, %0d busy", answers[0], answers[1]));

    // The same with rst_n at each clk cycle after the cut frame's byte 4
    group_open("rst_n after a cut write");
    answers = '{0, 0, 0};
    for (int offset = 0; offset < 24; offset++) begin
      sent = 16'($urandom) | 16'h0001;
      tx_first = frame_bytes(1'b1, REG_COEF + 8'd8, sent, 5);
      tx_second = frame_bytes(1'b0, REG_ID, 16'h0000, 12);
      after = real'(offset) * clk_period + real'($urandom % 1000) / 1000.0 * clk_period;
      fork
        ring_pair(tx_first, 4, tx_second, rx_first, rx_second);
        begin
          wait (ring_in_frame == 1'b1);
          repeat (5)
            @(posedge ring_clk);
          #(after);
          pulse_reset(0, RESET_NS);
        end
      join
      wait_after_reset();
      repeat (4)
        @(posedge ring_clk);
      answer = pair_answer($sformatf("read after a cut write, rst_n %0.1f ns after byte 4", after), 1'b0,
                           tx_second, rx_second, ID_VALUE);
      answers[(answer == RS_DONE) ? 0 : (answer == RS_BUSY) ? 1 : 2]++;
      reg_expect(REG_COEF + 8'd8, 16'(DEFAULT_COEFS[8]), "COEF8 after rst_n");
      status_expect(16'h0000, 16'hFFFF, "after rst_n");
    end
    group_close($sformatf("24 clk cycles; next frame %0d done, %0d busy, %0d core in reset", answers[0], answers[1],
                          answers[2]));
  endtask

  // ---- coef_stream: coefficient writes while frames stream ----
  task automatic run_coef_stream();
    longint      start;
    logic [15:0] value;
    int          writes;
    int          checked;
    int          frames_before;
    bench_clean(400.0e3);
    start_run("chan");
    frames_before = chn_frames[0] + chn_frames[1];

    group_open("coefficient writes while frames stream");
    drv_loop = 1'b1;
    stream_start(seed[1], 0);
    wait_a_frames(6);
    writes = 16;
    for (int n = 0; n < writes; n++) begin
      value = 16'($urandom);
      if (n == 0)
        value = 16'h8000;
      coef_tap = (n < 2) ? 31 * n : int'($urandom % 32);
      coef_value = int'($signed(value));
      coef_match = 1'b0;
      coef_pending = 1'b1;
      reg_write_marked(REG_COEF + 8'(coef_tap), value, start);
      repeat (40 + $urandom % 40)
        @(negedge clk);
    end
    drv_loop = 1'b0;
    drv_on = 1'b0;
    chn_drain();
    checked = chn_frames[0] + chn_frames[1] - frames_before - loose_frames;
    if (loose_frames > 4 * writes)
      fail($sformatf("%0d frames in the write windows, at most %0d expected", loose_frames, 4 * writes));
    for (int j = 0; j < 32; j++)
      reg_expect(REG_COEF + 8'(j), 16'(ref_coefs[j]), $sformatf("COEF%0d after the writes", j));
    group_close($sformatf("%0d writes, %0d frames checked, %0d in the write windows", writes, checked,
                          loose_frames));
  endtask

  // ---- drops: LIST_DROPS counts every dropped record and holds at 0xFFFF ----
  task automatic run_drops();
    logic [15:0] value;
    int          want;
    int          dwells;
    bench_clean(45.0e6);
    start_run("");

    // With SCALE 0 every cell of a noise dwell is a record. The first dwell
    // fills the list and drops 256, and each later one drops all 512. The
    // samples stop during each search, which keeps the run short, and the
    // block stays synchronized meanwhile.
    group_open("LIST_DROPS to saturation");
    reg_write(REG_SCALE, 16'h0000);
    det_mode = 0;
    drv_noise = 1'b1;
    stream_sync(2);
    wait_a_frames(4);
    dwells = 130;
    for (int n = 1; n <= dwells; n++) begin
      drv_noise = 1'b1;
      reg_write(REG_CONTROL, 16'h0001);
      status_wait(ST_RINGS_VALID, 1'b1, 20000, "capture end");
      drv_noise = 1'b0;
      status_wait(ST_DWELL_BUSY, 1'b0, 60000, "dwell end");
      reg_read(REG_LIST_DROPS, value);
      want = 512 * n - 256;
      if (want > 16'hFFFF)
        want = 16'hFFFF;
      expect_equal($sformatf("LIST_DROPS after dwell %0d", n), value, want);
    end
    reg_expect(REG_LIST_COUNT, 16'(LIST_DEPTH), "LIST_COUNT with the list full");
    status_expect(16'h0821, 16'hFFFF, "after the dwells");
    group_close($sformatf("%0d dwells, %0d records dropped", dwells, 512 * dwells - 256));

    group_open("LIST_DROPS cleared and the list drained");
    reg_write(REG_LIST_DROPS, 16'hFFFF);
    reg_expect(REG_LIST_DROPS, 16'h0000, "LIST_DROPS after a write");
    drv_noise = 1'b0;
    det_q.delete();
    det_mode = 2;
    repeat (3000)
      @(negedge clk);
    expect_equal("records drained", det_q.size(), LIST_DEPTH);
    reg_expect(REG_LIST_COUNT, 16'h0000, "LIST_COUNT after draining");
    det_q.delete();
    group_close("");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "chan";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    drv_a_odd = seed[0];
    case_settings("");
    ingress_reset();
    for (int p = 0; p < 2; p++) begin
      chn_next[p] = 0;
      chn_last[p] = 0;
      chn_frames[p] = 0;
      chn_vec_frames[p] = 0;
      drv_next[p] = 0;
      stream_clean[p] = 1'b0;
    end
    smp_count = 0;
    chn_count = 0;
    have_chn = 1'b0;
    #1.0;
    $display("RUN   %s seed %d, clk %0.3f ns, ring_clk %0.1f ns offset %0.2f ns", test_name, seed,
             clk_period, RING_PERIOD, ring_offset);

    case (test_name)
      "chan":      run_chan();
      "chan_coef": begin
        run_chan_coef();
        run_coef_stream();
      end
      "dwell":     run_dwell();
      "workload":  run_workload();
      "delays":    run_delays();
      "scale0":    run_scale0();
      "frac":      run_single("frac");
      "resets": begin
        run_resets();
        run_reset_cross();
      end
      "regreset": begin
        run_regreset();
        run_reset_edges();
      end
      "replay":    run_replay();
      "arbiter": begin
        run_arbiter();
        run_ring_late();
      end
      "sat":       run_single("sat");
      "reset_edges":  run_reset_edges();
      "reset_cross":  run_reset_cross();
      "random_start": run_random_start();
      "ring_late":    run_ring_late();
      "coef_stream":  run_coef_stream();
      "drops":        run_drops();
      default:     fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
