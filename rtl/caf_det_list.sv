// ============================================================================
// caf_det_list.sv : detection queue in the list SRAM and east stream
// ============================================================================

module caf_det_list (
  input  logic        clk,
  input  logic        rst_n,

  // Records from the CFAR
  input  logic        rec_valid,
  input  logic [63:0] rec_data,

  // East stream
  output logic        det_valid,
  output logic [63:0] det_data,
  input  logic        det_ready,

  // List SRAM
  output logic        list_cs,
  output logic        list_we,
  output logic [7:0]  list_addr,
  output logic [63:0] list_wdata,
  input  logic [63:0] list_rdata,

  // Status
  output logic [8:0]  list_count,
  output logic        evt_list_drop
);

  logic [8:0] write_ptr;
  logic [8:0] read_ptr;
  logic       full;
  logic       write;
  logic       stored;
  logic       room;
  logic       read;
  logic       read1_valid;
  logic       read2_valid;
  logic       accept;
  logic       count_up;
  logic       count_down;
  logic       count_hold;
  logic [8:0] count_plus;
  logic [8:0] count_minus;
  logic [8:0] count_next;

  // --------------------------------------------------------------------------
  // SRAM port
  // --------------------------------------------------------------------------

  // A record takes the port, and the prefetch reads in the free cycles. The
  // queue counts every record from its write to its acceptance east, so a
  // record arriving in the cycle where the 256th one leaves is still dropped.
  assign full   = list_count[8];
  assign write  = rec_valid & ~full;
  assign stored = write_ptr != read_ptr;
  assign read   = ~write & stored & room;

  assign list_cs    = write | read;
  assign list_we    = write;
  assign list_addr  = write ? write_ptr[7:0] : read_ptr[7:0];
  assign list_wdata = rec_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 9'd1;
      end
      if (read) begin
        read_ptr <= read_ptr + 9'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Count and drops
  // --------------------------------------------------------------------------

  assign accept = det_valid & det_ready;

  // det_ready arrives late in the cycle, so both neighbours of the count are
  // formed ahead of it and it only selects. The select is written as an
  // AND-OR so that synthesis does not share one adder between them and put
  // det_ready in front of its carry chain.
  assign count_up   = write & ~accept;
  assign count_down = accept & ~write;
  assign count_hold = ~(count_up | count_down);
  assign count_plus  = list_count + 9'd1;
  assign count_minus = list_count - 9'd1;
  assign count_next  = ({9{count_up}} & count_plus)
                     | ({9{count_down}} & count_minus)
                     | ({9{count_hold}} & list_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_count    <= '0;
      evt_list_drop <= 1'b0;
    end else begin
      evt_list_drop <= rec_valid & full;
      list_count    <= count_next;
    end
  end

  // --------------------------------------------------------------------------
  // East stream
  // --------------------------------------------------------------------------

  // Read data is valid two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= read;
      read2_valid <= read1_valid;
    end
  end

  caf_stream_buffer #(
    .WIDTH (64),
    .DEPTH (3)
  ) u_stream (
    .clk       (clk),
    .rst_n     (rst_n),
    .issue     (read),
    .room      (room),
    .push      (read2_valid),
    .push_data (list_rdata),
    .out_valid (det_valid),
    .out_data  (det_data),
    .out_ready (det_ready)
  );

endmodule
