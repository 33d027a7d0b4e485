module isu_tb_host (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         host_req_valid,
  input  logic         host_req_ready,
  output logic [3:0]   host_req_opcode,
  output logic [15:0]  host_req_tag,
  output logic [45:0]  host_req_addr,
  output logic         host_rwd_valid,
  input  logic         host_rwd_ready,
  output logic [3:0]   host_rwd_opcode,
  output logic [15:0]  host_rwd_tag,
  output logic [45:0]  host_rwd_addr,
  output logic [511:0] host_rwd_data,
  output logic         host_rwd_poison,
  output logic [63:0]  host_rwd_seed,
  output logic         host_ndr_ready,
  output logic         host_drs_ready,
  input  logic [63:0]  seed,
  input  int           send_percent,
  input  int           ready_percent,
  input  logic         drs_block,
  input  logic         ndr_block
);

  import isu_model_pkg::*;

  typedef struct {
    logic [45:0] addr;
    logic [15:0] tag;
    logic [63:0] seed;
    logic        poison;
  } request_t;

  request_t read_queue[$];
  request_t write_queue[$];
  request_t read_offered;
  request_t write_offered;
  logic [63:0] random_state = 64'h1;
  logic [63:0] seed_taken = 64'h0;

  initial begin
    host_req_valid = 1'b0;
    host_req_opcode = '0;
    host_req_tag = '0;
    host_req_addr = '0;
    host_rwd_valid = 1'b0;
    host_rwd_opcode = '0;
    host_rwd_tag = '0;
    host_rwd_addr = '0;
    host_rwd_data = '0;
    host_rwd_poison = 1'b0;
    host_rwd_seed = '0;
    host_ndr_ready = 1'b0;
    host_drs_ready = 1'b0;
  end

  function automatic int draw(int range);
    random_state = mix64(random_state);
    return int'(random_state[62:32] % 31'(range));
  endfunction

  function void push_read(logic [45:0] addr, logic [15:0] tag);
    request_t request;
    request.addr = addr;
    request.tag = tag;
    request.seed = '0;
    request.poison = 1'b0;
    read_queue.push_back(request);
  endfunction

  function void push_write(logic [45:0] addr, logic [15:0] tag, logic [63:0] data_seed, logic poison);
    request_t request;
    request.addr = addr;
    request.tag = tag;
    request.seed = data_seed;
    request.poison = poison;
    write_queue.push_back(request);
  endfunction

  function int queued();
    return read_queue.size() + write_queue.size() + int'(host_req_valid) + int'(host_rwd_valid);
  endfunction

  // valid and payload hold until the transfer
  always @(posedge core_clk) begin
    if (seed != seed_taken) begin
      seed_taken = seed;
      random_state = mix64(seed ^ 64'h686f_7374);
    end

    // an offer still open when the core reset falls is taken back
    if (host_req_valid && host_req_ready) begin
      host_req_valid <= 1'b0;
    end else if (host_req_valid && !core_rst_n) begin
      host_req_valid <= 1'b0;
      read_queue.push_front(read_offered);
    end
    if (core_rst_n && !(host_req_valid && !host_req_ready) && read_queue.size() > 0 && draw(100) < send_percent) begin
      read_offered = read_queue.pop_front();
      host_req_valid <= 1'b1;
      host_req_addr <= read_offered.addr;
      host_req_tag <= read_offered.tag;
      host_req_opcode <= 4'(draw(16));
    end

    if (host_rwd_valid && host_rwd_ready) begin
      host_rwd_valid <= 1'b0;
    end else if (host_rwd_valid && !core_rst_n) begin
      host_rwd_valid <= 1'b0;
      write_queue.push_front(write_offered);
    end
    if (core_rst_n && !(host_rwd_valid && !host_rwd_ready) && write_queue.size() > 0 && draw(100) < send_percent) begin
      write_offered = write_queue.pop_front();
      host_rwd_valid <= 1'b1;
      host_rwd_addr <= write_offered.addr;
      host_rwd_tag <= write_offered.tag;
      host_rwd_opcode <= 4'(draw(16));
      host_rwd_data <= line_data(write_offered.seed);
      host_rwd_poison <= write_offered.poison;
      host_rwd_seed <= write_offered.seed;
    end

    host_drs_ready <= !drs_block && draw(100) < ready_percent;
    host_ndr_ready <= !ndr_block && draw(100) < ready_percent;
  end

endmodule
