// ============================================================================
// caf_stream_buffer.sv : east stream output register and prefetch queue
// ============================================================================

module caf_stream_buffer #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,

  // Reads issued upstream, one credit each
  input  logic             issue,
  output logic             room,

  // Read data arriving two cycles after the issue
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  // Stream
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int PTR_BITS    = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS  = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(DEPTH + 2);
  localparam int CREDITS     = DEPTH + 1;

  logic [WIDTH-1:0]       queue [DEPTH];
  logic [PTR_BITS-1:0]    write_ptr;
  logic [PTR_BITS-1:0]    read_ptr;
  logic [COUNT_BITS-1:0]  count;
  logic [CREDIT_BITS-1:0] credit;

  logic accept;
  logic out_open;
  logic queued;
  logic pop;
  logic enqueue;

  // --------------------------------------------------------------------------
  // Flow
  // --------------------------------------------------------------------------

  // out_ready reaches only the output register load, the pointers and the
  // counters. The read issue sees the credit register alone.
  assign accept   = out_valid & out_ready;
  assign out_open = ~out_valid | out_ready;
  assign queued   = count != '0;
  assign pop      = out_open & queued;
  assign enqueue  = push & ~(out_open & ~queued);
  assign room     = credit != '0;

  function automatic logic [PTR_BITS-1:0] next_ptr(input logic [PTR_BITS-1:0] ptr);
    if (ptr == PTR_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  // The slot at write_ptr is always free when data arrives, because the
  // credits cover the output register and every queue slot. It is written
  // even when the data bypasses the queue, which keeps out_ready off its
  // enables.
  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_ptr] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (enqueue) begin
        write_ptr <= next_ptr(write_ptr);
      end
      if (pop) begin
        read_ptr <= next_ptr(read_ptr);
      end
      if (enqueue && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !enqueue) begin
        count <= count - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else if (out_open) begin
      out_valid <= queued | push;
      if (queued) begin
        out_data <= queue[read_ptr];
      end else if (push) begin
        out_data <= push_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= CREDIT_BITS'(CREDITS);
    end else if (issue && !accept) begin
      credit <= credit - 1'b1;
    end else if (accept && !issue) begin
      credit <= credit + 1'b1;
    end
  end

endmodule
