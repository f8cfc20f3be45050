// ============================================================================
// caf_ring_writer_tb.sv : ring writer start frames across the number wrap
// ============================================================================

`timescale 1ns / 1ps

module caf_ring_writer_tb;

  localparam longint WRAP       = 64'd1 << 29;
  localparam longint TOP        = WRAP - 1;
  localparam longint MID        = WRAP / 2;
  localparam longint NONE       = -1;
  localparam int     WORDS_A    = 192;
  localparam int     WORDS_B    = 255;
  localparam int     SPACING    = 16;
  localparam int     PRE_SLOTS  = 4;
  localparam int     FIRST_SLOT = 4;
  localparam int     STEP_LIMIT = 12000;
  localparam int     TAIL       = 40;

  // ==========================================================================
  // Clock and design
  // ==========================================================================

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic         rst_n = 1'b0;
  logic         frm_valid = 1'b0;
  logic         frm_path = 1'b0;
  logic [28:0]  frm_number = '0;
  logic [191:0] frm_bins = '0;
  logic         frm_resync = 1'b0;
  logic         cap_start_pulse = 1'b0;
  logic [11:0]  cap_delay = '0;
  wire          cap_busy;
  wire          cap_done_pulse;
  wire          cap_abort_pulse;
  wire  [31:0]  cap_timestamp;
  wire          wa_en;
  wire  [7:0]   wa_addr;
  wire  [63:0]  wa_data0;
  wire  [63:0]  wa_data1;
  wire          wb_en;
  wire  [7:0]   wb_addr;
  wire  [63:0]  wb_data0;
  wire  [63:0]  wb_data1;

  caf_ring_writer dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .frm_valid       (frm_valid),
    .frm_path        (frm_path),
    .frm_number      (frm_number),
    .frm_bins        (frm_bins),
    .frm_resync      (frm_resync),
    .cap_start_pulse (cap_start_pulse),
    .cap_delay       (cap_delay),
    .cap_busy        (cap_busy),
    .cap_done_pulse  (cap_done_pulse),
    .cap_abort_pulse (cap_abort_pulse),
    .cap_timestamp   (cap_timestamp),
    .wa_en           (wa_en),
    .wa_addr         (wa_addr),
    .wa_data0        (wa_data0),
    .wa_data1        (wa_data1),
    .wb_en           (wb_en),
    .wb_addr         (wb_addr),
    .wb_data0        (wb_data0),
    .wb_data1        (wb_data1)
  );

  // ==========================================================================
  // Frame contents
  // ==========================================================================

  // Every channel carries part of the frame number, so a ring word names its
  // frame. Bins are multiples of 16, which the 8-bit requantization keeps.
  function automatic logic [15:0] channel_code(input longint number, input logic path, input int channel);
    logic [28:0] value;
    logic [15:0] code;
    value = 29'(number);
    case (channel % 4)
      0:       code = value[15:0];
      1:       code = {path, 2'b00, value[28:16]};
      2:       code = ~value[15:0];
      default: code = {~path, 2'b11, ~value[28:16]};
    endcase
    if (channel >= 4) begin
      code = code ^ 16'h5A3C;
    end
    return code;
  endfunction

  function automatic logic [191:0] frame_bins(input longint number, input logic path);
    logic [191:0] contents;
    logic [15:0]  code;
    for (int c = 0; c < 8; c++) begin
      code = channel_code(number, path, c);
      contents[24*c+12 +: 12] = {code[15:8], 4'h0};
      contents[24*c +: 12]    = {code[7:0], 4'h0};
    end
    return contents;
  endfunction

  // Bit b of channel 4s + k is bit 4b + k of word s
  function automatic logic [63:0] ring_word(input longint number, input logic path, input int half);
    logic [63:0] word;
    logic [15:0] code;
    for (int k = 0; k < 4; k++) begin
      code = channel_code(number, path, 4 * half + k);
      for (int b = 0; b < 16; b++) begin
        word[4*b+k] = code[b];
      end
    end
    return word;
  endfunction

  function automatic longint word_number(input logic [63:0] word);
    logic [15:0] low;
    logic [15:0] high;
    for (int b = 0; b < 16; b++) begin
      low[b]  = word[4*b];
      high[b] = word[4*b+1];
    end
    return longint'({high[12:0], low});
  endfunction

  function automatic longint modulo(input longint number);
    return number & TOP;
  endfunction

  // ==========================================================================
  // One capture
  // ==========================================================================

  int cases  = 0;
  int misses = 0;

  // Paths are given by their last frame before the start (NONE: none since
  // the sync) and the number of their first frame after it. The lead path's
  // frames start at FIRST_SLOT, the other's a few cycles later, and the start
  // pulse comes with the lead path's first frame after PRE_SLOTS, or one cycle
  // before it.
  task automatic run_case(input string name, input int delay, input bit resync,
                          input longint last_a, input longint last_b,
                          input longint next_a, input longint next_b,
                          input longint intended_base);
    bit          lead_b;
    bit          pulse_on_frame;
    int          phase;
    int          pre_a;
    int          pre_b;
    int          pulse;
    int          done_step;
    longint      delivered_a;
    longint      delivered_b;
    longint      base;
    longint      start_a;
    longint      start_b;
    logic [31:0] timestamp;
    longint      bus_number [int];
    bit          bus_path [int];
    longint      ring_a [256];
    longint      ring_b [256];
    int          write_addr_a [$];
    longint      write_number_a [$];
    int          write_addr_b [$];
    longint      write_number_b [$];
    string       detail;
    string       first_timestamp_miss;
    string       first_write_miss;

    lead_b               = cases % 2 == 1;
    pulse_on_frame       = (cases / 2) % 2 == 0;
    phase                = 1 + (cases * 5) % 14;
    pre_a                = last_a == NONE ? 0 : (last_a + 1 < PRE_SLOTS ? int'(last_a + 1) : PRE_SLOTS);
    pre_b                = last_b == NONE ? 0 : (last_b + 1 < PRE_SLOTS ? int'(last_b + 1) : PRE_SLOTS);
    pulse                = FIRST_SLOT + SPACING * PRE_SLOTS - (pulse_on_frame ? 0 : 1);
    done_step            = -1;
    delivered_a          = NONE;
    delivered_b          = NONE;
    detail               = "";
    first_timestamp_miss = "";
    first_write_miss     = "";
    for (int n = 0; n < 256; n++) begin
      ring_a[n] = -2;
      ring_b[n] = -2;
    end
    cases++;

    // Reset
    @(negedge clk);
    rst_n           = 1'b0;
    frm_valid       = 1'b0;
    frm_resync      = 1'b0;
    cap_start_pulse = 1'b0;
    cap_delay       = 12'(delay);
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // Inputs are set at the falling edge for the next rising edge. The
    // outputs read at the same falling edge belong to the same cycle.
    for (int step = 0; step < STEP_LIMIT; step++) begin
      int     slot;
      int     offset;
      bit     path;
      bit     send;
      longint number;

      // Writes of this cycle, from the frame on the bus in the last one
      if (wa_en || wb_en) begin
        path = wb_en;
        if (wa_en && wb_en) begin
          first_write_miss = first_write_miss == "" ? "A and B written in one cycle" : first_write_miss;
        end else if (!bus_number.exists(step - 1) || bus_path[step-1] != path) begin
          first_write_miss = first_write_miss == "" ? $sformatf("%s write in cycle %0d with no such frame before it",
                                                                path ? "B" : "A", step) : first_write_miss;
        end else begin
          number = bus_number[step-1];
          if (!path) begin
            if (wa_data0 != ring_word(number, 1'b0, 0) || wa_data1 != ring_word(number, 1'b0, 1)) begin
              first_write_miss = first_write_miss == "" ? $sformatf("A word %0d from frame 0x%0h holds frame 0x%0h",
                                                                    wa_addr, modulo(number), word_number(wa_data0))
                                                        : first_write_miss;
            end
            write_addr_a.push_back(int'(wa_addr));
            write_number_a.push_back(number);
            ring_a[wa_addr] = number;
          end else begin
            if (wb_data0 != ring_word(number, 1'b1, 0) || wb_data1 != ring_word(number, 1'b1, 1)) begin
              first_write_miss = first_write_miss == "" ? $sformatf("B word %0d from frame 0x%0h holds frame 0x%0h",
                                                                    wb_addr, modulo(number), word_number(wb_data0))
                                                        : first_write_miss;
            end
            write_addr_b.push_back(int'(wb_addr));
            write_number_b.push_back(number);
            ring_b[wb_addr] = number;
          end
          if (done_step >= 0) begin
            first_write_miss = first_write_miss == "" ? $sformatf("%s word %0d written after the capture completed",
                                                                  path ? "B" : "A", path ? wb_addr : wa_addr)
                                                      : first_write_miss;
          end
        end
      end

      // Timestamp from the third cycle after the start on
      if (step == pulse + 1) begin
        base      = (delivered_a > delivered_b ? delivered_a : delivered_b) + 1;
        start_a   = delay >= 32 ? base : base + 32 - delay;
        start_b   = delay >= 32 ? base + delay - 32 : base;
        timestamp = 32'(start_a * 8);
      end
      if (step >= pulse + 3 && first_timestamp_miss == ""
          && cap_timestamp != timestamp) begin
        first_timestamp_miss = $sformatf("timestamp 0x%08h in cycle %0d after the start, expected 0x%08h",
                                         cap_timestamp, step - pulse, timestamp);
      end

      if (cap_done_pulse && done_step < 0) begin
        done_step = step;
      end
      if (done_step >= 0 && step >= done_step + TAIL) begin
        break;
      end

      // Inputs of this cycle
      frm_valid       = 1'b0;
      frm_resync      = resync && step == 0;
      cap_start_pulse = step == pulse;
      send            = 1'b0;
      path            = 1'b0;
      number          = 0;
      for (int p = 0; p < 2; p++) begin
        offset = (p == 1) == lead_b ? 0 : phase;
        if (step >= FIRST_SLOT + offset && (step - FIRST_SLOT - offset) % SPACING == 0) begin
          slot = (step - FIRST_SLOT - offset) / SPACING;
          if (slot < PRE_SLOTS) begin
            if (slot >= PRE_SLOTS - (p == 0 ? pre_a : pre_b)) begin
              send   = 1'b1;
              path   = p == 1;
              number = (p == 0 ? last_a : last_b) - (PRE_SLOTS - 1 - slot);
            end
          end else begin
            send   = 1'b1;
            path   = p == 1;
            number = (p == 0 ? next_a : next_b) + (slot - PRE_SLOTS);
          end
        end
      end
      if (send) begin
        frm_valid        = 1'b1;
        frm_path         = path;
        frm_number       = 29'(number);
        frm_bins         = frame_bins(number, path);
        bus_number[step] = number;
        bus_path[step]   = path;
        if (step < pulse) begin
          if (path) begin
            delivered_b = number;
          end else begin
            delivered_a = number;
          end
        end
      end

      @(negedge clk);
    end

    frm_valid       = 1'b0;
    frm_resync      = 1'b0;
    cap_start_pulse = 1'b0;

    // Checks
    if (base != intended_base) begin
      detail = {detail, $sformatf("; bench built base 0x%0h, not 0x%0h", modulo(base), modulo(intended_base))};
    end
    if (done_step < 0) begin
      detail = {detail, $sformatf("; no capture done in %0d cycles (A words %0d, B words %0d)",
                                  STEP_LIMIT, write_addr_a.size(), write_addr_b.size())};
    end
    if (modulo((delay >= 32 ? ring_a[0] : ring_b[0])) != modulo(base)) begin
      detail = {detail, $sformatf("; base 0x%0h, expected 0x%0h",
                                  modulo(delay >= 32 ? ring_a[0] : ring_b[0]), modulo(base))};
    end
    if (modulo(ring_a[0]) != modulo(start_a)) begin
      detail = {detail, $sformatf("; A starts at 0x%0h, expected 0x%0h", modulo(ring_a[0]), modulo(start_a))};
    end
    if (modulo(ring_b[0]) != modulo(start_b)) begin
      detail = {detail, $sformatf("; B starts at 0x%0h, expected 0x%0h", modulo(ring_b[0]), modulo(start_b))};
    end
    detail = {detail, order_miss("A", write_addr_a, write_number_a, start_a, WORDS_A)};
    detail = {detail, order_miss("B", write_addr_b, write_number_b, start_b, WORDS_B)};
    for (int n = 0; n < WORDS_A; n++) begin
      if (ring_a[n] != start_a + n) begin
        detail = {detail, $sformatf("; A word %0d holds frame 0x%0h, expected 0x%0h",
                                    n, modulo(ring_a[n]), modulo(start_a + n))};
        break;
      end
    end
    for (int n = 0; n < WORDS_B; n++) begin
      if (ring_b[n] != start_b + n) begin
        detail = {detail, $sformatf("; B word %0d holds frame 0x%0h, expected 0x%0h",
                                    n, modulo(ring_b[n]), modulo(start_b + n))};
        break;
      end
    end
    if (first_timestamp_miss != "") begin
      detail = {detail, "; ", first_timestamp_miss};
    end
    if (first_write_miss != "") begin
      detail = {detail, "; ", first_write_miss};
    end

    if (detail == "") begin
      $display("case %s PASS", name);
    end else begin
      misses++;
      $display("case %s MISS: %s", name, detail.substr(2, detail.len() - 1));
    end
  endtask

  // Writes at word 0 before the start frame are overwritten, then every
  // word follows once, in order, with the next frame of the path.
  function automatic string order_miss(input string ring, input int addr [$], input longint number [$],
                                       input longint start, input int words);
    int first;
    first = 0;
    while (first < addr.size() && addr[first] == 0 && number[first] != start) begin
      if (number[first] > start) begin
        return $sformatf("; %s word 0 written with frame 0x%0h after the start frame 0x%0h",
                         ring, modulo(number[first]), modulo(start));
      end
      first++;
    end
    if (addr.size() - first != words) begin
      return $sformatf("; %s ring written %0d times from its start frame, expected %0d",
                       ring, addr.size() - first, words);
    end
    for (int n = 0; n < words; n++) begin
      if (addr[first+n] != n || number[first+n] != start + n) begin
        return $sformatf("; %s write %0d went to word %0d with frame 0x%0h, expected word %0d with 0x%0h",
                         ring, n, addr[first+n], modulo(number[first+n]), n, modulo(start + n));
      end
    end
    return "";
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    int      delays [4] = '{0, 31, 32, 128};
    longint  starts [4] = '{TOP - 1, TOP, WRAP, WRAP + 1};
    string   places [4] = '{"below_top", "at_top", "at_zero", "at_one"};
    longint  base;
    longint  last_a;
    longint  last_b;
    int      variant;

    // Start of A or B on each side of the wrap
    variant = 0;
    foreach (delays[d]) begin
      for (int p = 0; p < 2; p++) begin
        foreach (starts[s]) begin
          if (p == 0) begin
            base = starts[s] - (delays[d] >= 32 ? 0 : 32 - delays[d]);
          end else begin
            base = starts[s] - (delays[d] >= 32 ? delays[d] - 32 : 0);
          end
          last_a = base - (variant % 3 == 2 ? 2 : 1);
          last_b = base - (variant % 3 == 1 ? 3 : 1);
          run_case($sformatf("d%0d_%s_start_%s", delays[d], p == 0 ? "a" : "b", places[s]),
                   delays[d], 1'b0, last_a, last_b, last_a + 1, last_b + 1, base);
          variant++;
        end
      end
    end

    // No frame since the sync on one path or both
    run_case("sync_no_frames", 32, 1'b1, NONE, NONE, 0, 0, 0);
    run_case("sync_a_frames_only", 32, 1'b1, 3, NONE, 4, 2, 4);
    run_case("sync_b_frames_only", 0, 1'b1, NONE, 3, 2, 4, 4);
    run_case("sync_a_top_b_none", 32, 1'b1, TOP, NONE, WRAP, WRAP - 2, WRAP);
    run_case("sync_b_top_a_none", 128, 1'b1, NONE, TOP, WRAP - 2, WRAP, WRAP);

    // Newer path across the wrap and across the sign bit
    run_case("a_newer_at_wrap", 32, 1'b0, WRAP, TOP, WRAP + 1, WRAP, WRAP + 1);
    run_case("b_newer_at_wrap", 32, 1'b0, TOP, WRAP, WRAP, WRAP + 1, WRAP + 1);
    run_case("a_newer_at_middle", 32, 1'b0, MID, MID - 1, MID + 1, MID, MID + 1);
    run_case("b_newer_at_middle", 32, 1'b0, MID - 1, MID, MID, MID + 1, MID + 1);

    if (misses == 0) begin
      $display("verdict PASS %0d of %0d cases", cases, cases);
    end else begin
      $display("verdict MISS %0d of %0d cases", misses, cases);
    end
    $finish(0);
  end

endmodule
