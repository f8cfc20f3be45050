// ============================================================================
// caf_ring_node.sv : register ring node, ring side of the crossing
// ============================================================================

module caf_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_frame,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_frame,
  output logic [7:0]  ring_out_data,
  output logic        acc_req,
  output logic        acc_write,
  output logic [7:0]  acc_addr,
  output logic [15:0] acc_wdata,
  input  logic        acc_ack,
  input  logic [15:0] acc_rdata,
  input  logic        core_ready
);

  localparam logic [3:0] LAST_POSITION = 4'd12;
  localparam logic [3:0] WAIT_IDLE     = 4'd15;

  logic [3:0]  position_q;
  logic        addressed_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [7:0]  data_high_q;
  logic        req_q;
  logic        current_q;
  logic        done_q;
  logic        late_q;
  logic        busy_q;
  logic        in_reset_q;
  logic [15:0] read_data_q;
  logic        out_frame_q;
  logic [7:0]  out_data_q;
  logic        write_held_q;
  logic [7:0]  addr_held_q;
  logic [15:0] wdata_held_q;

  logic        ack_sync;
  logic        core_ready_sync;
  logic        forward;
  logic        byte_0;
  logic        byte_1;
  logic        byte_2;
  logic        byte_3;
  logic        byte_8;
  logic        byte_9;
  logic        byte_11;
  logic        start_point;
  logic        open;
  logic        launch;
  logic        complete;
  logic        abort;
  logic        read_frame;
  logic [7:0]  status;
  logic [7:0]  out_data;

  // Crossing inputs
  caf_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acc_ack),
    .q     (ack_sync)
  );

  caf_sync u_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  // Byte position
  // After reset the node waits for an idle cycle, so the tail of a frame cut
  // by the reset is neither decoded nor forwarded.
  assign forward = ring_in_frame & (position_q != WAIT_IDLE);
  assign byte_0  = forward & (position_q == 4'd0);
  assign byte_1  = forward & (position_q == 4'd1);
  assign byte_2  = forward & (position_q == 4'd2);
  assign byte_3  = forward & (position_q == 4'd3);
  assign byte_8  = forward & (position_q == 4'd8);
  assign byte_9  = forward & (position_q == 4'd9);
  assign byte_11 = forward & (position_q == 4'd11);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position_q <= WAIT_IDLE;
    end else if (!ring_in_frame) begin
      position_q <= 4'd0;
    end else if (position_q != WAIT_IDLE && position_q != LAST_POSITION) begin
      position_q <= position_q + 4'd1;
    end
  end

  // Frame header
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      addressed_q <= 1'b0;
      write_q     <= 1'b0;
      address_q   <= 8'h00;
      data_high_q <= 8'h00;
    end else begin
      if (byte_0) begin
        addressed_q <= ring_in_data == 8'h00;
      end
      if (byte_1) begin
        write_q <= ring_in_data[0];
      end
      if (byte_2) begin
        address_q <= ring_in_data;
      end
      if (byte_3) begin
        data_high_q <= ring_in_data;
      end
    end
  end

  // Access start
  // A read starts on byte 2 and a write on byte 4, and only when no earlier
  // access is open, so the held registers never change under the core.
  assign read_frame  = addressed_q & ~write_q;
  assign start_point = addressed_q & forward & (position_q == (write_q ? 4'd4 : 4'd2));
  assign open        = req_q | ack_sync;
  assign launch      = start_point & core_ready_sync & ~open;
  assign complete    = req_q & ack_sync;
  assign abort       = req_q & ~ack_sync & ~core_ready_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      req_q <= 1'b0;
    end else if (launch) begin
      req_q <= 1'b1;
    end else if (complete || abort) begin
      req_q <= 1'b0;
    end
  end

  // Held request values, never reset
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      write_held_q <= write_q;
      addr_held_q  <= write_q ? address_q : ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (launch && write_q) begin
      wdata_held_q <= {data_high_q, ring_in_data};
    end
  end

  // Read data copy
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_data_q <= 16'h0000;
    end else if (complete) begin
      read_data_q <= acc_rdata;
    end
  end

  // Frame status
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      current_q  <= 1'b0;
      done_q     <= 1'b0;
      late_q     <= 1'b0;
      busy_q     <= 1'b0;
      in_reset_q <= 1'b0;
    end else if (byte_0) begin
      current_q  <= 1'b0;
      done_q     <= 1'b0;
      late_q     <= 1'b0;
      busy_q     <= 1'b0;
      in_reset_q <= 1'b0;
    end else begin
      if (launch) begin
        current_q <= 1'b1;
      end
      if (complete && current_q) begin
        done_q <= 1'b1;
      end
      if (byte_8 && current_q && req_q) begin
        late_q <= 1'b1;
      end
      if (start_point && core_ready_sync && open) begin
        busy_q <= 1'b1;
      end
      if ((start_point && !core_ready_sync) || (abort && current_q)) begin
        in_reset_q <= 1'b1;
      end
    end
  end

  assign status = {4'b0000, late_q, busy_q, in_reset_q, done_q};

  // Outgoing byte
  always_comb begin
    out_data = ring_in_data;
    if (!forward) begin
      out_data = 8'h00;
    end else if (byte_0) begin
      out_data = ring_in_data - 8'd1;
    end else if (byte_8 && read_frame) begin
      out_data = done_q ? read_data_q[15:8] : 8'h00;
    end else if (byte_9 && read_frame) begin
      out_data = (done_q && !late_q) ? read_data_q[7:0] : 8'h00;
    end else if (byte_11 && addressed_q) begin
      out_data = status;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_frame_q <= 1'b0;
      out_data_q  <= 8'h00;
    end else begin
      out_frame_q <= forward;
      out_data_q  <= out_data;
    end
  end

  assign ring_out_frame = out_frame_q;
  assign ring_out_data  = out_data_q;
  assign acc_req        = req_q;
  assign acc_write      = write_held_q;
  assign acc_addr       = addr_held_q;
  assign acc_wdata      = wdata_held_q;

endmodule
