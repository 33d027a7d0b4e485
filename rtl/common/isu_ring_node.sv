module isu_ring_node
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_active,
  output logic        reg_access,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata,
  input  logic        reg_error
);

  logic        core_running_ring;
  logic        acknowledge_ring;
  logic        request;
  logic        request_core;
  logic        acknowledge;
  logic        core_armed;
  logic [15:0] read_data;
  logic        read_error;

  logic        hold_valid;
  logic [15:0] hold_data;
  logic        stream_valid;
  logic [15:0] stream_data;
  logic        stream_header;
  logic        stream_for_node;
  logic        frame_open;
  logic        frame_taken;
  logic        frame_write;
  logic [9:0]  frame_addr;
  logic        frame_complete;
  logic        forward_valid;
  logic [15:0] forward_data;

  logic        access_write;
  logic [9:0]  access_addr;
  logic [15:0] access_data;
  logic        handshake_busy;

  logic        response_pending;
  logic [1:0]  response_status;
  logic [15:0] response_data;
  logic        answer_pending;
  logic        answer_error;
  logic [9:0]  answer_addr;
  logic        insert_start;
  logic        insert_second;
  logic        insert_answer;
  logic [15:0] insert_header;
  logic [15:0] insert_data;

  // clock crossings
  isu_sync2 #(.WIDTH(1)) u_sync_core_reset (
    .clk(ring_clk),
    .d(core_rst_n),
    .q(core_running_ring)
  );

  isu_sync2 #(.WIDTH(1)) u_sync_acknowledge (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_ring)
  );

  isu_sync2 #(.WIDTH(1)) u_sync_request (
    .clk(core_clk),
    .d(request),
    .q(request_core)
  );

  // word stream
  // a word that arrives while the node sends its response data waits one
  // cycle in the hold register, and the node stays one word late until its
  // input goes idle
  assign stream_valid = hold_valid | ring_in_valid;
  assign stream_data = hold_valid ? hold_data : ring_in_data;
  assign stream_header = stream_valid & !frame_open;
  assign stream_for_node = stream_header & !stream_data[15] & (stream_data[13:10] == 4'd0);
  assign frame_complete = stream_valid & frame_open & frame_taken & !insert_second;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      hold_valid <= 1'b0;
    end else if (insert_second | hold_valid) begin
      hold_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (insert_second | hold_valid) begin
      hold_data <= ring_in_data;
    end
  end

  // frame tracking
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_open <= 1'b0;
      frame_taken <= 1'b0;
    end else if (!insert_second) begin
      frame_open <= stream_header;
      frame_taken <= stream_for_node;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (stream_for_node & !insert_second) begin
      frame_write <= stream_data[14];
      frame_addr <= stream_data[9:0];
    end
  end

  // forwarding
  assign forward_valid = stream_valid & !stream_for_node & !(frame_open & frame_taken);

  always_comb begin
    forward_data = stream_data;
    if (stream_header & !stream_data[15]) begin
      forward_data[13:10] = stream_data[13:10] - 4'd1;
    end
  end

  // response insertion
  assign insert_start = !insert_second & !hold_valid & !ring_in_valid & (response_pending | answer_pending);

  always_comb begin
    if (response_pending) begin
      insert_header = {1'b1, response_status, 3'b000, access_addr};
    end else begin
      insert_header = {1'b1, answer_error ? isu_pkg::RING_ERROR : isu_pkg::RING_BUSY, 3'b000, answer_addr};
    end
  end

  assign insert_data = (!insert_answer & (response_status == isu_pkg::RING_DATA)) ? response_data : 16'd0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      insert_second <= 1'b0;
      insert_answer <= 1'b0;
    end else begin
      insert_second <= insert_start;
      if (insert_start) begin
        insert_answer <= !response_pending;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else if (insert_start) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= insert_header;
    end else if (insert_second) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= insert_data;
    end else begin
      ring_out_valid <= forward_valid;
      ring_out_data <= forward_data;
    end
  end

  // access start and answers
  assign handshake_busy = request | acknowledge_ring | response_pending;

  always_ff @(posedge ring_clk) begin
    if (frame_complete & core_running_ring & !handshake_busy) begin
      access_write <= frame_write;
      access_addr <= frame_addr;
      access_data <= stream_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      answer_pending <= 1'b0;
    end else if (frame_complete & (!core_running_ring | handshake_busy)) begin
      answer_pending <= 1'b1;
    end else if (insert_second & insert_answer) begin
      answer_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (frame_complete & (!core_running_ring | handshake_busy)) begin
      answer_error <= !core_running_ring;
      answer_addr <= frame_addr;
    end
  end

  // ring side of the handshake
  // an acknowledge that is already back wins over a core reset seen in the
  // same cycle, because the access was carried out before the reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      response_pending <= 1'b0;
    end else if (request & (acknowledge_ring | !core_running_ring)) begin
      request <= 1'b0;
      response_pending <= 1'b1;
    end else if (frame_complete & core_running_ring & !handshake_busy) begin
      request <= 1'b1;
    end else if (insert_second & !insert_answer) begin
      response_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request & acknowledge_ring) begin
      response_data <= read_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request & acknowledge_ring) begin
      if (read_error) begin
        response_status <= isu_pkg::RING_ERROR;
      end else if (access_write) begin
        response_status <= isu_pkg::RING_DONE;
      end else begin
        response_status <= isu_pkg::RING_DATA;
      end
    end else if (request & !core_running_ring) begin
      response_status <= isu_pkg::RING_ERROR;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_active <= 1'b0;
    end else begin
      ring_active <= 1'b1;
    end
  end

  // core side of the handshake
  // after its own reset the core side takes no request until it has seen the
  // request low, so a request left over from before the reset is never served
  assign reg_access = core_armed & request_core & !acknowledge;
  assign reg_write = access_write;
  assign reg_addr = access_addr;
  assign reg_wdata = access_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_core) begin
        core_armed <= 1'b1;
      end
      if (reg_access) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_access) begin
      read_data <= reg_rdata;
      read_error <= reg_error;
    end
  end

endmodule
