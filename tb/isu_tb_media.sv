module isu_tb_media #(
  parameter int CHANNEL = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [5:0]   req_id,
  input  logic [45:0]  req_addr,
  input  logic [511:0] req_data,
  input  logic         req_poison,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic         rsp_write,
  output logic [5:0]   rsp_id,
  output logic         rsp_error,
  output logic [511:0] rsp_data,
  input  logic [63:0]  seed,
  input  int           latency_min,
  input  int           latency_max,
  input  int           ready_percent,
  input  logic         out_of_order,
  input  int           burst,
  input  logic         fault_enable,
  input  int           bad_percent,
  input  logic         hold_across_reset,
  input  logic         scripted,
  input  logic         request_block
);

  import isu_pkg::*;
  import isu_model_pkg::*;

  typedef struct {
    logic         write;
    logic [5:0]   id;
    logic         error;
    logic [511:0] data;
    longint       due;
  } response_t;

  // scripted answers: a slot's own response, the oldest pending one, an
  // idle cycle, or a made-up response that the slice must drop; the flag is
  // the error of a write or the write bit of a made-up response

  typedef struct {
    answer_kind_t kind;
    logic [5:0]   id;
    logic         write;
    logic         error;
  } answer_t;

  answer_t script[$];

  // counts
  int requests = 0;
  int responses = 0;
  int bad_accepted = 0;

  logic [511:0] memory[logic [45:0]];
  bit poisoned[logic [45:0]];
  response_t pending[$];
  bit waiting[64];
  longint cycle = 0;
  logic [63:0] random_state = 64'h1;
  logic [63:0] seed_taken = 64'h0;
  int quiet = 0;
  int burst_left = 0;
  logic [5:0] last_id = '0;
  logic last_write = 1'b0;
  bit presenting_bad = 1'b0;

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_write = 1'b0;
    rsp_id = '0;
    rsp_error = 1'b0;
    rsp_data = '0;
    for (int i = 0; i < 64; i++) waiting[i] = 1'b0;
  end

  function automatic int draw(int range);
    random_state = mix64(random_state);
    return int'(random_state[62:32] % 31'(range));
  endfunction

  function void answer(answer_kind_t kind, int id, bit flag);
    answer_t entry;
    entry.kind = kind;
    entry.id = 6'(id);
    entry.write = flag;
    entry.error = flag;
    script.push_back(entry);
  endfunction

  // the pending entry that the head of the script answers, -1 for none yet
  function int script_index();
    if (script.size() == 0 || script[0].kind == ANSWER_IDLE || script[0].kind == ANSWER_FORGED) return -1;
    if (script[0].kind == ANSWER_OLDEST) return (pending.size() > 0) ? 0 : -1;
    foreach (pending[i]) begin
      if (pending[i].id == script[0].id) return i;
    end
    return -1;
  endfunction

  function logic [511:0] stored(logic [45:0] line);
    if (memory.exists(line)) return memory[line];
    return line_data(initial_seed(CHANNEL, line));
  endfunction

  // a core reset takes the channel controller down with the unit, unless
  // it is told to break the rule and hold its responses across the reset
  function void flush();
    if (!hold_across_reset) pending.delete();
    script.delete();
    for (int i = 0; i < 64; i++) waiting[i] = 1'b0;
    presenting_bad = 1'b0;
    burst_left = 0;
  endfunction

  // choose among due responses
  function int pick_due();
    int due_count;
    longint oldest;
    int chosen;
    due_count = 0;
    oldest = cycle;
    foreach (pending[i]) begin
      if (pending[i].due <= cycle) begin
        due_count++;
        if (pending[i].due < oldest) oldest = pending[i].due;
      end
    end
    if (due_count == 0) return -1;

    // bursts collect due responses and then send them back to back
    if (burst > 1 && burst_left == 0) begin
      if (due_count < burst && due_count < pending.size() && oldest + 64 > cycle) return -1;
      burst_left = due_count;
    end

    chosen = out_of_order ? draw(due_count) : 0;
    foreach (pending[i]) begin
      if (pending[i].due <= cycle) begin
        if (chosen == 0) return i;
        chosen--;
      end
    end
    return -1;
  endfunction

  // responses that the slice must drop
  function bit choose_bad(bit answered, output logic [5:0] id, output logic write);
    int kind;
    int start;
    kind = draw(4);
    id = last_id;
    write = last_write;
    if (kind == 0 && answered) return 1'b1;
    if (kind == 1 && pending.size() > 0) begin
      start = draw(pending.size());
      id = pending[start].id;
      write = !pending[start].write;
      return 1'b1;
    end
    if (kind == 2 && ENTRIES < 64) begin
      id = 6'(ENTRIES + draw(64 - ENTRIES));
      write = draw(2) == 1;
      return 1'b1;
    end
    start = draw(ENTRIES);
    for (int i = 0; i < ENTRIES; i++) begin
      if (!waiting[(start + i) % ENTRIES]) begin
        id = 6'((start + i) % ENTRIES);
        write = draw(2) == 1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge core_clk) begin
    int index;
    bit answered;
    logic [5:0] bad_id;
    logic bad_write;
    response_t entry;
    cycle <= cycle + 1;
    if (seed != seed_taken) begin
      seed_taken = seed;
      random_state = mix64(seed ^ 64'(CHANNEL));
    end

    if (!core_rst_n) begin
      flush();
      req_ready <= 1'b0;
      rsp_valid <= 1'b0;
      quiet = 0;
    end else begin

      // requests
      if (req_valid && req_ready) begin
        entry.write = req_write;
        entry.id = req_id;
        entry.error = fault_enable && faulty_line(CHANNEL, req_addr);
        entry.data = '0;
        if (req_write) begin
          memory[req_addr] = req_data;
          poisoned[req_addr] = req_poison;
        end else begin
          entry.data = stored(req_addr);
          if (poisoned.exists(req_addr) && poisoned[req_addr]) entry.error = 1'b1;
        end
        entry.due = cycle + 64'(latency_min) + 64'(draw(latency_max - latency_min + 1));
        if (int'(req_id) >= ENTRIES || waiting[req_id]) begin
          $error("media%0d: request id %0d is out of range or still waiting", CHANNEL, req_id);
        end
        waiting[req_id] = 1'b1;
        pending.push_back(entry);
        requests++;
      end

      // responses
      answered = rsp_valid && rsp_ready && !presenting_bad;
      if (rsp_valid && rsp_ready) begin
        if (presenting_bad) begin
          bad_accepted++;
        end else begin
          responses++;
          last_id = rsp_id;
          last_write = rsp_write;
        end
      end

      if ((!rsp_valid || rsp_ready) && scripted) begin
        rsp_valid <= 1'b0;
        presenting_bad = 1'b0;
        index = script_index();
        if (script.size() > 0 && script[0].kind == ANSWER_IDLE) begin
          void'(script.pop_front());
        end else if (script.size() > 0 && script[0].kind == ANSWER_FORGED) begin
          rsp_valid <= 1'b1;
          rsp_id <= script[0].id;
          rsp_write <= script[0].write;
          rsp_error <= 1'b0;
          rsp_data <= {8{mix64(random_state)}};
          presenting_bad = 1'b1;
          void'(script.pop_front());
        end else if (index >= 0) begin
          rsp_valid <= 1'b1;
          rsp_write <= pending[index].write;
          rsp_id <= pending[index].id;
          rsp_error <= pending[index].error | (pending[index].write & script[0].error);
          rsp_data <= pending[index].data;
          waiting[pending[index].id] = 1'b0;
          pending.delete(index);
          void'(script.pop_front());
        end
      end else if (!rsp_valid || rsp_ready) begin
        rsp_valid <= 1'b0;
        presenting_bad = 1'b0;
        if (bad_percent > 0 && draw(100) < bad_percent && choose_bad(answered, bad_id, bad_write)) begin
          rsp_valid <= 1'b1;
          rsp_id <= bad_id;
          rsp_write <= bad_write;
          rsp_error <= 1'b0;
          rsp_data <= {8{mix64(random_state)}};
          presenting_bad = 1'b1;
          quiet = 5;
        end else begin
          index = pick_due();
          if (index >= 0) begin
            rsp_valid <= 1'b1;
            rsp_write <= pending[index].write;
            rsp_id <= pending[index].id;
            rsp_error <= pending[index].error;
            rsp_data <= pending[index].data;
            waiting[pending[index].id] = 1'b0;
            pending.delete(index);
            if (burst_left > 0) burst_left--;
          end
        end
      end

      // no request is taken while a dropped response may still be checked
      if (quiet > 0) begin
        quiet--;
        req_ready <= 1'b0;
      end else if (request_block) begin
        req_ready <= 1'b0;
      end else begin
        req_ready <= draw(100) < ready_percent;
      end
    end
  end

endmodule
