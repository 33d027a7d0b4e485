`timescale 1ns/1ps

module isu_tb;

  import isu_pkg::*;
  import isu_model_pkg::*;

  localparam int RING_NO_NODE = 4;
  localparam int RING_ABANDONED = 5;

  // run settings
  string test_name = "random";
  logic [63:0] test_seed = 64'd1;
  real core_period = 1.25;
  real ring_period = 10.0;
  real ring_offset = 3.3;
  longint watchdog_cycles = 80000;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // host ports
  logic         host_req_valid;
  logic         host_req_ready;
  logic [3:0]   host_req_opcode;
  logic [15:0]  host_req_tag;
  logic [45:0]  host_req_addr;
  logic         host_rwd_valid;
  logic         host_rwd_ready;
  logic [3:0]   host_rwd_opcode;
  logic [15:0]  host_rwd_tag;
  logic [45:0]  host_rwd_addr;
  logic [511:0] host_rwd_data;
  logic         host_rwd_poison;
  logic [63:0]  host_rwd_seed;
  logic         host_ndr_valid;
  logic         host_ndr_ready;
  logic [2:0]   host_ndr_opcode;
  logic [15:0]  host_ndr_tag;
  logic         host_drs_valid;
  logic         host_drs_ready;
  logic [2:0]   host_drs_opcode;
  logic [15:0]  host_drs_tag;
  logic [511:0] host_drs_data;
  logic         host_drs_poison;

  // media ports
  logic         media_req_valid [SLICES];
  logic         media_req_ready [SLICES];
  logic         media_req_write [SLICES];
  logic [5:0]   media_req_id [SLICES];
  logic [45:0]  media_req_addr [SLICES];
  logic [511:0] media_req_data [SLICES];
  logic         media_req_poison [SLICES];
  logic         media_rsp_valid [SLICES];
  logic         media_rsp_ready [SLICES];
  logic         media_rsp_write [SLICES];
  logic [5:0]   media_rsp_id [SLICES];
  logic         media_rsp_error [SLICES];
  logic [511:0] media_rsp_data [SLICES];

  // ring ports
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;

  // stimulus settings
  logic [63:0] host_seed = 64'd1;
  int host_send_percent = 100;
  int host_ready_percent = 100;
  logic drs_block = 1'b0;
  logic ndr_block = 1'b0;
  logic [63:0] media_seed [SLICES];
  int media_latency_min [SLICES];
  int media_latency_max [SLICES];
  int media_ready_percent [SLICES];
  logic media_out_of_order [SLICES];
  int media_burst [SLICES];
  logic media_fault [SLICES];
  int media_bad_percent [SLICES];
  logic media_hold [SLICES];
  logic media_scripted [SLICES];
  logic media_block [SLICES];

  isu_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_opcode(host_req_opcode),
    .host_req_tag(host_req_tag),
    .host_req_addr(host_req_addr),
    .host_rwd_valid(host_rwd_valid),
    .host_rwd_ready(host_rwd_ready),
    .host_rwd_opcode(host_rwd_opcode),
    .host_rwd_tag(host_rwd_tag),
    .host_rwd_addr(host_rwd_addr),
    .host_rwd_data(host_rwd_data),
    .host_rwd_poison(host_rwd_poison),
    .host_ndr_valid(host_ndr_valid),
    .host_ndr_ready(host_ndr_ready),
    .host_ndr_opcode(host_ndr_opcode),
    .host_ndr_tag(host_ndr_tag),
    .host_drs_valid(host_drs_valid),
    .host_drs_ready(host_drs_ready),
    .host_drs_opcode(host_drs_opcode),
    .host_drs_tag(host_drs_tag),
    .host_drs_data(host_drs_data),
    .host_drs_poison(host_drs_poison),
    .media0_req_valid(media_req_valid[0]),
    .media0_req_ready(media_req_ready[0]),
    .media0_req_write(media_req_write[0]),
    .media0_req_id(media_req_id[0]),
    .media0_req_addr(media_req_addr[0]),
    .media0_req_data(media_req_data[0]),
    .media0_req_poison(media_req_poison[0]),
    .media0_rsp_valid(media_rsp_valid[0]),
    .media0_rsp_ready(media_rsp_ready[0]),
    .media0_rsp_write(media_rsp_write[0]),
    .media0_rsp_id(media_rsp_id[0]),
    .media0_rsp_error(media_rsp_error[0]),
    .media0_rsp_data(media_rsp_data[0]),
    .media1_req_valid(media_req_valid[1]),
    .media1_req_ready(media_req_ready[1]),
    .media1_req_write(media_req_write[1]),
    .media1_req_id(media_req_id[1]),
    .media1_req_addr(media_req_addr[1]),
    .media1_req_data(media_req_data[1]),
    .media1_req_poison(media_req_poison[1]),
    .media1_rsp_valid(media_rsp_valid[1]),
    .media1_rsp_ready(media_rsp_ready[1]),
    .media1_rsp_write(media_rsp_write[1]),
    .media1_rsp_id(media_rsp_id[1]),
    .media1_rsp_error(media_rsp_error[1]),
    .media1_rsp_data(media_rsp_data[1]),
    .media2_req_valid(media_req_valid[2]),
    .media2_req_ready(media_req_ready[2]),
    .media2_req_write(media_req_write[2]),
    .media2_req_id(media_req_id[2]),
    .media2_req_addr(media_req_addr[2]),
    .media2_req_data(media_req_data[2]),
    .media2_req_poison(media_req_poison[2]),
    .media2_rsp_valid(media_rsp_valid[2]),
    .media2_rsp_ready(media_rsp_ready[2]),
    .media2_rsp_write(media_rsp_write[2]),
    .media2_rsp_id(media_rsp_id[2]),
    .media2_rsp_error(media_rsp_error[2]),
    .media2_rsp_data(media_rsp_data[2]),
    .media3_req_valid(media_req_valid[3]),
    .media3_req_ready(media_req_ready[3]),
    .media3_req_write(media_req_write[3]),
    .media3_req_id(media_req_id[3]),
    .media3_req_addr(media_req_addr[3]),
    .media3_req_data(media_req_data[3]),
    .media3_req_poison(media_req_poison[3]),
    .media3_rsp_valid(media_rsp_valid[3]),
    .media3_rsp_ready(media_rsp_ready[3]),
    .media3_rsp_write(media_rsp_write[3]),
    .media3_rsp_id(media_rsp_id[3]),
    .media3_rsp_error(media_rsp_error[3]),
    .media3_rsp_data(media_rsp_data[3]),
    .media4_req_valid(media_req_valid[4]),
    .media4_req_ready(media_req_ready[4]),
    .media4_req_write(media_req_write[4]),
    .media4_req_id(media_req_id[4]),
    .media4_req_addr(media_req_addr[4]),
    .media4_req_data(media_req_data[4]),
    .media4_req_poison(media_req_poison[4]),
    .media4_rsp_valid(media_rsp_valid[4]),
    .media4_rsp_ready(media_rsp_ready[4]),
    .media4_rsp_write(media_rsp_write[4]),
    .media4_rsp_id(media_rsp_id[4]),
    .media4_rsp_error(media_rsp_error[4]),
    .media4_rsp_data(media_rsp_data[4]),
    .media5_req_valid(media_req_valid[5]),
    .media5_req_ready(media_req_ready[5]),
    .media5_req_write(media_req_write[5]),
    .media5_req_id(media_req_id[5]),
    .media5_req_addr(media_req_addr[5]),
    .media5_req_data(media_req_data[5]),
    .media5_req_poison(media_req_poison[5]),
    .media5_rsp_valid(media_rsp_valid[5]),
    .media5_rsp_ready(media_rsp_ready[5]),
    .media5_rsp_write(media_rsp_write[5]),
    .media5_rsp_id(media_rsp_id[5]),
    .media5_rsp_error(media_rsp_error[5]),
    .media5_rsp_data(media_rsp_data[5]),
    .media6_req_valid(media_req_valid[6]),
    .media6_req_ready(media_req_ready[6]),
    .media6_req_write(media_req_write[6]),
    .media6_req_id(media_req_id[6]),
    .media6_req_addr(media_req_addr[6]),
    .media6_req_data(media_req_data[6]),
    .media6_req_poison(media_req_poison[6]),
    .media6_rsp_valid(media_rsp_valid[6]),
    .media6_rsp_ready(media_rsp_ready[6]),
    .media6_rsp_write(media_rsp_write[6]),
    .media6_rsp_id(media_rsp_id[6]),
    .media6_rsp_error(media_rsp_error[6]),
    .media6_rsp_data(media_rsp_data[6]),
    .media7_req_valid(media_req_valid[7]),
    .media7_req_ready(media_req_ready[7]),
    .media7_req_write(media_req_write[7]),
    .media7_req_id(media_req_id[7]),
    .media7_req_addr(media_req_addr[7]),
    .media7_req_data(media_req_data[7]),
    .media7_req_poison(media_req_poison[7]),
    .media7_rsp_valid(media_rsp_valid[7]),
    .media7_rsp_ready(media_rsp_ready[7]),
    .media7_rsp_write(media_rsp_write[7]),
    .media7_rsp_id(media_rsp_id[7]),
    .media7_rsp_error(media_rsp_error[7]),
    .media7_rsp_data(media_rsp_data[7]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  isu_tb_host u_host (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_opcode(host_req_opcode),
    .host_req_tag(host_req_tag),
    .host_req_addr(host_req_addr),
    .host_rwd_valid(host_rwd_valid),
    .host_rwd_ready(host_rwd_ready),
    .host_rwd_opcode(host_rwd_opcode),
    .host_rwd_tag(host_rwd_tag),
    .host_rwd_addr(host_rwd_addr),
    .host_rwd_data(host_rwd_data),
    .host_rwd_poison(host_rwd_poison),
    .host_rwd_seed(host_rwd_seed),
    .host_ndr_ready(host_ndr_ready),
    .host_drs_ready(host_drs_ready),
    .seed(host_seed),
    .send_percent(host_send_percent),
    .ready_percent(host_ready_percent),
    .drs_block(drs_block),
    .ndr_block(ndr_block)
  );

  for (genvar c = 0; c < SLICES; c++) begin : channel
    isu_tb_media #(.CHANNEL(c)) u_media (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .req_valid(media_req_valid[c]),
      .req_ready(media_req_ready[c]),
      .req_write(media_req_write[c]),
      .req_id(media_req_id[c]),
      .req_addr(media_req_addr[c]),
      .req_data(media_req_data[c]),
      .req_poison(media_req_poison[c]),
      .rsp_valid(media_rsp_valid[c]),
      .rsp_ready(media_rsp_ready[c]),
      .rsp_write(media_rsp_write[c]),
      .rsp_id(media_rsp_id[c]),
      .rsp_error(media_rsp_error[c]),
      .rsp_data(media_rsp_data[c]),
      .seed(media_seed[c]),
      .latency_min(media_latency_min[c]),
      .latency_max(media_latency_max[c]),
      .ready_percent(media_ready_percent[c]),
      .out_of_order(media_out_of_order[c]),
      .burst(media_burst[c]),
      .fault_enable(media_fault[c]),
      .bad_percent(media_bad_percent[c]),
      .hold_across_reset(media_hold[c]),
      .scripted(media_scripted[c]),
      .request_block(media_block[c])
    );
  end

  isu_tb_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_ready(ring_in_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // scoreboard state
  typedef struct {
    bit          write;
    logic [45:0] addr;
    logic [63:0] seed;
    logic        poison;
    route_t      route;
    longint      accepted;
    int          write_index;
    bit          at_media;
    bit          answered;
    longint      answered_at;
    logic        media_error;
    logic [511:0] media_data;
    bit          loose;
    bit          exact;
    logic [63:0] exact_seed;
  } request_t;

  isu_model model;
  request_t outstanding[logic [15:0]];
  logic [15:0] media_order[logic [49:0]][$];
  logic [15:0] slice_order[SLICES][2][$];
  longint slot_age [SLICES][64];
  longint media_sequence [SLICES];
  int media_answered [SLICES];
  int share_count [SLICES];
  int share_left = 0;
  int share_skip = 0;
  int share_unmapped = 0;
  bit [7:0] share_watch = '0;
  int share_cut = -1;
  longint left_answer [SLICES][2];
  longint held_age [logic [15:0]];
  bit held_checked [logic [15:0]];
  bit held_started [SLICES][2];
  longint held_last [SLICES][2];
  logic [15:0] held_last_tag [SLICES][2];
  int slice_pending [SLICES];
  bit slot_waiting [SLICES][64];
  logic slot_write [SLICES][64];
  logic [15:0] slot_tag [SLICES][64];
  int media_outstanding [SLICES];
  logic [63:0] exact_seed[logic [15:0]];
  logic [15:0] next_tag = 16'h0;
  logic [63:0] random_state = 64'h1;
  longint cycle = 0;
  int errors = 0;
  int accepted_count = 0;
  int completed_count = 0;
  int lost_count = 0;
  int read_completions = 0;
  int poisoned_reads = 0;
  int unmapped_answers = 0;
  int dropped_responses = 0;
  int write_errors = 0;
  int write_completions = 0;
  bit credit_check = 1'b1;
  bit port_watch = 1'b0;
  request_t port_done [logic [15:0]];
  longint port_first_completion = -1;
  longint port_dropped_at = -1;
  bit trace = 1'b0;
  longint window_start = -1;
  longint window_end = -1;
  int window_reads = 0;
  int window_writes = 0;

  // rate probes
  bit accept_record = 1'b0;
  longint accept_cycles[$];
  longint media_sent_at [SLICES][64];
  longint trip_sum = 0;
  int trip_count = 0;
  int trip_min = 0;
  int trip_max = 0;
  int stall_slice = 0;
  longint stall_start = -1;
  longint stall_end = -1;
  int stall_cycles = 0;

  // reset tracking, in edges that saw the pin at its level
  bit core_reset_acted = 1'b0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_last_low = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  int ring_last_low = 0;
  bit request_ready_seen = 1'b0;
  bit write_ready_seen = 1'b0;
  bit check_ready_after_reset = 1'b0;
  int first_accepts_after_reset = 0;

  // latency probes
  bit request_probe = 1'b0;
  longint request_probe_edge = 0;
  int request_probe_slice = 0;
  bit completion_probe = 1'b0;
  longint completion_probe_edge = 0;
  logic completion_probe_write = 1'b0;
  int request_latency_max = 0;
  int completion_latency_max = 0;
  int request_latency_checks = 0;
  int completion_latency_checks = 0;

  function automatic int draw(int range);
    random_state = mix64(random_state);
    return int'(random_state[62:32] % 31'(range));
  endfunction

  function automatic logic [63:0] draw64();
    random_state = mix64(random_state);
    return random_state;
  endfunction

  function void fail(string message);
    errors++;
    $display("ERROR at %t, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  // requests accepted by the host port
  function void accept(bit write, logic [15:0] tag, logic [45:0] addr, logic [63:0] data_seed, logic poison);
    request_t request;
    request.write = write;
    request.addr = addr;
    request.seed = data_seed;
    request.poison = poison;
    request.route = model.route(addr);
    request.accepted = cycle;
    request.write_index = -1;
    request.at_media = 1'b0;
    request.answered = 1'b0;
    request.answered_at = 0;
    request.media_error = 1'b0;
    request.media_data = '0;
    request.loose = !core_rst_n;
    request.exact = exact_seed.exists(tag);
    request.exact_seed = request.exact ? exact_seed[tag] : '0;
    if (request.exact) exact_seed.delete(tag);
    if (outstanding.exists(tag)) begin
      fail($sformatf("bench reused tag %h", tag));
    end
    accepted_count++;
    if (trace) $display("%0d accept tag %h %s line %h: hit %0d mapped %0d decoder %0d slice %0d DPA line %h", cycle, tag,
                        write ? "write" : "read", addr, request.route.hit, request.route.mapped, request.route.decoder,
                        request.route.slice, request.route.line);
    if (!request.loose) begin
      if (request.route.mapped) begin
        media_order[{write, model.line_key(request.route)}].push_back(tag);
        slice_order[request.route.slice][write].push_back(tag);
        slice_pending[request.route.slice]++;
        if (write) begin
          request.write_index = model.write_accepted(request.route, data_seed, poison, cycle);
        end
      end else begin
        model.unmapped_accepted(addr);
      end
    end
    outstanding[tag] = request;
    if (accept_record) accept_cycles.push_back(cycle);
  endfunction

  function void media_request(int c);
    logic [49:0] key;
    logic [15:0] tag;
    key = {media_req_write[c], 3'(c), media_req_addr[c]};
    if (trace) $display("%0d media%0d req id %0d write %0d line %h", cycle, c, media_req_id[c], media_req_write[c], media_req_addr[c]);
    if (!media_order.exists(key) || media_order[key].size() == 0) begin
      if (core_low_edges == 0 && core_high_edges > 8) begin
        fail($sformatf("media%0d %s of DPA line %h, id %0d, answers no host request",
                       c, media_req_write[c] ? "write" : "read", media_req_addr[c], media_req_id[c]));
      end
      return;
    end
    tag = media_order[key].pop_front();

    // one slice sends the requests of one host channel in the order taken;
    // the buffers of the two channels make the order between them free
    if (slice_order[c][media_req_write[c]].size() > 0 && slice_order[c][media_req_write[c]][0] != tag) begin
      fail($sformatf("media%0d sent tag %h ahead of tag %h, which came earlier on the same host channel",
                     c, tag, slice_order[c][media_req_write[c]][0]));
    end
    foreach (slice_order[c][media_req_write[c]][i]) begin
      if (slice_order[c][media_req_write[c]][i] == tag) begin
        slice_order[c][media_req_write[c]].delete(i);
        break;
      end
    end
    if (media_req_write[c]) begin
      if (media_req_data[c] != line_data(outstanding[tag].seed) || media_req_poison[c] != outstanding[tag].poison) begin
        fail($sformatf("media%0d write for tag %h carries wrong data or poison %0d", c, tag, media_req_poison[c]));
      end
    end
    if (int'(media_req_id[c]) >= ENTRIES || slot_waiting[c][media_req_id[c]]) begin
      fail($sformatf("media%0d request reuses id %0d, still waiting", c, media_req_id[c]));
    end
    if (credit_check && media_outstanding[c] >= model.credit_limit(c)) begin
      fail($sformatf("media%0d has %0d requests outstanding, limit %0d", c, media_outstanding[c] + 1, model.credit_limit(c)));
    end
    slot_waiting[c][media_req_id[c]] = 1'b1;
    slot_write[c][media_req_id[c]] = media_req_write[c];
    slot_tag[c][media_req_id[c]] = tag;
    slot_age[c][media_req_id[c]] = media_sequence[c]++;
    media_sent_at[c][media_req_id[c]] = cycle;
    media_outstanding[c]++;
    outstanding[tag].at_media = 1'b1;
  endfunction

  function void media_trip(int trip);
    if (trip_count == 0 || trip < trip_min) trip_min = trip;
    if (trip_count == 0 || trip > trip_max) trip_max = trip;
    trip_sum += trip;
    trip_count++;
  endfunction

  function void media_response(int c);
    logic [5:0] id;
    logic [15:0] tag;
    id = media_rsp_id[c];
    if (int'(id) < ENTRIES && slot_waiting[c][id] && slot_write[c][id] == media_rsp_write[c]) begin
      slot_waiting[c][id] = 1'b0;
      media_outstanding[c]--;
      tag = slot_tag[c][id];
      if (outstanding.exists(tag)) begin
        outstanding[tag].answered = 1'b1;
        outstanding[tag].answered_at = cycle;
        media_answered[c]++;
        media_trip(int'(cycle - media_sent_at[c][id]));
        outstanding[tag].media_error = media_rsp_error[c];
        outstanding[tag].media_data = media_rsp_data[c];
        if (media_rsp_write[c] && media_rsp_error[c]) begin
          write_errors++;
          model.media_write_error(c, outstanding[tag].route.line);
        end
      end
    end else begin
      model.media_dropped(c);
      dropped_responses++;
      port_dropped_at = cycle;
    end
  endfunction

  // A completion's tag comes from the slice's tag table, which is written
  // from the allocation register, and that register holds the latest
  // allocation until the next one. A write enable held high would only
  // rewrite that slot with the words it holds already, or after a core reset
  // a free slot that its next allocation writes before any read, so no
  // completion could differ.
  function void complete(bit write, logic [15:0] tag, logic [2:0] opcode, logic poison, logic [511:0] data);
    request_t request;
    string expected;
    string name;
    name = write ? "NDR" : "DRS";
    if (!outstanding.exists(tag)) begin
      fail($sformatf("%s completion with tag %h matches no outstanding request", name, tag));
      return;
    end
    request = outstanding[tag];
    outstanding.delete(tag);
    if (port_watch) begin
      port_done[tag] = request;
      if (port_first_completion < 0) port_first_completion = cycle;
    end
    if (share_skip > 0 && !request.loose) begin
      share_skip--;
    end else if (share_left > 0 && !request.loose) begin
      if (request.route.mapped) share_count[request.route.slice]++;
      else share_unmapped++;
      share_left--;
    end
    if (held_age.exists(tag)) held_order_check(tag, request);
    if (request.route.mapped && request.answered && !request.loose) pick_order_check(tag, request);
    if (request.route.mapped && !request.loose) begin
      slice_pending[request.route.slice]--;
      if (share_left > 0 && share_watch[request.route.slice] && slice_pending[request.route.slice] == 0) begin
        share_left = 0;
        share_cut = int'(request.route.slice);
      end
    end
    if (trace) $display("%0d complete tag %h slice %0d", cycle, tag, request.route.slice);
    completed_count++;
    if (write) write_completions++;
    else read_completions++;
    if (request.write != write) begin
      fail($sformatf("tag %h: a %s completed on %s", tag, request.write ? "write" : "read", name));
      return;
    end
    if (request.loose) return;
    if (request.write_index >= 0) begin
      model.write_completed(request.route, request.write_index, cycle);
    end

    if (!request.route.mapped) begin
      unmapped_answers++;
      model.unmapped_completed();
      if (write && opcode != NDR_CMP) begin
        fail($sformatf("unmapped write tag %h: opcode %b", tag, opcode));
      end
      if (!write && (opcode != DRS_MEMDATA_NXM || poison !== 1'b1 || data != '0)) begin
        fail($sformatf("unmapped read tag %h of line %h: opcode %b poison %b data %0s zero",
                       tag, request.addr, opcode, poison, data == '0 ? "is" : "not"));
      end
      return;
    end

    if (!request.answered) begin
      fail($sformatf("tag %h completed before its media response (slice %0d, line %h)", tag, request.route.slice, request.route.line));
      return;
    end
    if (write) begin
      if (opcode != NDR_CMP) fail($sformatf("write tag %h: NDR opcode %b", tag, opcode));
      return;
    end
    if (opcode != DRS_MEMDATA) begin
      fail($sformatf("read tag %h: DRS opcode %b", tag, opcode));
    end
    poisoned_reads += int'(poison);
    if (poison !== request.media_error) begin
      fail($sformatf("read tag %h: poison %b, media error was %b", tag, poison, request.media_error));
    end
    if (!poison && data != request.media_data) begin
      fail($sformatf("read tag %h: data differ from the media response", tag));
    end
    if (request.exact && (poison || data != line_data(request.exact_seed))) begin
      fail($sformatf("read tag %h of line %h: expected the data of seed %h", tag, request.addr, request.exact_seed));
    end else if (!model.read_ok(request.route, request.accepted, cycle, poison, data, expected)) begin
      fail($sformatf("read tag %h of HPA line %h (slice %0d DPA line %h) accepted at %0d: poison %b, allowed:%s",
                     tag, request.addr, request.route.slice, request.route.line, request.accepted, poison, expected));
    end
  endfunction

  // oldest ready first among buffered completions
  // A direct completion may pass buffered ones, and the ports do not show
  // which completions went direct. A direct completion loads its slice's
  // output register at the edge after its media response, so a completion
  // that leaves after a later answered one of the same slice and host
  // channel was buffered. Only such a completion is checked: a slot of its
  // channel that was allocated and answered earlier must have left first.
  // A buffered completion that passes an older one is therefore not caught
  // in general traffic unless a later answer has passed it as well. The
  // ordering run checks the pick strictly in held steps.
  function void pick_order_check(logic [15:0] tag, request_t request);
    int c;
    int w;
    c = int'(request.route.slice);
    w = int'(request.write);
    if (left_answer[c][w] > request.answered_at) begin
      foreach (outstanding[other]) begin
        if (outstanding[other].route.mapped && !outstanding[other].loose && outstanding[other].answered
            && outstanding[other].route.slice == request.route.slice && outstanding[other].write == request.write
            && outstanding[other].accepted < request.accepted && outstanding[other].answered_at < request.answered_at) begin
          fail($sformatf("slice %0d returned tag %h (answered at %0d, buffered) before the older tag %h, ready since %0d",
                         request.route.slice, tag, request.answered_at, other, outstanding[other].answered_at));
        end
      end
    end
    if (request.answered_at > left_answer[c][w]) left_answer[c][w] = request.answered_at;
  endfunction

  // In a held step every completion that leaves a slice after its first
  // checked one was buffered, so they leave in slot age on each channel.
  function void held_order_check(logic [15:0] tag, request_t request);
    int c;
    int w;
    c = int'(request.route.slice);
    w = int'(request.write);
    if (held_checked.exists(tag)) held_started[c][w] = 1'b1;
    if (held_started[c][w]) begin
      if (held_age[tag] < held_last[c][w]) begin
        fail($sformatf("slice %0d returned tag %h after the younger tag %h, both buffered in a held step", c, tag, held_last_tag[c][w]));
      end
      held_last[c][w] = held_age[tag];
      held_last_tag[c][w] = tag;
    end
    held_age.delete(tag);
    held_checked.delete(tag);
  endfunction

  // everything still in flight is lost to a core reset
  function void core_reset_lost();
    lost_count += outstanding.size();
    outstanding.delete();
    media_order.delete();
    for (int c = 0; c < SLICES; c++) begin
      slice_order[c][0].delete();
      slice_order[c][1].delete();
      slice_pending[c] = 0;
    end
    for (int c = 0; c < SLICES; c++) begin
      media_outstanding[c] = 0;
      for (int i = 0; i < 64; i++) slot_waiting[c][i] = 1'b0;
    end
  endfunction

  always @(posedge core_clk) begin
    bit any_valid;
    bit any_ready;
    cycle <= cycle + 1;

    // core reset tracking
    if (!core_rst_n) begin
      if (core_low_edges == 0) begin
        model.reset_core();
      end
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      if (core_high_edges == 0) core_last_low <= core_low_edges;
      core_low_edges <= 0;
      core_high_edges <= core_high_edges + 1;
    end

    // no transfer while the core logic is in reset
    any_valid = host_ndr_valid || host_drs_valid;
    any_ready = host_req_ready || host_rwd_ready;
    for (int c = 0; c < SLICES; c++) begin
      any_valid = any_valid || media_req_valid[c];
      any_ready = any_ready || media_rsp_ready[c];
    end
    if ((!core_rst_n && core_low_edges >= 6) || (core_rst_n && core_high_edges == 0 && core_low_edges >= 7)) begin
      if (any_ready) fail("a host ready or media response ready is high during core reset");
      if (any_valid) fail("a completion or media request valid is high during core reset");
    end
    if (!core_rst_n && core_low_edges == 6) begin
      core_reset_lost();
    end

    // measurement window of the workload
    if (cycle >= window_start && cycle < window_end) begin
      window_reads += int'(host_drs_valid && host_drs_ready);
      window_writes += int'(host_ndr_valid && host_ndr_ready);
    end
    if (cycle >= stall_start && cycle < stall_end && core_rst_n) begin
      stall_cycles += int'(!media_req_ready[stall_slice]);
    end
    for (int c = 0; c < SLICES; c++) begin
      if (core_rst_n && core_high_edges >= 6 && core_last_low >= 7 && media_rsp_ready[c] !== 1'b1) begin
        fail($sformatf("media%0d_rsp_ready is low with the slice out of reset", c));
      end
    end
    // readies back within six edges, and an offer waiting is taken at once
    if (core_rst_n && core_high_edges == 0) begin
      request_ready_seen = 1'b0;
      write_ready_seen = 1'b0;
    end
    if (core_rst_n && core_high_edges < 7) begin
      if (host_req_ready && !request_ready_seen && host_req_valid) first_accepts_after_reset++;
      if (host_rwd_ready && !write_ready_seen && host_rwd_valid) first_accepts_after_reset++;
      request_ready_seen = request_ready_seen || host_req_ready;
      write_ready_seen = write_ready_seen || host_rwd_ready;
    end
    if (core_rst_n && core_high_edges == 6 && core_last_low >= 7 && check_ready_after_reset) begin
      if (!request_ready_seen || !write_ready_seen) fail("host readies not high by the 6th edge after core reset");
    end

    // transfers, judged once the first reset has acted on a random start
    if (!core_rst_n && core_low_edges >= 6) core_reset_acted = 1'b1;
    if (core_reset_acted) begin
      if (host_req_valid && host_req_ready) begin
        accept(1'b0, host_req_tag, host_req_addr, '0, 1'b0);
      end
      if (host_rwd_valid && host_rwd_ready) begin
        accept(1'b1, host_rwd_tag, host_rwd_addr, host_rwd_seed, host_rwd_poison);
      end
      for (int c = 0; c < SLICES; c++) begin
        if (media_req_valid[c] && media_req_ready[c]) media_request(c);
      end
      for (int c = 0; c < SLICES; c++) begin
        if (media_rsp_valid[c] && media_rsp_ready[c]) media_response(c);
      end
      if (host_drs_valid && host_drs_ready) begin
        complete(1'b0, host_drs_tag, host_drs_opcode, host_drs_poison, host_drs_data);
      end
      if (host_ndr_valid && host_ndr_ready) begin
        complete(1'b1, host_ndr_tag, host_ndr_opcode, 1'b0, '0);
      end

      latency_probes();
    end

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // both latency bounds on uncontended transfers
  function void latency_probes();
    int handshakes;
    int responses;
    int latency;
    bit readies;
    handshakes = int'(host_req_valid && host_req_ready) + int'(host_rwd_valid && host_rwd_ready);
    responses = 0;
    readies = host_drs_ready && host_ndr_ready;
    for (int c = 0; c < SLICES; c++) begin
      responses += int'(media_rsp_valid[c] && media_rsp_ready[c]);
      readies = readies && media_req_ready[c];
    end

    if (request_probe) begin
      latency = int'(cycle - request_probe_edge);
      if (handshakes > 0 || !readies || !core_rst_n) begin
        request_probe = 1'b0;
      end else if (media_req_valid[request_probe_slice]) begin
        request_probe = 1'b0;
        request_latency_checks++;
        if (latency > request_latency_max) request_latency_max = latency;
        if (latency > 9) fail($sformatf("request to slice %0d reached its media port %0d cycles after the host transfer", request_probe_slice, latency));
      end else if (latency > 9) begin
        request_probe = 1'b0;
        request_latency_checks++;
        request_latency_max = latency;
        fail($sformatf("uncontended request to slice %0d not at its media port after 9 cycles", request_probe_slice));
      end
    end
    if (handshakes == 1 && outstanding.size() == 1 && core_rst_n) begin
      foreach (outstanding[tag]) begin
        if (outstanding[tag].route.mapped && outstanding[tag].accepted == cycle && !outstanding[tag].loose
            && media_outstanding[outstanding[tag].route.slice] == 0) begin
          request_probe = 1'b1;
          request_probe_edge = cycle;
          request_probe_slice = int'(outstanding[tag].route.slice);
        end
      end
    end

    if (completion_probe) begin
      latency = int'(cycle - completion_probe_edge);
      if (handshakes > 0 || responses > 0 || !readies || !core_rst_n) begin
        completion_probe = 1'b0;
      end else if (completion_probe_write ? host_ndr_valid : host_drs_valid) begin
        completion_probe = 1'b0;
        completion_latency_checks++;
        if (latency > completion_latency_max) completion_latency_max = latency;
        if (latency > 9) fail($sformatf("completion left %0d cycles after its media response", latency));
      end else if (latency > 9) begin
        completion_probe = 1'b0;
        completion_latency_checks++;
        completion_latency_max = latency;
        fail("uncontended completion not at the host port 9 cycles after its media response");
      end
    end
    if (responses == 1 && handshakes == 0 && outstanding.size() == 1 && core_rst_n) begin
      foreach (outstanding[tag]) begin
        if (outstanding[tag].answered && !outstanding[tag].loose) begin
          for (int c = 0; c < SLICES; c++) begin
            if (media_rsp_valid[c] && media_rsp_ready[c] && slot_tag[c][media_rsp_id[c]] == tag) begin
              completion_probe = 1'b1;
              completion_probe_edge = cycle;
              completion_probe_write = outstanding[tag].write;
            end
          end
        end
      end
    end
  endfunction

  // ring domain reset checks
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges <= ring_low_edges + 1;
      ring_high_edges <= 0;
      if (ring_low_edges >= 6 && ring_in_ready) fail("ring_in_ready is high during ring reset");
      if (ring_low_edges >= 6 && ring_out_valid) fail("ring_out_valid is high during ring reset");
    end else begin
      if (ring_high_edges == 0) ring_last_low <= ring_low_edges;
      ring_low_edges <= 0;
      ring_high_edges <= ring_high_edges + 1;
      if (ring_high_edges >= 7 && !ring_in_ready) begin
        fail($sformatf("ring_in_ready is low %0d ring cycles after ring reset ended", ring_high_edges));
      end
    end
  end

  // host traffic
  function logic [15:0] new_tag();
    while (outstanding.exists(next_tag) || exact_seed.exists(next_tag)) next_tag++;
    next_tag++;
    return next_tag - 16'd1;
  endfunction

  function logic [15:0] send_read(logic [45:0] addr);
    logic [15:0] tag;
    tag = new_tag();
    u_host.push_read(addr, tag);
    return tag;
  endfunction

  function logic [15:0] send_write(logic [45:0] addr, logic [63:0] data_seed, logic poison);
    logic [15:0] tag;
    tag = new_tag();
    u_host.push_write(addr, tag, data_seed, poison);
    return tag;
  endfunction

  // a line of decoder d: narrow draws from a few granules so lines meet
  function logic [45:0] decoder_line(int d, bit narrow);
    decoder_t decoder;
    logic [51:0] span;
    logic [51:0] x;
    logic [51:0] line_index;
    int shift;
    decoder = model.decoders[d];
    shift = granularity_shift(decoder.granularity_code);
    span = ({28'b0, decoder.size} << 28) >> shift;
    if (narrow) begin
      x = 52'(draw(24));
      line_index = 52'(draw(2));
    end else begin
      x = {draw64()} % span;
      line_index = 52'(draw(1 << (shift - 6)));
    end
    return hpa_line(decoder, x, line_index);
  endfunction

  // a line that no decoder of the current setting hits
  function logic [45:0] free_line(logic [23:0] region);
    return {region, 16'(draw(65536)), 6'(draw(64))};
  endfunction

  task automatic random_traffic(int count, int write_percent, int poison_percent, int unmapped_percent,
                                bit [7:0] decoders, int narrow_percent, logic [23:0] free_region);
    int d;
    logic [45:0] addr;
    for (int i = 0; i < count; i++) begin
      if (draw(100) < unmapped_percent) begin
        addr = free_line(free_region);
      end else begin
        do d = draw(DECODERS); while (!decoders[d]);
        addr = decoder_line(d, draw(100) < narrow_percent);
      end
      if (draw(100) < write_percent) begin
        void'(send_write(addr, draw64(), draw(100) < poison_percent));
      end else begin
        void'(send_read(addr));
      end
      while (u_host.queued() > 24) @(posedge core_clk);
    end
  endtask

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (u_host.queued() > 0 || outstanding.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        foreach (outstanding[tag]) begin
          fail($sformatf("tag %h (%s of HPA line %h, slice %0d, accepted at %0d, at media %0d, answered %0d) never completed",
                         tag, outstanding[tag].write ? "write" : "read", outstanding[tag].addr, outstanding[tag].route.slice,
                         outstanding[tag].accepted, outstanding[tag].at_media, outstanding[tag].answered));
        end
        $display("BENCH FAIL");
        $finish;
      end
    end
    repeat (16) @(posedge core_clk);
  endtask

  // register access through the ring
  task automatic ring_access(int node, bit write, logic [9:0] address, logic [15:0] data, output int status, output logic [15:0] read_data);
    u_ring.access(node, write, address, data, 1'b0, status, read_data);
  endtask

  task automatic register_write(int node, logic [9:0] address, logic [15:0] data);
    int status;
    logic [15:0] read_data;
    int tries;
    tries = 0;
    do begin
      ring_access(node, 1'b1, address, data, status, read_data);
      tries++;
    end while (status == int'(RING_BUSY) && tries < 8);
    if (!model.register_mapped(node, address)) begin
      if (status != int'(RING_ERROR)) fail($sformatf("write of node %0d address %h: status %0d, expected error", node, address, status));
      return;
    end
    if (status != int'(RING_DONE)) begin
      fail($sformatf("write of node %0d address %h: status %0d, expected done", node, address, status));
      return;
    end
    model.register_write(node, address, data);
  endtask

  task automatic register_read(int node, logic [9:0] address, output logic [15:0] value);
    int status;
    int tries;
    tries = 0;
    do begin
      ring_access(node, 1'b0, address, 16'h0, status, value);
      tries++;
    end while (status == int'(RING_BUSY) && tries < 8);
    if (!model.register_mapped(node, address)) begin
      if (status != int'(RING_ERROR)) fail($sformatf("read of node %0d address %h: status %0d, expected error", node, address, status));
      return;
    end
    if (status != int'(RING_DATA)) begin
      fail($sformatf("read of node %0d address %h: status %0d, expected read data", node, address, status));
    end
  endtask

  // compare one register with the model; the unmapped address is checked whole
  task automatic register_check(int node, logic [9:0] address);
    logic [15:0] value;
    logic [15:0] expected;
    register_read(node, address, value);
    if (!model.register_mapped(node, address)) return;
    expected = model.register_value(node, address);
    if (node == 0 && (address == REG_UNMAPPED_ADDR0 || address == REG_UNMAPPED_ADDR1)) return;
    if (node == 0 && address == REG_UNMAPPED_ADDR2) begin
      logic [15:0] low;
      logic [15:0] middle;
      register_read(0, REG_UNMAPPED_ADDR0, low);
      register_read(0, REG_UNMAPPED_ADDR1, middle);
      if (value[14] != 1'b0 || !model.unmapped_address_ok({value[13:0], middle, low}, value[15])) begin
        fail($sformatf("UNMAPPED_ADDR reads valid %b line %h", value[15], {value[13:0], middle, low}));
      end
      return;
    end
    if (value != expected) begin
      fail($sformatf("register %h of node %0d reads %h, expected %h", address, node, value, expected));
    end
  endtask

  task automatic status_check(bit [8:0] nodes);
    if (nodes[0]) begin
      register_check(0, REG_UNMAPPED_COUNT);
      register_check(0, REG_UNMAPPED_ADDR2);
    end
    for (int s = 0; s < SLICES; s++) begin
      if (!nodes[s + 1]) continue;
      register_check(s + 1, REG_DROPPED_COUNT);
      register_check(s + 1, REG_WRITE_ERROR_COUNT);
      if (model.write_error_valid[s]) begin
        register_check(s + 1, REG_WRITE_ERROR_DPA0);
        register_check(s + 1, REG_WRITE_ERROR_DPA1);
      end
      register_check(s + 1, REG_WRITE_ERROR_DPA2);
    end
  endtask

  task automatic configure_decoder(int d, decoder_t decoder);
    logic [15:0] values[9];
    logic [9:0] base;
    decoder_t current;
    base = 10'(16 * d);
    current = model.decoders[d];
    values[DEC_CTRL] = {7'b0, decoder.tier, 1'b0, decoder.granularity_code, decoder.ways_code, decoder.enable};
    values[DEC_BASE_LO] = decoder.base[15:0];
    values[DEC_BASE_HI] = {8'b0, decoder.base[23:16]};
    values[DEC_SIZE_LO] = decoder.size[15:0];
    values[DEC_SIZE_HI] = {8'b0, decoder.size[23:16]};
    values[DEC_DPA_LO] = decoder.dpa_base[15:0];
    values[DEC_DPA_HI] = {8'b0, decoder.dpa_base[23:16]};
    values[DEC_TARGET_LO] = decoder.target_lo;
    values[DEC_TARGET_HI] = decoder.target_hi;
    for (int k = 0; k < 9; k++) begin
      if (values[k] != model.register_value(0, base + 10'(k))) begin
        register_write(0, base + 10'(k), values[k]);
      end
    end
    current = model.decoders[d];
    if (current != decoder) fail($sformatf("decoder %0d set-up does not match its registers", d));
  endtask

  function decoder_t make_decoder(bit enable, int ways, int granularity, bit tier, logic [23:0] base,
                                  logic [23:0] size, logic [23:0] dpa_base, logic [31:0] targets);
    decoder_t decoder;
    decoder.enable = enable;
    decoder.ways_code = (ways < 0) ? 3'(-ways) : ways_code(ways);
    decoder.granularity_code = 3'(granularity);
    decoder.tier = tier;
    decoder.base = base;
    decoder.size = size;
    decoder.dpa_base = dpa_base;
    decoder.target_lo = targets[15:0] & 16'h7777;
    decoder.target_hi = targets[31:16] & 16'h7777;
    return decoder;
  endfunction

  // resets at the specification's minimum lengths
  // No run applies a shorter core reset, which the specification rules out.
  // At the minimum length every ring node has dropped its request before the
  // core side leaves reset, so the core side's wait for an idle request after
  // its own reset changes no outcome at the ports, and a core side that
  // skipped that wait would pass every run.
  function real core_reset_ns();
    return 8.0 * core_period + 4.0 * ring_period;
  endfunction

  function real ring_reset_ns();
    return 6.0 * ring_period;
  endfunction

  task automatic core_reset(real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset(real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic settle_media(int latency_min, int latency_max, int ready_percent, bit out_of_order,
                              int burst, int bad_percent);
    for (int c = 0; c < SLICES; c++) begin
      media_latency_min[c] = latency_min;
      media_latency_max[c] = latency_max;
      media_ready_percent[c] = ready_percent;
      media_out_of_order[c] = out_of_order;
      media_burst[c] = burst;
      media_bad_percent[c] = bad_percent;
    end
  endtask

  task automatic power_up();
    #(core_reset_ns() + 0.3);
    core_rst_n = 1'b1;
    #(ring_reset_ns() - core_reset_ns() + 0.2);
    ring_rst_n = 1'b1;
    wait (ring_in_ready === 1'b1);
    repeat (8) @(posedge core_clk);
  endtask

  // decoder settings
  task automatic setting_a();
    configure_decoder(0, make_decoder(1'b1, 4, 0, 1'b0, 24'h000000, 24'h000001, 24'h000000, 32'h0000_3210));
    configure_decoder(1, make_decoder(1'b1, 2, 2, 1'b1, 24'h000001, 24'h000001, 24'h000000, 32'h0000_0045));
    configure_decoder(2, make_decoder(1'b1, 1, 4, 1'b0, 24'h000002, 24'h000001, 24'h000010, 32'h0000_0000));
    configure_decoder(3, make_decoder(1'b1, 3, 1, 1'b1, 24'h000003, 24'h000003, 24'h000004, 32'h0000_0746));
    configure_decoder(4, make_decoder(1'b1, 3, 2, 1'b0, 24'h000010, 24'h000030, 24'h000002, 32'h0000_0210));
    configure_decoder(5, make_decoder(1'b1, 1, 0, 1'b0, 24'h000002, 24'h000005, 24'h000000, 32'h0000_0006));
    configure_decoder(6, make_decoder(1'b1, -6, 3, 1'b0, 24'h000007, 24'h000001, 24'h000000, 32'h0000_0000));
    configure_decoder(7, make_decoder(1'b1, 2, 7, 1'b0, 24'hab1230, 24'h010000, 24'hfffff0, 32'h0000_0023));
  endtask

  // every slice DRAM, for 8 and 6 ways
  task automatic setting_b();
    for (int s = 4; s < SLICES; s++) register_write(s + 1, REG_TIER, 16'h0);
    configure_decoder(0, make_decoder(1'b1, 8, 5, 1'b0, 24'h000000, 24'h000002, 24'h000000, 32'h0123_4567));
    configure_decoder(1, make_decoder(1'b1, 6, 0, 1'b0, 24'h000100, 24'h000060, 24'h000020, 32'h0054_3210));
    configure_decoder(2, make_decoder(1'b1, 6, 3, 1'b1, 24'h000002, 24'h000001, 24'h000000, 32'h0054_3210));
    configure_decoder(3, make_decoder(1'b1, 3, 6, 1'b0, 24'h000003, 24'h000001, 24'h000080, 32'h0000_0357));
    configure_decoder(4, make_decoder(1'b1, 1, 2, 1'b0, 24'h000004, 24'h000001, 24'h000100, 32'h0000_0004));
    configure_decoder(5, make_decoder(1'b1, 8, 1, 1'b0, 24'hffff00, 24'h000100, 24'h000200, 32'h6420_7531));
    configure_decoder(6, make_decoder(1'b0, 1, 0, 1'b0, 24'h000005, 24'h000001, 24'h000000, 32'h0000_0000));
    configure_decoder(7, make_decoder(1'b1, 1, 0, 1'b0, 24'h000005, 24'h000000, 24'h000000, 32'h0000_0000));
  endtask

  task automatic restore_tiers();
    for (int s = 4; s < SLICES; s++) register_write(s + 1, REG_TIER, 16'h1);
  endtask

  task automatic setting_small();
    configure_decoder(0, make_decoder(1'b1, 4, 0, 1'b0, 24'h000000, 24'h000001, 24'h000000, 32'h0000_3210));
    configure_decoder(1, make_decoder(1'b1, 2, 1, 1'b1, 24'h000001, 24'h000001, 24'h000000, 32'h0000_0054));
    configure_decoder(2, make_decoder(1'b1, 2, 3, 1'b1, 24'h000002, 24'h000001, 24'h000000, 32'h0000_0076));
  endtask

  task automatic set_faults(bit enable);
    for (int c = 0; c < SLICES; c++) begin
      media_fault[c] = enable;
      model.fault_enable[c] = enable;
    end
  endtask

  // sustained throughput, reads then writes
  task automatic measure(bit write);
    int total;
    int earlier;
    int count;
    real gbps;
    total = 4700;
    earlier = write ? write_completions : read_completions;
    for (int i = 0; i < total; i++) begin
      if (write) void'(send_write(46'(i), draw64(), 1'b0));
      else void'(send_read(46'(i)));
    end
    while ((write ? write_completions : read_completions) == earlier) @(posedge core_clk);
    window_reads = 0;
    window_writes = 0;
    window_start = cycle + 128;
    window_end = window_start + 4096;
    while (cycle <= window_end) @(posedge core_clk);
    if (u_host.queued() == 0) fail("workload: the host ran out of requests inside the window");
    count = write ? window_writes : window_reads;
    gbps = real'(count) / 4096.0 * 64.0 * 0.8;
    $display("%s: %0d completions in 4096 cycles", write ? "writes" : "reads", count);
    if (write) $display("FIGURE write_gbps %0.2f", gbps);
    else $display("FIGURE read_gbps %0.2f", gbps);
    wait_quiet(4000);
  endtask

  task automatic test_workload();
    settle_media(199, 199, 100, 1'b0, 0, 0);
    host_send_percent = 100;
    host_ready_percent = 100;
    configure_decoder(0, make_decoder(1'b1, 4, 0, 1'b0, 24'h000000, 24'h000001, 24'h000000, 32'h0000_3210));
    measure(1'b0);
    measure(1'b1);
  endtask

  // every interleave, granularity and DPA base
  task automatic test_interleave();
    logic [15:0] tag;
    settle_media(2, 60, 85, 1'b1, 0, 0);
    host_send_percent = 90;
    host_ready_percent = 85;
    setting_a();
    tag = send_read(46'h400_0169);
    random_traffic(900, 45, 0, 4, 8'hff, 70, 24'h000008);
    wait_quiet(20000);
    setting_b();
    tag = send_write(46'h40_8d15_9e, draw64(), 1'b0);
    random_traffic(900, 45, 0, 4, 8'hff, 70, 24'h000006);
    wait_quiet(20000);
    restore_tiers();
  endtask

  // directed sequences, with decoder 0 at 4 ways over slices 0 to 3 and
  // decoder 3 at 4 ways over slices 4 to 7
  task automatic setting_directed();
    configure_decoder(3, make_decoder(1'b1, 4, 0, 1'b1, 24'h000003, 24'h000001, 24'h000100, 32'h0000_7654));
  endtask

  function logic [45:0] slice_line(int slice, int index);
    return hpa_line(model.decoders[(slice < 4) ? 0 : 3], 52'(4 * index + slice % 4), 0);
  endfunction

  function void media_answer(int c, answer_kind_t kind, int id, bit flag);
    case (c)
      0: channel[0].u_media.answer(kind, id, flag);
      1: channel[1].u_media.answer(kind, id, flag);
      2: channel[2].u_media.answer(kind, id, flag);
      3: channel[3].u_media.answer(kind, id, flag);
      4: channel[4].u_media.answer(kind, id, flag);
      5: channel[5].u_media.answer(kind, id, flag);
      6: channel[6].u_media.answer(kind, id, flag);
      default: channel[7].u_media.answer(kind, id, flag);
    endcase
  endfunction

  function int slot_of(int c, logic [15:0] tag);
    for (int i = 0; i < ENTRIES; i++) begin
      if (slot_waiting[c][i] && slot_tag[c][i] == tag) return i;
    end
    fail($sformatf("tag %h holds no slot at media%0d", tag, c));
    return 0;
  endfunction

  task automatic wait_taken(logic [15:0] tag);
    while (!outstanding.exists(tag)) @(posedge core_clk);
  endtask

  task automatic wait_at_media(logic [15:0] tag);
    while (outstanding.exists(tag) && !outstanding[tag].at_media) @(posedge core_clk);
  endtask

  task automatic wait_completed(logic [15:0] tag);
    while (outstanding.exists(tag)) @(posedge core_clk);
  endtask

  task automatic wait_media_outstanding(int c, int count);
    int waited;
    waited = 0;
    while (media_outstanding[c] != count && waited < 8000) begin
      @(posedge core_clk);
      waited++;
    end
    if (media_outstanding[c] != count) begin
      fail($sformatf("media%0d has %0d requests outstanding, %0d expected", c, media_outstanding[c], count));
    end
  endtask

  task automatic hold_media_request(int c);
    media_block[c] = 1'b1;
    while (!media_req_valid[c]) @(posedge core_clk);
  endtask

  task automatic read_back(logic [45:0] line, logic [63:0] data_seed);
    logic [15:0] tag;
    tag = send_read(line);
    exact_seed[tag] = data_seed;
  endtask

  task automatic model_bypass_write_pair();
    logic [45:0] line;
    logic [63:0] first_seed;
    logic [63:0] second_seed;
    $display("model_bypass_write_pair");
    for (int k = 0; k < 4; k++) begin
      line = slice_line(0, 300 + k);
      first_seed = draw64();
      second_seed = draw64();
      void'(send_write(line, first_seed, 1'b0));
      void'(send_write(line, second_seed, 1'b0));
      wait_quiet(2000);
      read_back(line, second_seed);
      wait_quiet(2000);
    end
  endtask

  // the second variant puts a read where the write was
  task automatic model_bypass_behind_pop();
    logic [15:0] middle;
    logic [15:0] last;
    logic [63:0] data_seed;
    logic [45:0] line;
    $display("model_bypass_behind_pop");
    for (int variant = 0; variant < 2; variant++) begin
      for (int spacing = 0; spacing < 4; spacing++) begin
        line = slice_line(0, 400 + 8 * variant + spacing);
        void'(send_read(slice_line(0, 420 + 8 * variant + spacing)));
        hold_media_request(0);
        data_seed = draw64();
        middle = (variant == 0) ? send_write(line, data_seed, 1'b0) : send_read(line);
        wait_taken(middle);
        repeat (spacing) @(posedge core_clk);
        last = send_read(line);
        if (variant == 0) exact_seed[last] = data_seed;
        repeat (16) @(posedge core_clk);
        media_block[0] = 1'b0;
        wait_quiet(2000);
      end
    end
  endtask

  task automatic model_pop_port();
    logic [45:0] first_line;
    logic [45:0] second_line;
    logic [63:0] first_seed;
    logic [63:0] second_seed;
    logic [15:0] first;
    $display("model_pop_port");
    for (int spacing = 0; spacing < 3; spacing++) begin
      first_line = slice_line(0, 500 + 2 * spacing);
      second_line = slice_line(0, 501 + 2 * spacing);
      first_seed = draw64();
      second_seed = draw64();
      void'(send_read(slice_line(0, 520 + spacing)));
      hold_media_request(0);
      first = send_write(first_line, first_seed, 1'b0);
      wait_taken(first);
      repeat (spacing) @(posedge core_clk);
      void'(send_write(second_line, second_seed, 1'b0));
      repeat (16) @(posedge core_clk);
      media_block[0] = 1'b0;
      wait_quiet(2000);
      read_back(first_line, first_seed);
      read_back(second_line, second_seed);
      wait_quiet(2000);
    end
  endtask

  // media_req_ready rises in each cycle around the second write's allocation
  task automatic model_pop_stall_port();
    logic [45:0] first_line;
    logic [45:0] second_line;
    logic [63:0] first_seed;
    logic [63:0] second_seed;
    logic [15:0] read;
    logic [15:0] second;
    $display("model_pop_stall_port");
    for (int delay = 2; delay < 10; delay++) begin
      first_line = slice_line(0, 700 + 2 * delay);
      second_line = slice_line(0, 701 + 2 * delay);
      first_seed = draw64();
      second_seed = draw64();
      void'(send_read(slice_line(0, 740 + 2 * delay)));
      hold_media_request(0);
      read = send_read(slice_line(0, 741 + 2 * delay));
      wait_taken(read);
      void'(send_write(first_line, first_seed, 1'b0));
      second = send_write(second_line, second_seed, 1'b0);
      wait_taken(second);
      repeat (delay) @(posedge core_clk);
      media_block[0] = 1'b0;
      wait_quiet(2000);
      read_back(first_line, first_seed);
      read_back(second_line, second_seed);
      wait_quiet(2000);
    end
  endtask

  // with a credit limit of 1, the read behind a dropped response still waits
  task automatic model_stale_response();
    logic [15:0] first;
    logic [15:0] second;
    int dropped;
    $display("model_stale_response");
    register_write(1, REG_CREDIT_DRAM, 16'h1);
    media_scripted[0] = 1'b1;
    dropped = dropped_responses;

    // a free slot
    media_answer(0, ANSWER_FORGED, 5, 1'b0);
    repeat (8) @(posedge core_clk);

    // a slot held in the media request register, not yet sent
    first = send_read(slice_line(0, 800));
    hold_media_request(0);
    second = send_read(slice_line(0, 801));
    repeat (12) @(posedge core_clk);
    media_answer(0, ANSWER_FORGED, int'(media_req_id[0]), 1'b0);
    repeat (8) @(posedge core_clk);

    // the waiting slot, with the wrong write flag
    media_block[0] = 1'b0;
    wait_at_media(first);
    media_answer(0, ANSWER_FORGED, slot_of(0, first), 1'b1);
    repeat (20) @(posedge core_clk);
    if (!outstanding.exists(first)) fail("model_stale_response: a read completed on a response with the wrong write flag");
    if (outstanding.exists(second) && outstanding[second].at_media) fail("model_stale_response: a dropped response returned a media credit");

    // an id of ENTRIES or more, where the id field can carry one
    if (ENTRIES < 64) begin
      media_answer(0, ANSWER_FORGED, ENTRIES, 1'b0);
      repeat (8) @(posedge core_clk);
    end

    media_answer(0, ANSWER_OLDEST, 0, 1'b0);
    wait_at_media(second);
    media_answer(0, ANSWER_OLDEST, 0, 1'b0);
    wait_quiet(2000);
    if (dropped_responses - dropped != ((ENTRIES < 64) ? 4 : 3)) begin
      fail($sformatf("model_stale_response: %0d responses dropped", dropped_responses - dropped));
    end
    register_check(1, REG_DROPPED_COUNT);
    register_write(1, REG_CREDIT_DRAM, 16'(ENTRIES));
    media_scripted[0] = 1'b0;
  endtask

  // ENTRIES + 1 requests to slice 0 hold the decode, and slice 1 waits behind them
  task automatic model_slot_credits();
    logic [15:0] tags[$];
    logic [15:0] other;
    $display("model_slot_credits");
    media_scripted[0] = 1'b1;
    for (int k = 0; k <= ENTRIES; k++) tags.push_back(send_read(slice_line(0, 900 + k)));
    other = send_read(slice_line(1, 900));
    wait_media_outstanding(0, ENTRIES);
    repeat (200) @(posedge core_clk);
    if (media_outstanding[0] != ENTRIES || media_outstanding[1] != 0) begin
      fail($sformatf("model_slot_credits: %0d requests at media0 and %0d at media1", media_outstanding[0], media_outstanding[1]));
    end
    media_answer(0, ANSWER_OLDEST, 0, 1'b0);
    wait_taken(other);
    wait_at_media(other);
    if (outstanding.exists(tags[0])) fail("model_slot_credits: slice 1 received its request before slice 0 returned a slot");
    for (int k = 0; k < ENTRIES; k++) media_answer(0, ANSWER_OLDEST, 0, 1'b0);
    wait_quiet(4000);
    media_scripted[0] = 1'b0;
  endtask

  task automatic model_media_credits();
    logic [15:0] first;
    logic [15:0] second;
    $display("model_media_credits");
    register_write(1, REG_CREDIT_DRAM, 16'h1);
    media_scripted[0] = 1'b1;
    first = send_read(slice_line(0, 1000));
    second = send_read(slice_line(0, 1001));
    wait_taken(first);
    wait_at_media(first);
    repeat (100) @(posedge core_clk);
    if (outstanding[second].at_media) fail("model_media_credits: the second read left before the first response");
    media_answer(0, ANSWER_OLDEST, 0, 1'b0);
    wait_at_media(second);
    media_answer(0, ANSWER_OLDEST, 0, 1'b0);
    wait_quiet(2000);
    register_write(1, REG_CREDIT_DRAM, 16'(ENTRIES));
    media_scripted[0] = 1'b0;
  endtask

  // oldest ready first, measured with every slot of every slice in use; the
  // slices run in step because concurrent calls of one task share its
  // arguments in Verilator
  task automatic wait_settled();
    for (int c = 0; c < SLICES; c++) begin
      while (u_host.queued() > 0 || slice_pending[c] != media_outstanding[c]) @(posedge core_clk);
    end
  endtask

  task automatic fill_slices(ref int next_line);
    wait_settled();
    for (int c = 0; c < SLICES; c++) begin
      for (int k = media_outstanding[c]; k < ENTRIES; k++) begin
        void'(send_read(slice_line(c, next_line)));
        next_line++;
      end
    end
    for (int c = 0; c < SLICES; c++) wait_media_outstanding(c, ENTRIES);
  endtask

  task automatic wait_answered(int counts[SLICES]);
    for (int c = 0; c < SLICES; c++) begin
      while (media_answered[c] < counts[c]) @(posedge core_clk);
    end
  endtask

  // held steps
  // While the host holds its readies low, a slice keeps a completion in its
  // output register once the merge FIFOs on its way to the host are full,
  // and its read stage and pick register fill behind it. A response then
  // goes to the buffer and no slot is picked until the readies return. The
  // first slots of each queue are answered to reach that state, counting
  // every completion on the way (the output register, two entries in each
  // merge stage, two in the hub FIFO of each held channel, the read stage
  // and the pick register) and one more. Completions of other slices in a
  // shared stage only leave more in the slice. The rest are answered after a
  // wait long enough for every completion to reach its place.
  localparam int HELD_SETTLE = 32;

  int held_queue [SLICES][$];
  bit held_write_error = 1'b0;

  function automatic int fill_count(int c, int channels);
    int stages;
    stages = (c == 2 || c == 3) ? 1 : (c < 6 ? 2 : 0);
    return 1 + 2 * stages + 2 * channels + 2 + 1;
  endfunction

  function automatic void held_clear();
    held_age.delete();
    held_checked.delete();
    for (int c = 0; c < SLICES; c++) begin
      held_started[c] = '{1'b0, 1'b0};
      held_last[c] = '{-1, -1};
    end
  endfunction

  function automatic void answer_held(int c, int slot, bit checked);
    media_answer(c, ANSWER_SLOT, slot, held_write_error && checked);
    held_age[slot_tag[c][slot]] = slot_age[c][slot];
    if (checked) held_checked[slot_tag[c][slot]] = 1'b1;
  endfunction

  task automatic answer_held_queues(int channels);
    int counts [SLICES];
    held_clear();
    for (int c = 0; c < SLICES; c++) begin
      counts[c] = media_answered[c];
      for (int i = 0; i < held_queue[c].size() && i < fill_count(c, channels); i++) begin
        answer_held(c, held_queue[c][i], 1'b0);
        counts[c]++;
      end
    end
    wait_answered(counts);
    repeat (HELD_SETTLE) @(posedge core_clk);
    for (int c = 0; c < SLICES; c++) begin
      for (int i = fill_count(c, channels); i < held_queue[c].size(); i++) begin
        answer_held(c, held_queue[c][i], 1'b1);
        counts[c]++;
      end
    end
    wait_answered(counts);
  endtask

  function automatic void held_finish();
    if (held_age.size() > 0) fail($sformatf("%0d completions of a held step did not return", held_age.size()));
    held_clear();
  endfunction

  // make one slot of every slice the youngest by answering it alone and refilling it
  task automatic make_youngest(int slot, ref int next_line);
    int counts[SLICES];
    for (int c = 0; c < SLICES; c++) begin
      counts[c] = media_answered[c] + 1;
      media_answer(c, ANSWER_SLOT, slot, 1'b0);
    end
    wait_answered(counts);
    fill_slices(next_line);
  endtask

  // every ordered pair of slots, the older picked while the younger is ready
  // Each step is held, with spare slots first and then a chain of slots
  // whose neighbours in age are pairs not yet tested. The chain is answered
  // youngest first, so it leaves in age order only if no member went direct
  // or was picked before the older ones were ready. Where no untested pair
  // runs forward in age, slots that still wait to be the younger of a pair
  // are answered instead. Spares and renewed slots are refilled, which makes
  // them the youngest.
  bit [63:0] pair_tested [SLICES][64];
  int age_order [SLICES][64];
  int chain [SLICES][$];
  int spare [SLICES][$];

  function automatic void sort_by_age(int c);
    int slot;
    int j;
    for (int i = 0; i < ENTRIES; i++) age_order[c][i] = i;
    for (int i = 1; i < ENTRIES; i++) begin
      slot = age_order[c][i];
      j = i;
      while (j > 0 && slot_age[c][age_order[c][j - 1]] > slot_age[c][slot]) begin
        age_order[c][j] = age_order[c][j - 1];
        j--;
      end
      age_order[c][j] = slot;
    end
  endfunction

  // longest run of untested neighbour pairs through the slots in age order
  function automatic void longest_chain(int c);
    int length [64];
    int previous [64];
    int last;
    for (int j = 0; j < ENTRIES; j++) begin
      length[j] = 1;
      previous[j] = -1;
      for (int i = 0; i < j; i++) begin
        if (!pair_tested[c][age_order[c][i]][age_order[c][j]] && length[i] + 1 > length[j]) begin
          length[j] = length[i] + 1;
          previous[j] = i;
        end
      end
    end
    last = 0;
    for (int j = 1; j < ENTRIES; j++) begin
      if (length[j] > length[last]) last = j;
    end
    chain[c].delete();
    for (int j = last; j >= 0; j = previous[j]) chain[c].push_front(age_order[c][j]);
  endfunction

  // the older half of the slots that still wait to be tested as the younger of a pair
  function automatic void slots_to_renew(int c);
    bit [63:0] untested;
    int behind[$];
    untested = '0;
    for (int a = 0; a < ENTRIES; a++) untested |= ~pair_tested[c][a];
    chain[c].delete();
    for (int i = 0; i < ENTRIES; i++) begin
      if (untested[age_order[c][i]]) behind.push_back(age_order[c][i]);
    end
    for (int i = 0; i < (behind.size() + 1) / 2; i++) chain[c].push_back(behind[i]);
  endfunction

  // slots outside the chain: those that still wait to be the younger of a
  // pair, oldest first, then the others from the youngest
  function automatic void spare_slots(int c);
    bit [63:0] in_chain;
    bit [63:0] untested;
    in_chain = '0;
    foreach (chain[c][i]) in_chain[chain[c][i]] = 1'b1;
    untested = '0;
    for (int a = 0; a < ENTRIES; a++) untested |= ~pair_tested[c][a];
    spare[c].delete();
    for (int i = 0; i < ENTRIES; i++) begin
      if (!in_chain[age_order[c][i]] && untested[age_order[c][i]]) spare[c].push_back(age_order[c][i]);
    end
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!in_chain[age_order[c][i]] && !untested[age_order[c][i]]) spare[c].push_back(age_order[c][i]);
    end
  endfunction

  function automatic int take_spare(int c);
    if (spare[c].size() > 0) return spare[c].pop_front();
    return chain[c].pop_back();
  endfunction

  function automatic int pairs_left(int c);
    int count;
    count = 0;
    for (int a = 0; a < ENTRIES; a++) count += ENTRIES - $countones(pair_tested[c][a]);
    return count;
  endfunction

  task automatic age_pairs(ref int next_line);
    int target [SLICES];
    int renew [SLICES];
    bit chained [SLICES];
    int left;
    int steps;
    int answers;
    int waited;
    int spares;
    longint start;
    for (int c = 0; c < SLICES; c++) begin
      for (int a = 0; a < ENTRIES; a++) pair_tested[c][a] = 64'd1 << a;
    end

    // equal weights, so every slice drains at the same rate
    register_write(0, REG_WEIGHT, 16'h0011);
    fill_slices(next_line);

    // a run takes about 350 steps in 82,000 cycles, and the step budget of
    // about twice that runs out before the watchdog
    watchdog_cycles = cycle + 180000;
    start = cycle;
    steps = 0;
    answers = 0;
    spares = 0;
    left = SLICES * ENTRIES * (ENTRIES - 1);
    while (left > 0 && steps < 700) begin
      steps++;

      // chains, or slots to renew where no untested pair runs forward in age
      for (int c = 0; c < SLICES; c++) begin
        target[c] = media_answered[c];
        renew[c] = 0;
        chained[c] = 1'b0;
        held_queue[c].delete();
        if (pairs_left(c) == 0) continue;
        sort_by_age(c);
        longest_chain(c);
        chained[c] = chain[c].size() >= 2;
        if (!chained[c]) slots_to_renew(c);
      end

      drs_block = 1'b1;
      for (int c = 0; c < SLICES; c++) begin
        if (chained[c]) begin
          spare_slots(c);
          repeat (fill_count(c, 1)) held_queue[c].push_back(take_spare(c));
          spares += held_queue[c].size();
          for (int i = chain[c].size() - 1; i >= 0; i--) held_queue[c].push_back(chain[c][i]);
          foreach (chain[c][i]) begin
            if (i > 0) pair_tested[c][chain[c][i - 1]][chain[c][i]] = 1'b1;
          end
          renew[c] = held_queue[c].size();
        end else begin
          foreach (chain[c][i]) media_answer(c, ANSWER_SLOT, chain[c][i], 1'b0);
          renew[c] = chain[c].size();
        end
        target[c] += renew[c];
      end
      answer_held_queues(1);
      wait_answered(target);
      drs_block = 1'b0;

      // refills wait for their slot credits, so each takes a slot as it frees
      for (int k = 0; k <= ENTRIES; k++) begin
        for (int c = 0; c < SLICES; c++) begin
          if (k < renew[c]) begin
            void'(send_read(slice_line(c, next_line)));
            next_line++;
          end
        end
      end
      for (int c = 0; c < SLICES; c++) answers += renew[c];

      waited = 0;
      for (int c = 0; c < SLICES; c++) begin
        while (u_host.queued() > 0 || slice_pending[c] != ENTRIES || media_outstanding[c] != ENTRIES) begin
          @(posedge core_clk);
          waited++;
          if (waited > 4000) begin
            fail($sformatf("age pairs: slice %0d holds %0d of its requests after step %0d, %0d at the media",
                           c, slice_pending[c], steps, media_outstanding[c]));
            $display("BENCH FAIL");
            $finish;
          end
        end
      end
      held_finish();
      left = 0;
      for (int c = 0; c < SLICES; c++) left += pairs_left(c);
    end
    register_write(0, REG_WEIGHT, 16'h0014);
    $display("age pairs: %0d ordered pairs in each slice, %0d steps, %0d responses (%0d spare), %0d cycles, %0d left",
             ENTRIES * (ENTRIES - 1), steps, answers, spares, cycle - start, left);
    if (left > 0) fail($sformatf("age pairs: %0d ordered pairs of slots not tested", left));
  endtask

  task automatic pick_order_all();
    int next_line;
    $display("pick order: oldest ready slot first, every slice");
    next_line = 2000;
    for (int c = 0; c < SLICES; c++) media_scripted[c] = 1'b1;
    fill_slices(next_line);

    // every slot ready at once, in allocation order and reversed
    for (int pass = 0; pass < 2; pass++) begin
      drs_block = 1'b1;
      for (int c = 0; c < SLICES; c++) begin
        held_queue[c].delete();
        for (int s = 0; s < ENTRIES; s++) held_queue[c].push_back(s);
        held_queue[c].shuffle();
      end
      answer_held_queues(1);
      drs_block = 1'b0;
      wait_quiet(4000);
      held_finish();
      fill_slices(next_line);
      if (pass == 0) begin
        for (int s = ENTRIES - 1; s >= 0; s--) make_youngest(s, next_line);
      end
    end

    age_pairs(next_line);
    for (int c = 0; c < SLICES; c++) begin
      repeat (ENTRIES) media_answer(c, ANSWER_OLDEST, 0, 1'b0);
    end
    wait_quiet(8000);

    // writes and reads in alternate slots
    for (int c = 0; c < SLICES; c++) begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (k % 2 == 0) void'(send_write(slice_line(c, next_line), draw64(), 1'b0));
        else void'(send_read(slice_line(c, next_line)));
        next_line++;
      end
    end
    drs_block = 1'b1;
    ndr_block = 1'b1;
    for (int c = 0; c < SLICES; c++) begin
      wait_media_outstanding(c, ENTRIES);
      held_queue[c].delete();
      for (int s = 0; s < ENTRIES; s++) held_queue[c].push_back(s);
      held_queue[c].shuffle();
    end
    answer_held_queues(2);
    drs_block = 1'b0;
    ndr_block = 1'b0;
    wait_quiet(8000);
    held_finish();
    for (int c = 0; c < SLICES; c++) media_scripted[c] = 1'b0;
  endtask

  // pick and tag table ports
  // With the host held, seven spares fill slice 0's path (the two-entry
  // FIFOs of both spine stages and of the hub, then the output register),
  // so the read stage and pick register are empty. A read answered next
  // (R1) is stored at its edge 1, picked at edge 2 and read at edge 3,
  // unless a write holds the read. Its neighbours follow with gaps of 0 to
  // 2 cycles, so with gap 0 the third read and with gap 1 the second is
  // written at R1's edge 3. The release offsets run from before R1's answer
  // to well past its edge 3, so in the later rounds of each gap the host is
  // still held at that edge and the write meets the read, while the earlier
  // rounds release the path around it.
  localparam int PORT_SPARES = 7;

  int next_port_line = 3000;
  int port_rounds = 0;
  int port_held = 0;
  int port_clashes = 0;
  int tag_beside = 0;
  int tag_holding = 0;

  task automatic port_round(int reads, int gap, int offset, bit forge);
    logic [15:0] spares[$];
    logic [15:0] tags[$];
    longint start;
    int count;
    int dropped;
    int free_slot;
    for (int k = 0; k < PORT_SPARES; k++) spares.push_back(send_read(slice_line(0, next_port_line++)));
    for (int k = 0; k < reads; k++) tags.push_back(send_read(slice_line(0, next_port_line++)));
    wait_media_outstanding(0, PORT_SPARES + reads);
    port_done.delete();
    port_first_completion = -1;
    port_watch = 1'b1;

    // spares fill the path
    drs_block = 1'b1;
    free_slot = slot_of(0, spares[0]);
    count = media_answered[0] + PORT_SPARES;
    foreach (spares[k]) media_answer(0, ANSWER_SLOT, slot_of(0, spares[k]), 1'b0);
    while (media_answered[0] < count) @(posedge core_clk);
    repeat (HELD_SETTLE) @(posedge core_clk);

    // reads, then a made-up response to the first spare's freed slot
    dropped = dropped_responses;
    foreach (tags[k]) begin
      if (k > 0) repeat (gap) media_answer(0, ANSWER_IDLE, 0, 1'b0);
      media_answer(0, ANSWER_SLOT, slot_of(0, tags[k]), 1'b0);
    end
    if (forge) begin
      repeat (gap) media_answer(0, ANSWER_IDLE, 0, 1'b0);
      media_answer(0, ANSWER_FORGED, free_slot, 1'b0);
    end
    repeat (offset) @(posedge core_clk);
    drs_block = 1'b0;
    wait_quiet(2000);
    for (int k = 0; k < 20 && forge && dropped_responses == dropped; k++) @(posedge core_clk);
    port_watch = 1'b0;
    port_rounds++;
    if (forge && dropped_responses == dropped) fail("tag port round: the made-up response was not seen at the media port");
    if (!port_done.exists(tags[0])) return;

    // R1 is stored and read at edge 3 only if no completion left before then
    start = port_done[tags[0]].answered_at;
    if (port_first_completion <= start + 3) return;
    port_held++;
    foreach (tags[k]) begin
      if (k > 0 && port_done.exists(tags[k]) && port_done[tags[k]].answered_at == start + 2) port_clashes++;
    end
    if (forge && port_dropped_at == start + 3) tag_beside++;
    if (forge && port_dropped_at > start + 3 && port_dropped_at < port_first_completion) tag_holding++;
  endtask

  task automatic model_pick_port();
    int rounds;
    $display("model_pick_port");
    media_scripted[0] = 1'b1;
    rounds = port_rounds;
    port_held = 0;
    port_clashes = 0;
    for (int gap = 0; gap < 3; gap++) begin
      for (int offset = 0; offset < 12; offset++) port_round(3, gap, offset, 1'b0);
    end
    media_scripted[0] = 1'b0;
    $display("model_pick_port: %0d rounds, %0d with the host held past the first stored read, %0d responses written as it was due",
             port_rounds - rounds, port_held, port_clashes);
    if (port_clashes == 0) fail("model_pick_port: no response was written as a picked slot was due to be read");
  endtask

  // a made-up response beside the pick's read, then while the read stage holds
  task automatic model_tag_port();
    int rounds;
    $display("model_tag_port");
    media_scripted[0] = 1'b1;
    rounds = port_rounds;
    port_held = 0;
    tag_beside = 0;
    tag_holding = 0;
    for (int gap = 0; gap < 5; gap++) port_round(1, gap, 16, 1'b1);
    media_scripted[0] = 1'b0;
    $display("model_tag_port: %0d rounds, %0d made-up responses beside the pick's read, %0d while the read stage held",
             port_rounds - rounds, tag_beside, tag_holding);
    if (tag_beside == 0) fail("model_tag_port: no made-up response came beside the pick's read");
    if (tag_holding == 0) fail("model_tag_port: no made-up response came while the read stage held");
  endtask

  // a ring access is carried out in one core cycle, at a fixed distance from
  // the ring edge that starts it; a counter read while one event a cycle
  // passes tells which event falls in that cycle
  typedef enum {EVENT_UNMAPPED, EVENT_DROPPED, EVENT_WRITE_ERROR} event_kind_t;

  task automatic events_at(event_kind_t kind, int c, int first, int count);
    case (kind)
      EVENT_UNMAPPED: begin
        repeat (first) @(posedge core_clk);
        repeat (count) void'(send_read(free_line(24'h000040)));
      end
      default: begin
        repeat (first) media_answer(c, ANSWER_IDLE, 0, 1'b0);
        repeat (count) begin
          if (kind == EVENT_DROPPED) media_answer(c, ANSWER_FORGED, 5, 1'b0);
          else media_answer(c, ANSWER_OLDEST, 0, 1'b1);
        end
      end
    endcase
  endtask

  // writes held at the media, for write errors to be answered later
  task automatic hold_writes(int c, int count);
    for (int k = 0; k < count; k++) void'(send_write(slice_line(c, 5000 + k), draw64(), 1'b0));
    wait_media_outstanding(c, count);
  endtask

  task automatic access_with_events(event_kind_t kind, int c, int first, int count, bit write, logic [9:0] address,
                                    output logic [15:0] read_data);
    int status;
    int node;
    node = (kind == EVENT_UNMAPPED) ? 0 : c + 1;
    if (kind == EVENT_WRITE_ERROR) hold_writes(c, count);
    @(posedge ring_clk);
    fork
      events_at(kind, c, first, count);
    join_none
    ring_access(node, write, address, 16'h0, status, read_data);
    if (status != int'(write ? RING_DONE : RING_DATA)) fail($sformatf("node %0d address %h: status %0d", node, address, status));
    wait_quiet(4000);
  endtask

  function logic [9:0] counter_of(event_kind_t kind);
    case (kind)
      EVENT_UNMAPPED: return REG_UNMAPPED_COUNT;
      EVENT_DROPPED: return REG_DROPPED_COUNT;
      default: return REG_WRITE_ERROR_COUNT;
    endcase
  endfunction

  // the offset of the event that falls in the access cycle, -1 if not found
  task automatic align_events(event_kind_t kind, int c, output int offset);
    logic [15:0] earlier;
    logic [15:0] seen;
    logic [15:0] ignored;
    int node;
    node = (kind == EVENT_UNMAPPED) ? 0 : c + 1;
    offset = -1;
    register_read(node, counter_of(kind), earlier);
    access_with_events(kind, c, 4, 32, 1'b0, counter_of(kind), seen);
    offset = 4 + int'(seen - earlier);

    // the event at the offset is not yet counted when read, the one before it is
    register_read(node, counter_of(kind), earlier);
    access_with_events(kind, c, offset, 1, 1'b0, counter_of(kind), seen);
    if (seen != earlier) offset = -1;
    register_read(node, counter_of(kind), earlier);
    access_with_events(kind, c, offset - 1, 1, 1'b0, counter_of(kind), seen);
    if (seen != earlier + 16'd1) offset = -1;
    if (offset < 0) fail($sformatf("no event could be placed in the cycle of a ring access to node %0d", node));
    register_read(node, counter_of(kind), ignored);
  endtask

  // an event in the cycle of a clearing write is neither counted nor captured
  int ignored_status;

  task automatic clear_with_event(event_kind_t kind, int c);
    int offset;
    int node;
    logic [15:0] count;
    logic [15:0] low;
    logic [15:0] middle;
    logic [15:0] high;
    logic [15:0] low_before;
    logic [15:0] ignored;
    logic [9:0] low_register;
    node = (kind == EVENT_UNMAPPED) ? 0 : c + 1;
    low_register = (kind == EVENT_UNMAPPED) ? REG_UNMAPPED_ADDR0 : REG_WRITE_ERROR_DPA0;
    align_events(kind, c, offset);
    if (offset < 0) return;

    access_with_events(kind, c, offset, 1, 1'b1, counter_of(kind), ignored);
    register_read(node, counter_of(kind), count);
    if (count != 16'd0) begin
      fail($sformatf("node %0d counted the event in the cycle of the write that cleared register %h", node, counter_of(kind)));
    end

    // with the valid bit clear and again with it set, the address stays as it was
    if (kind != EVENT_DROPPED) begin
      for (int valid = 0; valid < 2; valid++) begin
        ring_access(node, 1'b1, low_register, 16'h0, ignored_status, ignored);
        if (valid == 1) access_with_events(kind, c, 0, 1, 1'b0, low_register, ignored);
        register_read(node, low_register, low_before);
        access_with_events(kind, c, offset, 1, 1'b1, low_register, ignored);
        register_read(node, low_register, low);
        register_read(node, low_register + 10'd2, high);
        if (high[15] || low != low_before) begin
          fail($sformatf("node %0d captured the event in the cycle of the write that cleared its valid bit (valid before %0d)", node, valid));
        end
      end
    end

    // the model takes the status registers as read
    register_read(node, counter_of(kind), count);
    register_read(node, low_register, low);
    register_read(node, low_register + 10'd1, middle);
    register_read(node, low_register + 10'd2, high);
    if (kind == EVENT_UNMAPPED) begin
      model.unmapped_count = count;
      model.unmapped_valid = high[15];
      model.unmapped_open = 1'b0;
      model.unmapped_known = 1'b1;
      model.unmapped_addr = {high[13:0], middle, low};
      model.unmapped_candidates.delete();
    end else begin
      register_read(node, REG_DROPPED_COUNT, count);
      model.dropped_count[c] = count;
      register_read(node, REG_WRITE_ERROR_COUNT, count);
      model.write_error_count[c] = count;
      model.write_error_valid[c] = high[15];
      model.write_error_line[c] = {high[13:0], middle, low};
    end
  endtask

  // weighted round-robin shares with every slice backlogged, measured over
  // ten rounds of the weights after one round has passed; with unmapped set,
  // unmapped reads keep the top's FIFO full as one more input of weight 1
  task automatic merge_shares(logic [15:0] weight, bit unmapped);
    int total;
    int expected;
    real percent;
    if (unmapped) $display("merge shares with WEIGHT %h and the unmapped FIFO backlogged", weight);
    else $display("merge shares with WEIGHT %h", weight);
    register_write(0, REG_WEIGHT, weight);
    host_ready_percent = 100;
    for (int c = 0; c < SLICES; c++) media_scripted[c] = 1'b1;
    drs_block = 1'b1;
    for (int k = 0; k < ENTRIES; k++) begin
      for (int c = 0; c < SLICES; c++) void'(send_read(slice_line(c, 4000 + k)));
    end
    for (int c = 0; c < SLICES; c++) wait_media_outstanding(c, ENTRIES);
    for (int c = 0; c < SLICES; c++) begin
      repeat (ENTRIES) media_answer(c, ANSWER_OLDEST, 0, 1'b0);
    end
    for (int c = 0; c < SLICES; c++) wait_media_outstanding(c, 0);
    total = unmapped ? 1 : 0;
    if (unmapped) repeat (48) void'(send_read(free_line(24'h000040)));
    repeat (40) @(posedge core_clk);

    for (int c = 0; c < SLICES; c++) begin
      share_count[c] = 0;
      total += model.slice_weight(c);
    end
    share_unmapped = 0;
    share_skip = total;
    share_left = 10 * total;
    drs_block = 1'b0;
    wait (share_left == 0);
    for (int c = 0; c < SLICES; c++) begin
      expected = 10 * model.slice_weight(c);
      $display("slice %0d: %0d of %0d completions, weight %0d of %0d", c, share_count[c], 10 * total, model.slice_weight(c), total);
      if (share_count[c] < expected - model.slice_weight(c) - 2 || share_count[c] > expected + model.slice_weight(c) + 2) begin
        fail($sformatf("slice %0d took %0d of %0d completions under backlog, %0d expected", c, share_count[c], 10 * total, expected));
      end
    end
    if (unmapped) begin
      percent = 100.0 * real'(share_unmapped) / real'(10 * total);
      $display("unmapped FIFO: %0d of %0d completions (%0.2f%%), weight 1 of %0d", share_unmapped, 10 * total, percent, total);
      if (weight == 16'h0014) $display("FIGURE unmapped_share_percent %0.2f", percent);
      if (share_unmapped < 8 || share_unmapped > 12) begin
        fail($sformatf("the unmapped FIFO took %0d of %0d completions under backlog, 10 expected", share_unmapped, 10 * total));
      end
    end
    wait_quiet(8000);
    for (int c = 0; c < SLICES; c++) media_scripted[c] = 1'b0;
  endtask

  // every bit of the first failing address, in every slice and at the top
  task automatic error_address_check(int c);
    register_check(c + 1, REG_WRITE_ERROR_DPA0);
    register_check(c + 1, REG_WRITE_ERROR_DPA1);
    register_check(c + 1, REG_WRITE_ERROR_DPA2);
  endtask

  task automatic capture_patterns();
    logic [45:0] patterns[2];
    logic [45:0] pattern;
    patterns[0] = 46'h2aaa_aaaa_aaaa;
    patterns[1] = 46'h1555_5555_5555;
    $display("first failing addresses with alternating bits");
    for (int c = 0; c < SLICES; c++) media_scripted[c] = 1'b1;
    foreach (patterns[i]) begin
      pattern = patterns[i];
      configure_decoder(6, make_decoder(1'b1, 4, 0, 1'b0, 24'h000800, 24'h000004, pattern[45:22], 32'h0000_3210));
      configure_decoder(7, make_decoder(1'b1, 4, 0, 1'b1, 24'h000804, 24'h000004, pattern[45:22], 32'h0000_7654));
      register_write(0, REG_UNMAPPED_ADDR0, 16'h0);
      for (int c = 0; c < SLICES; c++) register_write(c + 1, REG_WRITE_ERROR_DPA0, 16'h0);

      // the second write of each slice waits in the queue
      for (int c = 0; c < SLICES; c++) begin
        if (model.route(hpa_line(model.decoders[(c < 4) ? 6 : 7], 52'({pattern[21:2], 2'(c % 4)}), 52'(pattern[1:0]))).line != pattern) begin
          fail($sformatf("capture patterns: slice %0d does not receive DPA line %h", c, pattern));
        end
        media_block[c] = 1'b1;
        repeat (2) void'(send_write(hpa_line(model.decoders[(c < 4) ? 6 : 7], 52'({pattern[21:2], 2'(c % 4)}), 52'(pattern[1:0])), draw64(), 1'b0));
        repeat (2) media_answer(c, ANSWER_OLDEST, 0, 1'b1);
      end
      void'(send_read(pattern));
      repeat (40) @(posedge core_clk);
      for (int c = 0; c < SLICES; c++) media_block[c] = 1'b0;
      wait_quiet(4000);
      for (int c = 0; c < SLICES; c++) error_address_check(c);
      register_check(0, REG_UNMAPPED_ADDR2);
    end
    for (int c = 0; c < SLICES; c++) media_scripted[c] = 1'b0;
  endtask

  // a clearing write in a stream of write errors, once to the count and once
  // to the first failing address: the event in the cycle of the write must
  // be left out of both or kept in both
  task automatic error_stream(logic [9:0] address, int count, output logic [45:0] lines[$]);
    int status;
    logic [15:0] read_data;
    lines.delete();
    for (int k = 0; k < count; k++) begin
      lines.push_back(model.route(slice_line(0, 3000 + k)).line);
    end
    @(posedge ring_clk);
    for (int k = 0; k < count; k++) begin
      void'(send_write(slice_line(0, 3000 + k), draw64(), 1'b0));
      media_answer(0, ANSWER_OLDEST, 0, 1'b1);
    end
    ring_access(1, 1'b1, address, 16'h0, status, read_data);
    if (status != int'(RING_DONE)) fail($sformatf("clearing write of %h during write errors: status %0d", address, status));
    wait_quiet(4000);
  endtask

  task automatic clear_during_errors();
    logic [45:0] lines[$];
    logic [15:0] count;
    logic [15:0] low;
    logic [15:0] middle;
    logic [15:0] high;
    logic [45:0] captured;
    int index;
    int stream;
    $display("clearing writes during a stream of write errors");
    stream = 40;
    settle_media(2, 2, 100, 1'b0, 0, 0);
    host_ready_percent = 100;
    media_scripted[0] = 1'b1;

    error_stream(REG_WRITE_ERROR_COUNT, stream, lines);
    register_read(1, REG_WRITE_ERROR_COUNT, count);
    model.write_error_count[0] = count;

    register_read(1, REG_WRITE_ERROR_DPA2, high);
    if (!high[15]) fail("a write error left WRITE_ERROR_DPA2 without its valid bit");
    error_stream(REG_WRITE_ERROR_DPA0, stream, lines);
    register_read(1, REG_WRITE_ERROR_DPA0, low);
    register_read(1, REG_WRITE_ERROR_DPA1, middle);
    register_read(1, REG_WRITE_ERROR_DPA2, high);
    captured = {high[13:0], middle, low};
    index = stream;
    if (high[15]) begin
      index = -1;
      foreach (lines[i]) if (lines[i] == captured) index = i;
      if (index < 0) fail($sformatf("WRITE_ERROR_DPA holds line %h, which no write of the stream failed on", captured));
    end
    model.write_error_valid[0] = high[15];
    model.write_error_line[0] = captured;
    $display("stream of %0d write errors: %0d counted after the clear, error %0d captured after the clear", stream, count, index);
    if (count == 0 || count >= stream || index == 0 || index >= stream) begin
      fail("the clearing write did not fall inside the stream of write errors");
    end else if (int'(count) + index > stream) begin
      fail("the write error in the cycle of a clearing write was counted but not captured");
    end else if (int'(count) + index < stream) begin
      fail("the write error in the cycle of a clearing write was captured but not counted");
    end
    media_scripted[0] = 1'b0;
    status_check(9'h002);
  endtask

  // same line, write buffer and completion buffer hazards, media credits
  task automatic test_ordering();
    logic [15:0] tag;
    logic [63:0] data_seed;
    decoder_t decoder;
    setting_small();
    decoder = model.decoders[0];

    settle_media(2, 30, 80, 1'b1, 0, 0);
    host_send_percent = 95;
    host_ready_percent = 80;
    for (int i = 0; i < 500; i++) begin
      if (draw(2) == 1) void'(send_write(hpa_line(decoder, 52'(draw(3)), 52'(draw(2))), draw64(), 1'b0));
      else void'(send_read(hpa_line(decoder, 52'(draw(3)), 52'(draw(2)))));
      while (u_host.queued() > 16) @(posedge core_clk);
    end
    wait_quiet(10000);

    // back-to-back writes to one slice with its queue empty
    settle_media(3, 3, 100, 1'b0, 0, 0);
    host_send_percent = 100;
    host_ready_percent = 100;
    for (int k = 0; k < 12; k++) begin
      void'(send_write(hpa_line(decoder, 52'(8 * k + 1), 0), draw64(), 1'b0));
      void'(send_write(hpa_line(decoder, 52'(8 * k + 5), 0), draw64(), 1'b0));
      wait_quiet(2000);
    end
    for (int k = 0; k < 12; k++) begin
      void'(send_read(hpa_line(decoder, 52'(8 * k + 1), 0)));
      void'(send_read(hpa_line(decoder, 52'(8 * k + 5), 0)));
    end
    wait_quiet(4000);

    // response bursts to one slice
    settle_media(20, 40, 100, 1'b1, 8, 0);
    for (int i = 0; i < 240; i++) begin
      if (draw(3) == 0) void'(send_write(hpa_line(decoder, 52'(4 * draw(40) + 2), 52'(draw(4))), draw64(), 1'b0));
      else void'(send_read(hpa_line(decoder, 52'(4 * draw(40) + 2), 52'(draw(4)))));
    end
    wait_quiet(10000);

    // a read behind a write to its line while media credits are exhausted
    settle_media(60, 60, 100, 1'b0, 0, 0);
    register_write(1, REG_CREDIT_DRAM, 16'h1);
    for (int k = 0; k < 4; k++) begin
      void'(send_write(hpa_line(decoder, 52'(4 * (k + 100)), 0), draw64(), 1'b0));
      void'(send_read(hpa_line(decoder, 52'(4 * (k + 200)), 0)));
      repeat (20) @(posedge core_clk);
      data_seed = draw64();
      void'(send_write(hpa_line(decoder, 52'(4 * k), 1), data_seed, 1'b0));
      repeat (20) @(posedge core_clk);
      tag = send_read(hpa_line(decoder, 52'(4 * k), 1));
      exact_seed[tag] = data_seed;
      wait_quiet(4000);
    end
    register_write(1, REG_CREDIT_DRAM, 16'(ENTRIES));

    // cases of the protocol models
    setting_directed();
    settle_media(3, 3, 100, 1'b0, 0, 0);
    model_bypass_write_pair();
    model_bypass_behind_pop();
    model_pop_port();
    model_pick_port();
    model_tag_port();
    model_pop_stall_port();
    model_stale_response();
    model_slot_credits();
    model_media_credits();
    pick_order_all();
  endtask

  // media errors on buffered completions, every slice
  // Reads of poisoned lines come back with the media error set, and the
  // writes of the same step are answered with an error, which only the
  // slice's write error registers show.
  localparam int ERROR_READS = 4;
  localparam int ERROR_WRITES = 2;

  task automatic buffered_errors();
    logic [15:0] tags [SLICES][$];
    int next_line;
    $display("media errors on buffered completions, every slice");
    setting_directed();
    settle_media(3, 3, 100, 1'b0, 0, 0);
    next_line = 6000;
    for (int c = 0; c < SLICES; c++) begin
      for (int k = 0; k < ERROR_READS; k++) void'(send_write(slice_line(c, next_line + k), draw64(), 1'b1));
    end
    wait_quiet(4000);

    // spares, then the erroneous reads and writes
    for (int c = 0; c < SLICES; c++) media_scripted[c] = 1'b1;
    for (int c = 0; c < SLICES; c++) begin
      tags[c].delete();
      for (int k = 0; k < fill_count(c, 2); k++) tags[c].push_back(send_read(slice_line(c, next_line + 100 + k)));
      for (int k = 0; k < ERROR_READS; k++) begin
        tags[c].push_back(send_read(slice_line(c, next_line + k)));
        if (k < ERROR_WRITES) tags[c].push_back(send_write(slice_line(c, next_line + 200 + k), draw64(), 1'b0));
      end
    end
    drs_block = 1'b1;
    ndr_block = 1'b1;
    for (int c = 0; c < SLICES; c++) begin
      wait_media_outstanding(c, tags[c].size());
      held_queue[c].delete();
      foreach (tags[c][k]) held_queue[c].push_back(slot_of(c, tags[c][k]));
    end
    held_write_error = 1'b1;
    answer_held_queues(2);
    held_write_error = 1'b0;
    drs_block = 1'b0;
    ndr_block = 1'b0;
    wait_quiet(4000);
    held_finish();
    for (int c = 0; c < SLICES; c++) media_scripted[c] = 1'b0;
    status_check(9'h1fe);
  endtask

  // unmapped requests, poison, media errors and dropped responses
  task automatic blocker();
    repeat (6) begin
      repeat (150) @(posedge core_clk);
      drs_block = 1'b1;
      repeat (20) @(posedge core_clk);
      drs_block = 1'b0;
    end
  endtask

  task automatic test_errors();
    logic [45:0] lines[$];
    logic [45:0] addr;
    setting_a();
    settle_media(4, 40, 90, 1'b1, 0, 0);
    host_send_percent = 100;
    host_ready_percent = 90;

    // the first unmapped address, alone
    void'(send_write(free_line(24'h000008), draw64(), 1'b0));
    wait_quiet(2000);
    status_check(9'h001);

    // poisoned writes read back
    for (int i = 0; i < 24; i++) begin
      addr = decoder_line(draw(5), 1'b1);
      lines.push_back(addr);
      void'(send_write(addr, draw64(), draw(3) != 0));
    end
    wait_quiet(4000);
    foreach (lines[i]) void'(send_read(lines[i]));
    wait_quiet(4000);

    // media faults and responses to drop, under traffic with DRS stalls
    set_faults(1'b1);
    for (int c = 0; c < SLICES; c++) media_bad_percent[c] = 5;
    host_ready_percent = 100;
    fork
      blocker();
    join_none
    random_traffic(800, 40, 5, 25, 8'hff, 50, 24'h000008);
    wait_quiet(20000);
    for (int c = 0; c < SLICES; c++) media_bad_percent[c] = 0;
    set_faults(1'b0);
    status_check(9'h1ff);

    // clearing writes
    register_write(0, REG_UNMAPPED_COUNT, 16'h0);
    register_write(0, REG_UNMAPPED_ADDR0, 16'h0);
    register_write(3, REG_DROPPED_COUNT, 16'h0);
    register_write(3, REG_WRITE_ERROR_COUNT, 16'h0);
    register_write(3, REG_WRITE_ERROR_DPA0, 16'h0);
    status_check(9'h009);

    clear_during_errors();
    capture_patterns();
    clear_with_event(EVENT_UNMAPPED, 0);
    buffered_errors();
  endtask

  // clearing writes that meet an event in their own cycle, in the top and a slice
  task automatic test_clearing();
    setting_small();
    setting_directed();
    settle_media(2, 2, 100, 1'b0, 0, 0);
    host_ready_percent = 100;
    clear_with_event(EVENT_UNMAPPED, 0);
    media_scripted[0] = 1'b1;
    clear_with_event(EVENT_DROPPED, 0);
    clear_with_event(EVENT_WRITE_ERROR, 0);
    media_scripted[0] = 1'b0;
  endtask

  // reset value, write and read back of one register
  task automatic register_exercise(int node, logic [9:0] address);
    if (model.register_value(node, address) != model.reset_value(node, address)) fail("model: register not at its reset value");
    register_check(node, address);
    register_write(node, address, 16'(draw(65536)));
    register_check(node, address);
  endtask

  task automatic test_registers();
    logic [9:0] address;
    logic [15:0] value;
    int status;
    int first_status;
    int second_status;
    logic [15:0] read_data;
    int high_halves[4] = '{DEC_BASE_HI, DEC_SIZE_HI, DEC_DPA_HI, DEC_TARGET_HI};
    int pair_nodes[2] = '{0, 8};

    // the top: decoder 0 whole, the high halves of decoder 7, one register
    // of each other decoder, and the global registers
    for (int k = 0; k < 9; k++) register_exercise(0, 10'(k));
    foreach (high_halves[i]) register_exercise(0, 10'(16 * 7 + high_halves[i]));
    for (int d = 1; d < 7; d++) register_exercise(0, 10'(16 * d + (d + 2) % 9));
    for (int a = 10'h080; a <= 10'h084; a++) register_exercise(0, 10'(a));

    // slices: the first and the last whole, one register of the others
    for (int a = 0; a < 8; a++) register_exercise(1, 10'(a));
    register_exercise(8, REG_TIER);
    register_exercise(8, REG_CREDIT_NV);
    for (int node = 2; node < 8; node++) register_exercise(node, 10'(node % 3));

    // unmapped addresses and missing nodes
    register_check(0, 10'h009 + 10'(16 * draw(8)));
    register_check(1, 10'(8 + draw(1016)));
    register_check(5, 10'h008);
    register_write(0, 10'h085, 16'hffff);
    register_write(8, 10'h3ff, 16'hffff);
    register_check(0, 10'h07f);
    for (int hops = 9; hops < 16; hops += 3) begin
      ring_access(hops, hops[0], 10'(draw(1024)), 16'h1234, status, read_data);
      if (status != RING_NO_NODE) fail($sformatf("hops %0d: status %0d, expected the request back", hops, status));
    end

    // back to back to one node, then a broken frame
    foreach (pair_nodes[i]) begin
      int node;
      node = pair_nodes[i];
      address = (node == 0) ? 10'(16 * draw(8) + DEC_BASE_LO) : REG_CREDIT_NV;
      value = 16'(draw(65536));
      u_ring.access_pair(node, address, value, address ^ 10'h002, 16'h5555, 0, first_status, second_status);
      if (first_status != int'(RING_DONE) || second_status != int'(RING_BUSY)) begin
        fail($sformatf("node %0d back-to-back writes answered %0d and %0d, expected done and busy", node, first_status, second_status));
      end
      model.register_write(node, address, value);
      register_check(node, address ^ 10'h002);
      u_ring.broken_frame(node, 1'b1, address);
      register_check(node, address);
    end

    // the second frame in each cycle of the first one's handshake and response
    for (int node = 0; node < 2; node++) begin
      for (int gap = 1; gap < 8; gap++) busy_window(node, gap);
    end
    register_write(1, REG_CREDIT_DRAM, 16'(ENTRIES));
    register_write(1, REG_CREDIT_NV, 16'(ENTRIES));
  endtask

  // a second frame in a given cycle of the first one's handshake
  task automatic busy_window(int node, int gap);
    logic [9:0] first_address;
    logic [9:0] second_address;
    logic [15:0] first_value;
    logic [15:0] second_value;
    int first_status;
    int second_status;
    int strays;
    first_address = (node == 0) ? 10'(16 * 6 + DEC_DPA_LO) : REG_CREDIT_DRAM;
    second_address = (node == 0) ? 10'(16 * 6 + DEC_DPA_HI) : REG_CREDIT_NV;
    first_value = 16'(draw(65536));
    second_value = 16'(draw(65536));
    strays = u_ring.stray_frames;
    u_ring.access_pair(node, first_address, first_value, second_address, second_value, gap, first_status, second_status);
    repeat (40) @(posedge ring_clk);
    if (first_status != int'(RING_DONE) || !(second_status == int'(RING_DONE) || second_status == int'(RING_BUSY))) begin
      fail($sformatf("node %0d writes %0d cycles apart answered %0d and %0d", node, gap, first_status, second_status));
    end
    if (u_ring.stray_frames != strays) begin
      fail($sformatf("node %0d answered an access twice, with a second frame %0d cycles behind it", node, gap));
    end
    model.register_write(node, first_address, first_value);
    if (second_status == int'(RING_DONE)) model.register_write(node, second_address, second_value);
    register_check(node, second_address);
  endtask

  // the register a reset test writes: a decoder base or a credit limit
  function logic [9:0] probe_address(int node);
    return (node == 0) ? 10'(16 * 3 + DEC_BASE_LO) : REG_CREDIT_NV;
  endfunction

  task automatic probe_check(int node, int status, logic [15:0] old_value, logic [15:0] value, bit core_was_reset);
    logic [15:0] now;
    logic [9:0] address;
    bit ok;
    address = probe_address(node);
    register_read(node, address, now);
    if (core_was_reset) begin
      ok = (now == model.reset_value(node, address)) || (status == RING_DONE && now == (value & model.register_mask(node, address)));
    end else begin
      ok = (now == old_value) || (now == (value & model.register_mask(node, address)));
      if (status == RING_DONE) ok = now == (value & model.register_mask(node, address));
    end
    if (!ok) begin
      fail($sformatf("node %0d register %h reads %h after a reset during its write of %h (status %0d, before %h)",
                     node, address, now, value, status, old_value));
    end
    model.register_write(node, address, now);
  endtask

  // resets in each cycle of a ring-to-core access
  task automatic reset_sweep(bit core, bit ring, int steps, real step_ns);
    int status;
    int node;
    logic [15:0] read_data;
    logic [15:0] old_value;
    logic [15:0] value;
    real delay;
    for (int k = 0; k < steps; k++) begin
      node = k % NODES;
      value = 16'(draw(65536)) | 16'h0001;
      old_value = model.register_value(node, probe_address(node));
      delay = step_ns * (real'(k) + 0.01 * real'(draw(100)));
      if (core) void'(send_read(free_line(24'h000020)));
      fork
        u_ring.access(node, 1'b1, probe_address(node), value, 1'b0, status, read_data);
        begin
          #(delay);
          fork
            if (core) core_reset(core_reset_ns());
            if (ring) ring_reset(ring_reset_ns());
          join
        end
      join
      if (!(status == RING_DONE || (core && status == RING_ERROR) || (ring && status == RING_ABANDONED))) begin
        fail($sformatf("reset %0d ns into a write of node %0d: answer %0d", int'(delay), node, status));
      end
      wait (ring_rst_n && core_rst_n);
      #(4.0 * ring_period);
      wait (ring_in_ready === 1'b1);
      probe_check(node, status, old_value, value, core);
    end
    wait_quiet(2000);
  endtask

  // traffic running across resets
  task automatic background_traffic(int count, bit [7:0] decoders);
    random_traffic(count, 40, 0, 5, decoders, 60, 24'h000010);
  endtask

  task automatic first_ring_access();
    int status;
    logic [15:0] read_data;
    wait (ring_in_ready === 1'b0);
    u_ring.access(0, 1'b0, REG_WEIGHT, 16'h0, 1'b1, status, read_data);
    if (status != RING_DATA || read_data != model.register_value(0, REG_WEIGHT)) begin
      fail($sformatf("first ring access after ring reset: status %0d data %h", status, read_data));
    end
  endtask

  task automatic test_core_reset();
    logic [15:0] tag;
    setting_small();
    settle_media(20, 80, 90, 1'b1, 0, 0);
    host_send_percent = 80;
    host_ready_percent = 90;
    check_ready_after_reset = 1'b1;

    // mid-traffic, at the minimum length, some responses held across it
    for (int c = 0; c < SLICES; c++) media_hold[c] = (c % 2 == 1);
    fork
      background_traffic(300, 8'h07);
      begin
        repeat (250) @(posedge core_clk);
        #(0.01 * real'(draw(125)));
        core_reset(core_reset_ns());
      end
    join
    wait_quiet(4000);
    for (int c = 0; c < SLICES; c++) media_hold[c] = 1'b0;
    if (first_accepts_after_reset == 0) fail("no request was offered in the first cycle after core reset");
    status_check(9'h1ff);

    // again, with the line contents left open by the lost writes
    setting_small();
    fork
      background_traffic(300, 8'h07);
      begin
        repeat (300) @(posedge core_clk);
        #(0.01 * real'(draw(125)));
        core_reset(core_reset_ns());
      end
    join
    wait_quiet(4000);
    setting_small();
    background_traffic(200, 8'h07);
    wait_quiet(4000);

    reset_sweep(1'b1, 1'b0, 20, ring_period);
    setting_small();
    background_traffic(100, 8'h07);
  endtask

  task automatic test_ring_reset();
    setting_small();
    settle_media(10, 60, 90, 1'b1, 0, 0);
    host_send_percent = 70;
    host_ready_percent = 90;
    fork
      background_traffic(1500, 8'h07);
      begin
        repeat (200) @(posedge core_clk);
        fork
          ring_reset(ring_reset_ns());
          first_ring_access();
        join
        repeat (300) @(posedge core_clk);
        fork
          ring_reset(ring_reset_ns() + 3.3);
          first_ring_access();
        join
        reset_sweep(1'b0, 1'b1, 20, ring_period);
      end
    join
    wait_quiet(4000);
    for (int d = 0; d < 3; d++) begin
      for (int k = 0; k < 9; k++) register_check(0, 10'(16 * d + k));
    end
  endtask

  task automatic test_both_resets();
    setting_small();
    settle_media(10, 60, 90, 1'b1, 0, 0);
    host_send_percent = 80;
    host_ready_percent = 90;
    check_ready_after_reset = 1'b1;
    fork
      background_traffic(300, 8'h07);
      begin
        repeat (250) @(posedge core_clk);
        #(0.01 * real'(draw(125)));
        fork
          core_reset(core_reset_ns());
          ring_reset(ring_reset_ns());
          first_ring_access();
        join
      end
    join
    wait_quiet(4000);
    setting_small();
    fork
      background_traffic(300, 8'h07);
      begin
        repeat (250) @(posedge core_clk);
        fork
          core_reset(ring_reset_ns() + 10.0);
          ring_reset(ring_reset_ns());
        join
      end
    join
    wait_quiet(4000);
    if (first_accepts_after_reset == 0) fail("no request was offered in the first cycle after core reset");
    reset_sweep(1'b1, 1'b1, 20, ring_period);
    setting_small();
    background_traffic(200, 8'h07);
  endtask

  // isolated transfers to every slice
  task automatic test_latency();
    decoder_t decoder;
    settle_media(6, 6, 100, 1'b0, 0, 0);
    host_send_percent = 100;
    host_ready_percent = 100;
    for (int s = 4; s < SLICES; s++) register_write(s + 1, REG_TIER, 16'h0);
    configure_decoder(0, make_decoder(1'b1, 8, 0, 1'b0, 24'h000000, 24'h000001, 24'h000000, 32'h0123_4567));
    configure_decoder(1, make_decoder(1'b1, 3, 2, 1'b0, 24'h000001, 24'h000001, 24'h000001, 32'h0000_0765));
    configure_decoder(2, make_decoder(1'b1, 6, 1, 1'b0, 24'h000002, 24'h000001, 24'h000002, 32'h0054_3210));
    for (int d = 0; d < 3; d++) begin
      decoder = model.decoders[d];
      for (int x = 0; x < ways_of(decoder.ways_code); x++) begin
        void'(send_read(hpa_line(decoder, 52'(x), 0)));
        wait_quiet(200);
        void'(send_write(hpa_line(decoder, 52'(x), 0), draw64(), 1'b0));
        wait_quiet(200);
      end
    end
    restore_tiers();
    $display("latency checks: %0d requests, %0d completions", request_latency_checks, completion_latency_checks);
    if (request_latency_checks < 30 || completion_latency_checks < 30) fail("too few uncontended transfers were checked");
    $display("FIGURE request_latency_cycles %0d", request_latency_max);
    $display("FIGURE completion_latency_cycles %0d", completion_latency_max);
  endtask

  // back-pressure everywhere, zero weights and zero credit limits
  task automatic credit_limits(logic [15:0] value);
    credit_check = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      register_write(s + 1, (s < 4) ? REG_CREDIT_DRAM : REG_CREDIT_NV, value);
    end
  endtask

  task automatic test_backpressure();
    setting_small();
    setting_directed();
    settle_media(2, 2, 100, 1'b0, 0, 0);
    merge_shares(16'h0014, 1'b0);
    merge_shares(16'h0032, 1'b0);
    merge_shares(16'h0014, 1'b1);
    merge_shares(16'h0011, 1'b1);
    register_write(0, REG_WEIGHT, 16'h0014);
    settle_media(2, 50, 30, 1'b1, 0, 0);
    host_send_percent = 70;
    host_ready_percent = 40;
    random_traffic(300, 50, 0, 5, 8'h07, 50, 24'h000010);
    fork
      random_traffic(700, 50, 0, 5, 8'h07, 50, 24'h000010);
      begin
        register_write(0, REG_WEIGHT, 16'h0000);
        credit_limits(16'h0000);
        register_write(0, REG_WEIGHT, 16'h00f0);
        credit_limits(16'h0003);
        register_write(0, REG_WEIGHT, 16'h000f);
        credit_limits(16'h007f);
      end
    join
    wait_quiet(20000);
    credit_check = 1'b1;
    register_write(0, REG_WEIGHT, 16'h0000);
    credit_limits(16'h0000);
    credit_check = 1'b1;
    host_ready_percent = 100;
    settle_media(2, 50, 100, 1'b1, 0, 0);
    random_traffic(400, 50, 0, 5, 8'h07, 50, 24'h000010);
    wait_quiet(20000);
    register_write(0, REG_WEIGHT, 16'h0014);
    credit_limits(16'(ENTRIES));
    credit_check = 1'b1;
  endtask

  task automatic test_random();
    setting_a();
    settle_media(1, 80, 80, 1'b1, 0, 2);
    for (int c = 0; c < SLICES; c++) media_burst[c] = (c % 3 == 0) ? 6 : 0;
    set_faults(1'b1);
    host_send_percent = 85;
    host_ready_percent = 75;
    random_traffic(1500, 45, 5, 5, 8'hff, 60, 24'h000008);
    wait_quiet(20000);
    set_faults(1'b0);
    for (int c = 0; c < SLICES; c++) media_bad_percent[c] = 0;
    status_check(9'h00f);
  endtask

  // one 1-way decoder for each slice, at 256 MB steps from 4 GB
  task automatic own_decoders();
    for (int s = 0; s < SLICES; s++) begin
      configure_decoder(s, make_decoder(1'b1, 1, 0, model.slice_tier[s], 24'(16 + s), 24'h000001, 24'h000000, 32'(s)));
    end
  endtask

  function logic [45:0] own_line(int slice, int index);
    return hpa_line(model.decoders[slice], 52'(index), 0);
  endfunction

  function real share_ratio(int first, int second);
    if (share_count[second] == 0) return 999.0;
    return real'(share_count[first]) / real'(share_count[second]);
  endfunction

  // merge shares of the busy slices
  // DRS is held back until every busy slice has all its responses, since a
  // direct completion would drain a slice while it is answered. The count
  // starts two rounds after the release and runs for whole rounds that every
  // backlog outlasts by two rounds at the due shares, so a slice that runs
  // dry inside it has taken more than its share.
  // Over whole rounds a weighted round-robin gives each busy slice exactly its
  // weight per round, wherever the window starts. A stage's turn may still
  // drift by one against the root's where a slice refills its output late,
  // so each slice is allowed its weight plus one completion either way.
  task automatic busy_shares(string label, bit [7:0] slices, logic [15:0] weight, output real worst);
    int answers[SLICES];
    int total;
    int rounds;
    int counted;
    int weight_of;
    real expected;
    real error;
    $display("merge shares of %s, WEIGHT %h", label, weight);
    if (weight[7:0] != model.weight) register_write(0, REG_WEIGHT, weight);
    host_ready_percent = 100;
    for (int c = 0; c < SLICES; c++) media_scripted[c] = slices[c];
    for (int k = 0; k < ENTRIES; k++) begin
      for (int c = 0; c < SLICES; c++) begin
        if (slices[c]) void'(send_read(own_line(c, k)));
      end
    end
    for (int c = 0; c < SLICES; c++) begin
      answers[c] = media_answered[c];
      if (slices[c]) begin
        wait_media_outstanding(c, ENTRIES);
        answers[c] += ENTRIES;
      end
    end
    drs_block = 1'b1;
    for (int c = 0; c < SLICES; c++) begin
      if (slices[c]) repeat (ENTRIES) media_answer(c, ANSWER_OLDEST, 0, 1'b0);
    end
    wait_answered(answers);

    // window of whole rounds
    total = 0;
    rounds = ENTRIES;
    for (int c = 0; c < SLICES; c++) begin
      share_count[c] = 0;
      if (!slices[c]) continue;
      total += model.slice_weight(c);
      if (slice_pending[c] / model.slice_weight(c) < rounds) rounds = slice_pending[c] / model.slice_weight(c);
    end
    rounds -= 4;
    if (rounds < 3) fail($sformatf("merge shares of %s: the backlogs hold only %0d rounds", label, rounds));
    share_unmapped = 0;
    share_cut = -1;
    share_watch = slices;
    share_skip = 2 * total;
    share_left = rounds * total;
    drs_block = 1'b0;
    wait (share_left == 0);
    share_watch = '0;

    counted = 0;
    for (int c = 0; c < SLICES; c++) counted += share_count[c];
    if (share_cut >= 0) begin
      fail($sformatf("merge shares of %s: slice %0d ran out of completions after %0d of %0d in the window",
                     label, share_cut, counted, rounds * total));
    end
    worst = 0.0;
    for (int c = 0; c < SLICES; c++) begin
      if (!slices[c]) continue;
      weight_of = model.slice_weight(c);
      expected = real'(counted * weight_of) / real'(total);
      error = real'(share_count[c]) - expected;
      if (error < 0.0) error = -error;
      $display("slice %0d: %0d of %0d completions, weight %0d of %0d, %0.1f due, %0d left", c, share_count[c],
               counted, weight_of, total, expected, slice_pending[c]);
      if (100.0 * error / expected > worst) worst = 100.0 * error / expected;
      if (error > real'(weight_of + 1)) begin
        fail($sformatf("merge shares of %s: slice %0d took %0d of %0d completions, %0.1f due",
                       label, c, share_count[c], counted, expected));
      end
    end
    wait_quiet(8000);
    for (int c = 0; c < SLICES; c++) media_scripted[c] = 1'b0;
  endtask

  task automatic test_merge_shares();
    real worst;
    real random_worst;
    real ratio;
    real least;
    bit [7:0] slices;
    logic [15:0] weight;
    watchdog_cycles = cycle + 150000;
    settle_media(2, 2, 100, 1'b0, 0, 0);
    host_send_percent = 100;
    host_ready_percent = 100;
    own_decoders();

    busy_shares("slices 4 and 6", 8'h50, 16'h0014, worst);
    $display("FIGURE merge_share_ratio_4_6 %0.3f", share_ratio(4, 6));
    busy_shares("slices 0 and 4", 8'h11, 16'h0014, worst);
    $display("FIGURE merge_share_ratio_0_4 %0.3f", share_ratio(0, 4));

    // largest over smallest among the nonvolatile slices
    busy_shares("slices 4 to 7", 8'hf0, 16'h0014, worst);
    ratio = 0.0;
    least = 999.0;
    for (int c = 4; c < SLICES; c++) begin
      if (share_ratio(c, 4) > ratio) ratio = share_ratio(c, 4);
      if (share_ratio(c, 4) < least) least = share_ratio(c, 4);
    end
    $display("FIGURE merge_share_ratio_nonvolatile %0.3f", ratio / least);

    // weights up to 8 leave each backlog several rounds
    random_worst = 0.0;
    for (int k = 0; k < 3; k++) begin
      do slices = 8'(draw(256)); while ($countones(slices) < 2);
      weight = {8'h00, 4'(draw(9)), 4'(draw(9))};
      busy_shares($sformatf("random set %0d (slices %b)", k, slices), slices, weight, worst);
      if (worst > random_worst) random_worst = worst;
    end
    $display("FIGURE merge_share_random_error_percent %0.2f", random_worst);
    register_write(0, REG_WEIGHT, 16'h0014);
  endtask

  // one request offered every cycle, on sequential lines
  bit feed_on = 1'b0;
  bit feed_write = 1'b0;
  int feed_next = 0;

  task automatic feeder();
    while (feed_on) begin
      while (u_host.queued() < 8) begin
        if (feed_write) void'(send_write(46'(feed_next), draw64(), 1'b0));
        else void'(send_read(46'(feed_next)));
        feed_next++;
      end
      @(posedge core_clk);
    end
  endtask

  function int accepts_between(longint first, longint last);
    int count;
    count = 0;
    foreach (accept_cycles[i]) begin
      if (accept_cycles[i] >= first && accept_cycles[i] < last) count++;
    end
    return count;
  endfunction

  // requests accepted per cycle
  // skip and count are multiples of ENTRIES requests for each slice, so the
  // span holds whole slot round trips and a slot-bound slice's bursts cannot
  // bias it.
  task automatic rate_case(string label, bit write, int trip_low, int trip_high, bit out_of_order, int skip, int count,
                           real due, output real rate, output real overhead);
    longint span;
    real trip_mean;
    settle_media(trip_low - 1, trip_high - 1, 100, out_of_order, 0, 0);
    accept_cycles.delete();
    trip_count = 0;
    trip_sum = 0;
    feed_write = write;
    feed_next = 0;
    feed_on = 1'b1;
    accept_record = 1'b1;
    fork
      feeder();
    join_none
    while (accept_cycles.size() <= skip + count) @(posedge core_clk);
    feed_on = 1'b0;
    accept_record = 1'b0;
    span = accept_cycles[skip + count] - accept_cycles[skip];
    rate = real'(count) / real'(span);
    trip_mean = real'(trip_sum) / real'(trip_count);
    overhead = real'(ENTRIES) / rate - trip_mean;
    $display("%s: %0d %s in %0d cycles, %0.4f a cycle (%0.2f GB/s), media round trip %0d to %0d (mean %0.1f), %0.4f due",
             label, count, write ? "writes" : "reads", span, rate, rate * 51.2, trip_min, trip_max, trip_mean, due);
    if (trip_high == trip_low && (trip_min != trip_low || trip_max != trip_low)) begin
      fail($sformatf("%s: the media answered in %0d to %0d cycles, not %0d", label, trip_min, trip_max, trip_low));
    end
    if (real'(count + 1) < due * real'(span)) begin
      fail($sformatf("%s: %0d requests in %0d cycles (%0.4f a cycle), %0.4f due", label, count, span, rate, due));
    end
    wait_quiet(8000);
  endtask

  // the rate that a slice must sustain at a fixed media round trip
  localparam int UNIT_ROUND_TRIP_MAX = 10;

  function real slot_rate(int trip);
    real rate;
    rate = real'(ENTRIES) / real'(trip + UNIT_ROUND_TRIP_MAX);
    return (rate > 1.0) ? 1.0 : rate;
  endfunction

  task automatic test_slice_rate();
    int trips[5];
    real rate;
    real overhead;
    real most;
    trips = '{1, 30, 100, 200, 400};
    watchdog_cycles = cycle + 150000;
    host_send_percent = 100;
    host_ready_percent = 100;

    // one slice
    configure_decoder(0, make_decoder(1'b1, 1, 0, 1'b0, 24'h000000, 24'h000001, 24'h000000, 32'h0000_0000));
    most = 0.0;
    foreach (trips[i]) begin
      rate_case($sformatf("slice 0, round trip %0d", trips[i]), 1'b0, trips[i], trips[i], 1'b0, 2 * ENTRIES,
                ((trips[i] > 200) ? 5 : 8) * ENTRIES, slot_rate(trips[i]), rate, overhead);
      $display("FIGURE slice_read_rate_trip%0d %0.4f", trips[i], rate);
      if (slot_rate(trips[i]) < 1.0 && overhead > most) most = overhead;
    end
    $display("FIGURE slot_overhead_cycles %0.2f", most);
    rate_case("slice 0, round trips 350 to 450 out of order", 1'b0, 350, 450, 1'b1, 2 * ENTRIES, 8 * ENTRIES,
              slot_rate(450), rate, overhead);
    $display("FIGURE slice_read_rate_trip350_450 %0.4f", rate);

    // writes
    rate_case("slice 0 writes, round trip 1", 1'b1, 1, 1, 1'b0, 2 * ENTRIES, 16 * ENTRIES, slot_rate(1), rate, overhead);
    $display("FIGURE slice_write_rate_trip1 %0.4f", rate);
    rate_case("slice 0 writes, round trip 100", 1'b1, 100, 100, 1'b0, 2 * ENTRIES, 8 * ENTRIES, slot_rate(100), rate, overhead);
    $display("FIGURE slice_write_rate_trip100 %0.4f", rate);
    $display("FIGURE slot_overhead_write_cycles %0.2f", overhead);

    // interleaved, each slice well inside its slot rate
    configure_decoder(0, make_decoder(1'b1, 2, 0, 1'b0, 24'h000000, 24'h000001, 24'h000000, 32'h0000_0010));
    rate_case("2-way at 256 B over slices 0 and 1, round trip 50", 1'b0, 50, 50, 1'b0, 8 * ENTRIES, 32 * ENTRIES,
              1.0, rate, overhead);
    $display("FIGURE slice_rate_2way_gbps %0.2f", rate * 51.2);
    configure_decoder(0, make_decoder(1'b1, 4, 4, 1'b0, 24'h000000, 24'h000001, 24'h000000, 32'h0000_3210));
    rate_case("4-way at 4 KB over slices 0 to 3, round trip 200", 1'b0, 200, 200, 1'b0, 16 * ENTRIES, 32 * ENTRIES,
              1.0, rate, overhead);
    $display("FIGURE slice_rate_4way_gbps %0.2f", rate * 51.2);
  endtask

  // write rate after media back-pressure
  localparam int STALL_COST_MAX = 20;

  bit staller_on = 1'b0;

  // media_req_ready of a slice low for exactly length cycles; the media
  // model samples its block at the rising edge, so it is changed on falling ones
  task automatic stall_media(int slice, int length);
    @(negedge core_clk);
    media_block[slice] = 1'b1;
    repeat (length) @(negedge core_clk);
    media_block[slice] = 1'b0;
  endtask

  task automatic staller(int permille);
    while (staller_on) begin
      @(negedge core_clk);
      media_block[0] = draw(1000) < permille;
    end
    media_block[0] = 1'b0;
  endtask

  task automatic start_writes();
    accept_cycles.delete();
    feed_write = 1'b1;
    feed_next = 0;
    feed_on = 1'b1;
    accept_record = 1'b1;
    fork
      feeder();
    join_none
  endtask

  task automatic stop_writes();
    feed_on = 1'b0;
    accept_record = 1'b0;
    wait_quiet(8000);
  endtask

  task automatic stall_case(int slice, int length, int skip, int window);
    longint start;
    int steady;
    int recovered;
    settle_media(0, 0, 100, 1'b0, 0, 0);
    start_writes();
    repeat (300) @(posedge core_clk);
    start = cycle;
    repeat (257) @(posedge core_clk);
    steady = accepts_between(start, start + 256);

    stall_slice = slice;
    stall_cycles = 0;
    stall_start = cycle;
    stall_end = cycle + 100000;
    stall_media(slice, length);
    start = cycle + skip;
    stall_end = start;
    while (cycle <= start + window) @(posedge core_clk);
    recovered = accepts_between(start, start + window);
    $display("slice %0d media stall of %0d cycles (%0d seen at the port): %0d writes in 256 cycles before it, %0d in %0d cycles from %0d after it",
             slice, length, stall_cycles, steady, recovered, window, skip);
    if (slice == 0) $display("FIGURE write_rate_after_stall_%0d %0.4f", length, real'(recovered) / real'(window));
    if (stall_cycles != length) fail($sformatf("media_req_ready was low for %0d cycles, not %0d", stall_cycles, length));
    if (steady < 255) fail($sformatf("slice %0d took %0d writes in 256 cycles before the stall", slice, steady));
    if (recovered < window - 1) begin
      fail($sformatf("slice %0d took %0d writes in %0d cycles from %0d cycles after a stall of %0d",
                     slice, recovered, window, skip, length));
    end
    stop_writes();
  endtask

  // STALL_COST_MAX bounds the write cycles lost for each cycle with
  // media_req_ready low: writes >= cycles - STALL_COST_MAX * stalled cycles,
  // so a stalled share p of the cycles leaves at least 1 - p * STALL_COST_MAX
  // writes a cycle
  task automatic random_stall_case(string name, int permille);
    longint start;
    int count;
    real rate;
    real cost;
    settle_media(0, 29, 100, 1'b0, 0, 0);
    start_writes();
    staller_on = 1'b1;
    fork
      staller(permille);
    join_none
    repeat (500) @(posedge core_clk);
    start = cycle;
    stall_slice = 0;
    stall_cycles = 0;
    stall_start = start;
    stall_end = start + 6000;
    while (cycle <= start + 6000) @(posedge core_clk);
    staller_on = 1'b0;
    count = accepts_between(start, start + 6000);
    rate = real'(count) / 6000.0;
    cost = (stall_cycles > 0) ? real'(6000 - count) / real'(stall_cycles) : 0.0;
    $display("media_req_ready low in %0d of 6000 cycles: %0d writes, %0.2f cycles lost per stalled cycle",
             stall_cycles, count, cost);
    $display("FIGURE write_rate_stall_%s %0.4f", name, rate);
    $display("FIGURE write_stall_cost_%s %0.2f", name, cost);
    if (count + 1 < 6000 - STALL_COST_MAX * stall_cycles) begin
      fail($sformatf("%0d writes in 6000 cycles with media_req_ready low in %0d, %0d due", count, stall_cycles,
                     6000 - STALL_COST_MAX * stall_cycles));
    end
    stop_writes();
  endtask

  task automatic test_write_stall();
    int lengths[4];
    lengths = '{1, 2, 7, 40};
    watchdog_cycles = cycle + 150000;
    host_send_percent = 100;
    host_ready_percent = 100;
    configure_decoder(0, make_decoder(1'b1, 1, 0, 1'b0, 24'h000000, 24'h000001, 24'h000000, 32'h0000_0000));
    foreach (lengths[i]) stall_case(0, lengths[i], 500, 2000);
    random_stall_case("1pct", 10);
    random_stall_case("01pct", 1);

    // one short stall in each other slice
    for (int s = 1; s < SLICES; s++) begin
      configure_decoder(0, make_decoder(1'b1, 1, 0, model.slice_tier[s], 24'h000000, 24'h000001, 24'h000000, 32'(s)));
      stall_case(s, 1, 100, 256);
    end
  endtask

  task automatic run_one(string name);
    case (name)
      "workload": test_workload();
      "interleave": test_interleave();
      "ordering": test_ordering();
      "errors": test_errors();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "latency": test_latency();
      "backpressure": test_backpressure();
      "random": test_random();
      "clearing": test_clearing();
      "merge_shares": test_merge_shares();
      "slice_rate": test_slice_rate();
      "write_stall": test_write_stall();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // a run may name several tests, separated by commas; each one after the
  // first starts from both resets at their minimum lengths, as at power-up
  task automatic restart();
    drs_block = 1'b0;
    ndr_block = 1'b0;
    credit_check = 1'b1;
    set_faults(1'b0);
    for (int c = 0; c < SLICES; c++) begin
      media_hold[c] = 1'b0;
      media_scripted[c] = 1'b0;
      media_block[c] = 1'b0;
    end
    settle_media(4, 24, 100, 1'b1, 0, 0);
    host_send_percent = 100;
    host_ready_percent = 100;
    fork
      core_reset(core_reset_ns());
      ring_reset(ring_reset_ns());
    join
    wait (ring_in_ready === 1'b1);
    repeat (8) @(posedge core_clk);
    watchdog_cycles = cycle + 80000;
  endtask

  task automatic run_test();
    string names[$];
    int first;
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    foreach (names[i]) begin
      if (i == 0) power_up();
      else restart();
      if (names.size() > 1) $display("test %s", names[i]);
      run_one(names[i]);
      wait_quiet(20000);
    end
  endtask

  // model against the worked examples of the specification
  function void model_examples();
    isu_model example;
    route_t route;
    example = new();
    example.decoders[0] = make_decoder(1'b1, 3, 2, 1'b0, 24'h010, 24'h030, 24'h002, 32'h0000_0210);
    route = example.route(46'h400_0169);
    if (!route.mapped || route.slice != 3'd1 || route.line != 46'h80_0079) begin
      fail($sformatf("model: 3-way example maps to slice %0d line %h", route.slice, route.line));
    end
    example.slice_tier[4] = 1'b0;
    example.slice_tier[5] = 1'b0;
    example.decoders[1] = make_decoder(1'b1, 6, 0, 1'b0, 24'h100, 24'h060, 24'h020, 32'h0054_3210);
    route = example.route(46'h40_8D15_9E);
    if (!route.mapped || route.slice != 3'd3 || route.line != 46'h817_839A) begin
      fail($sformatf("model: 6-way example maps to slice %0d line %h", route.slice, route.line));
    end
    example.slice_tier[4] = 1'b1;
    route = example.route(46'h40_0000_10);
    if (route.mapped || !route.hit || route.slice != 3'd4) begin
      fail("model: 6-way example with slice 4 nonvolatile is not unmapped");
    end
  endfunction

  initial begin
    $timeformat(-9, 2, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    void'($value$plusargs("seed=%d", test_seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("ring_period_ns=%f", ring_period));
    random_state = mix64(test_seed ^ 64'h7465_7374);
    ring_offset = 0.5 + 0.001 * real'(draw(9000));
    held_clear();
    host_seed = draw64();
    for (int c = 0; c < SLICES; c++) begin
      media_seed[c] = draw64();
      media_fault[c] = 1'b0;
      media_hold[c] = 1'b0;
      media_scripted[c] = 1'b0;
      media_block[c] = 1'b0;
      media_outstanding[c] = 0;
      media_sequence[c] = 0;
      media_answered[c] = 0;
      slice_pending[c] = 0;
      left_answer[c] = '{-1, -1};
      for (int i = 0; i < 64; i++) begin
        slot_waiting[c][i] = 1'b0;
        slot_write[c][i] = 1'b0;
        slot_tag[c][i] = '0;
      end
    end
    settle_media(4, 24, 100, 1'b1, 0, 0);
    model = new();
    model_examples();
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ring_offset);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none
    $display("test %s seed %0d core period %0.3f ns ring period %0.3f ns", test_name, test_seed, core_period, ring_period);
    run_test();
    if (errors == 0) begin
      $display("accepted %0d completed %0d lost to reset %0d, unmapped %0d, poisoned reads %0d",
               accepted_count, completed_count, lost_count, unmapped_answers, poisoned_reads);
      $display("media responses dropped %0d, write errors %0d, ring accesses %0d, busy %0d, error %0d",
               dropped_responses, write_errors, u_ring.accesses, u_ring.busy_answers, u_ring.error_answers);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
