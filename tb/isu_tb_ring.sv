module isu_tb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_ready,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  // access outcomes beyond the four ring status codes
  localparam int NO_NODE = 4;
  localparam int ABANDONED = 5;
  localparam int TIMEOUT = 6;

  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
  } frame_t;

  frame_t frames[$];
  bit header_seen = 1'b0;
  logic [15:0] header_word = '0;
  int expected = 0;
  int accesses = 0;
  int busy_answers = 0;
  int error_answers = 0;
  int stray_frames = 0;

  // words change 1 ns after the clock edge, because Verilator lets a flop
  // with an enable take a word that a task writes at the same edge
  logic        offer_valid = 1'b0;
  logic [15:0] offer_data = '0;

  assign #1 ring_in_valid = offer_valid;
  assign #1 ring_in_data = offer_data;

  // ring_out has no ready, so every word is taken here; a ring reset may
  // cut a frame that is on its way out
  always @(posedge ring_clk) begin
    if (!ring_in_ready || !ring_rst_n) begin
      frames.delete();
      header_seen <= 1'b0;
    end else if (ring_out_valid) begin
      if (header_seen) begin
        frames.push_back('{header: header_word, data: ring_out_data});
        header_seen <= 1'b0;
        if (expected == 0) begin
          stray_frames++;
          $error("ring: frame %h %h left ring_out with no access outstanding", header_word, ring_out_data);
        end
      end else begin
        header_word <= ring_out_data;
        header_seen <= 1'b1;
      end
    end else if (header_seen) begin
      $error("ring: header %h left ring_out without its data word", header_word);
      header_seen <= 1'b0;
    end
  end

  function automatic logic [15:0] request_header(int hops, bit write, logic [9:0] address);
    return {1'b0, write, 4'(hops), address};
  endfunction

  // send one frame; eager offers the header while ring_in_ready is low
  task automatic send_frame(logic [15:0] header, logic [15:0] data, bit eager, bit broken, output bit sent);
    sent = 1'b0;
    if (eager) begin
      offer_valid <= 1'b1;
      offer_data <= header;
      do begin
        @(posedge ring_clk);
      end while (!ring_in_ready);
    end else begin
      do begin
        @(posedge ring_clk);
      end while (!ring_in_ready);
      offer_valid <= 1'b1;
      offer_data <= header;
      @(posedge ring_clk);
      if (!ring_in_ready) begin
        offer_valid <= 1'b0;
        return;
      end
    end
    if (broken) begin
      offer_valid <= 1'b0;
      offer_data <= '0;
      sent = 1'b1;
      return;
    end
    offer_data <= data;
    @(posedge ring_clk);
    offer_valid <= 1'b0;
    offer_data <= '0;
    sent = ring_in_ready;
  endtask

  // wait for the answer to a frame: a response or the returned request
  task automatic receive(int hops, bit write, logic [9:0] address, output int status, output logic [15:0] data);
    data = '0;
    for (int t = 0; t < 400; t++) begin
      if (!ring_in_ready) begin
        status = ABANDONED;
        return;
      end
      if (frames.size() > 0) begin
        frame_t frame;
        frame = frames.pop_front();
        data = frame.data;
        if (frame.header[15]) begin
          status = int'(frame.header[14:13]);
          if (frame.header[12:10] != 3'b0 || frame.header[9:0] != address) begin
            $error("ring: response header %h does not answer address %h", frame.header, address);
          end
          if (status != 1 && frame.data != 16'h0) begin
            $error("ring: response with status %0d carries data %h", status, frame.data);
          end
        end else begin
          status = NO_NODE;
          if (frame.header != request_header(hops - 9, write, address)) begin
            $error("ring: returned request %h, expected %h", frame.header, request_header(hops - 9, write, address));
          end
        end
        if (status == 2) busy_answers++;
        if (status == 3) error_answers++;
        return;
      end
      @(posedge ring_clk);
    end
    status = TIMEOUT;
    $error("ring: no answer to an access of hops %0d address %h", hops, address);
  endtask

  task automatic access(int hops, bit write, logic [9:0] address, logic [15:0] data, bit eager,
                        output int status, output logic [15:0] read_data);
    bit sent;
    read_data = '0;
    expected = 1;
    accesses++;
    send_frame(request_header(hops, write, address), write ? data : 16'h0, eager, 1'b0, sent);
    if (!sent) begin
      status = ABANDONED;
    end else begin
      receive(hops, write, address, status, read_data);
    end
    expected = 0;
  endtask

  // two writes a given number of idle cycles apart, outside the master's
  // rule, to provoke busy
  task automatic access_pair(int hops, logic [9:0] first_address, logic [15:0] first_data,
                             logic [9:0] second_address, logic [15:0] second_data, int gap,
                             output int first_status, output int second_status);
    int status;
    first_status = TIMEOUT;
    second_status = TIMEOUT;
    expected = 2;
    accesses += 2;
    do begin
      @(posedge ring_clk);
    end while (!ring_in_ready);
    offer_valid <= 1'b1;
    offer_data <= request_header(hops, 1'b1, first_address);
    @(posedge ring_clk);
    offer_data <= first_data;
    @(posedge ring_clk);
    if (gap > 0) begin
      offer_valid <= 1'b0;
      offer_data <= '0;
      repeat (gap) @(posedge ring_clk);
      offer_valid <= 1'b1;
    end
    offer_data <= request_header(hops, 1'b1, second_address);
    @(posedge ring_clk);
    offer_data <= second_data;
    @(posedge ring_clk);
    offer_valid <= 1'b0;
    offer_data <= '0;
    for (int answer = 0; answer < 2; answer++) begin
      for (int t = 0; t < 400 && frames.size() == 0; t++) begin
        @(posedge ring_clk);
      end
      if (frames.size() == 0) begin
        $error("ring: an answer of a back-to-back pair is missing");
        break;
      end
      status = int'(frames[0].header[14:13]);
      if (frames[0].header[9:0] == first_address) begin
        first_status = status;
      end else if (frames[0].header[9:0] == second_address) begin
        second_status = status;
      end else begin
        $error("ring: answer %h matches neither access of a pair", frames[0].header);
      end
      if (status == 2) busy_answers++;
      void'(frames.pop_front());
    end
    expected = 0;
  endtask

  // a header followed by an idle cycle, which no node may answer
  task automatic broken_frame(int hops, bit write, logic [9:0] address);
    bit sent;
    expected = 0;
    send_frame(request_header(hops, write, address), 16'h0, 1'b0, 1'b1, sent);
    repeat (40) @(posedge ring_clk);
  endtask

endmodule
