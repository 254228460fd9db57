// ============================================================================
// ars_ring_node.sv : register ring node with core handshake
// ============================================================================

module ars_ring_node (
  input  logic        clk_ring,
  input  logic        rst_ring,
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // --------------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_TAKE,
    NODE_REQUEST,
    NODE_RESPOND
  } node_state_t;

  node_state_t state;
  logic [2:0]  position;
  logic        frame_claimed;
  logic [2:0]  send_index;
  logic        request;
  logic        ack_ring;

  logic [1:0]  held_reserved;
  logic        held_write;
  logic        held_error;
  logic [7:0]  held_addr;
  logic [31:0] held_data;

  logic        ack_core;
  logic        error_core;
  logic [31:0] data_core;

  // Byte position within the frame
  logic command_byte;
  logic take_frame;
  logic sending;
  logic swallow;

  assign command_byte = ring_in_valid && (position == 3'd0);
  assign take_frame   = command_byte && !ring_in_data[4] && (ring_in_data[2:0] == 3'd0);
  assign sending      = (state == NODE_RESPOND) && ((send_index != 3'd0) || !ring_in_valid);
  assign swallow      = take_frame || (frame_claimed && (position != 3'd0)) || sending;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      position      <= 3'd0;
      frame_claimed <= 1'b0;
    end else begin
      if (!ring_in_valid || (position == 3'd5)) begin
        position <= 3'd0;
      end else begin
        position <= position + 3'd1;
      end
      if (!ring_in_valid) begin
        frame_claimed <= 1'b0;
      end else if (position == 3'd0) begin
        frame_claimed <= take_frame;
      end
    end
  end

  // Response bytes
  logic [7:0] response_byte;

  always_comb begin
    case (send_index)
      3'd0:    response_byte = {held_reserved, held_error, 1'b1, held_write, 3'd0};
      3'd1:    response_byte = held_addr;
      3'd2:    response_byte = held_data[7:0];
      3'd3:    response_byte = held_data[15:8];
      3'd4:    response_byte = held_data[23:16];
      default: response_byte = held_data[31:24];
    endcase
  end

  // Forwarded bytes, hop counted down on frames still travelling
  logic [7:0] forward_byte;

  always_comb begin
    forward_byte = ring_in_data;
    if (command_byte && !ring_in_data[4]) begin
      forward_byte[2:0] = ring_in_data[2:0] - 3'd1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else if (sending) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= response_byte;
    end else begin
      ring_out_valid <= ring_in_valid && !swallow;
      ring_out_data  <= forward_byte;
    end
  end

  // Frame capture, request and response
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      state      <= NODE_IDLE;
      send_index <= 3'd0;
      request    <= 1'b0;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (take_frame) begin
            state <= NODE_TAKE;
          end
        end
        NODE_TAKE: begin
          if (!ring_in_valid) begin
            state <= NODE_IDLE;
          end else if (position == 3'd5) begin
            state <= NODE_REQUEST;
          end
        end
        NODE_REQUEST: begin
          if (!request && !ack_ring) begin
            request <= 1'b1;
          end
          if (request && ack_ring) begin
            request <= 1'b0;
            state   <= NODE_RESPOND;
          end
        end
        default: begin
          if (sending) begin
            if (send_index == 3'd5) begin
              send_index <= 3'd0;
              state      <= NODE_IDLE;
            end else begin
              send_index <= send_index + 3'd1;
            end
          end
        end
      endcase
    end
  end

  // Held frame, stable while the request is high
  always_ff @(posedge clk_ring) begin
    if ((state == NODE_IDLE) && take_frame) begin
      held_reserved <= ring_in_data[7:6];
      held_write    <= ring_in_data[3];
    end
    if ((state == NODE_TAKE) && ring_in_valid) begin
      case (position)
        3'd1:    held_addr         <= ring_in_data;
        3'd2:    held_data[7:0]    <= ring_in_data;
        3'd3:    held_data[15:8]   <= ring_in_data;
        3'd4:    held_data[23:16]  <= ring_in_data;
        3'd5:    held_data[31:24]  <= ring_in_data;
        default: ;
      endcase
    end
    if ((state == NODE_REQUEST) && request && ack_ring) begin
      held_error <= error_core;
      held_data  <= data_core;
    end
  end

  // The acknowledge synchronizer is left out of the ring reset, so that after
  // a ring reset it shows the core's true acknowledge and the node waits for
  // it to fall before the next request.
  ars_sync_bit u_sync_ack (
    .clk      (clk_ring),
    .rst      (1'b0),
    .in_async (ack_core),
    .out_sync (ack_ring)
  );

  // Ring side out of reset, for the core side's repeated write
  logic ring_running;

  always_ff @(posedge clk_ring) begin
    ring_running <= !rst_ring;
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic request_core;
  logic ring_running_core;
  logic start_core;
  logic repeat_start;
  logic answered;
  logic rewrite;

  // The request synchronizer is left out of the core reset, so that the core
  // side sees the ring side withdraw a request at any time.
  ars_sync_bit u_sync_request (
    .clk      (clk_core),
    .rst      (1'b0),
    .in_async (request),
    .out_sync (request_core)
  );

  ars_sync_bit u_sync_running (
    .clk      (clk_core),
    .rst      (1'b0),
    .in_async (ring_running),
    .out_sync (ring_running_core)
  );

  assign start_core   = request_core && !ack_core && !reg_req && !rewrite;
  assign repeat_start = rewrite && !reg_req;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      reg_req  <= 1'b0;
      ack_core <= 1'b0;
    end else begin
      reg_req <= start_core || repeat_start;
      if (reg_req && !rewrite) begin
        ack_core <= 1'b1;
      end else if (!request_core) begin
        ack_core <= 1'b0;
      end
    end
  end

  // A core reset undoes a write that the core side has already answered,
  // and the ring side may finish the handshake during the reset. Such a
  // write is performed again from the core side's copy of its fields once
  // the reset ends, ahead of the next request and with no acknowledge. The
  // ring reset clears the flag, which gives it its value at power-up.
  always_ff @(posedge clk_core) begin
    if (!ring_running_core) begin
      rewrite <= 1'b0;
    end else if (rst_core) begin
      if (ack_core && reg_write) begin
        rewrite <= 1'b1;
      end
    end else if (reg_req) begin
      rewrite <= 1'b0;
    end
  end

  // Access fields, taken once the request is seen
  always_ff @(posedge clk_core) begin
    if (start_core) begin
      reg_write <= held_write;
      reg_addr  <= held_addr;
      reg_wdata <= held_data;
    end
  end

  // Response, stable until the request falls. A core reset clears the
  // acknowledge while the ring side may still sample the response, and the
  // access is then performed again, so only its first result is kept.
  always_ff @(posedge clk_core) begin
    if (!request_core) begin
      answered <= 1'b0;
    end else if (reg_req && !rewrite) begin
      answered <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reg_req && !answered && !rewrite) begin
      error_core <= reg_error;
      if (reg_error) begin
        data_core <= 32'd0;
      end else if (reg_write) begin
        data_core <= reg_wdata;
      end else begin
        data_core <= reg_rdata;
      end
    end
  end

endmodule
