package isu_model_pkg;

  import isu_pkg::*;

  localparam int DECODERS = 8;
  localparam int NODES = 9;
  localparam longint FOREVER = 64'sh3fff_ffff_ffff_ffff;

  // decoder register offsets
  localparam int DEC_CTRL = 0;
  localparam int DEC_BASE_LO = 1;
  localparam int DEC_BASE_HI = 2;
  localparam int DEC_SIZE_LO = 3;
  localparam int DEC_SIZE_HI = 4;
  localparam int DEC_DPA_LO = 5;
  localparam int DEC_DPA_HI = 6;
  localparam int DEC_TARGET_LO = 7;
  localparam int DEC_TARGET_HI = 8;

  // global registers of the top node
  localparam logic [9:0] REG_WEIGHT = 10'h080;
  localparam logic [9:0] REG_UNMAPPED_COUNT = 10'h081;
  localparam logic [9:0] REG_UNMAPPED_ADDR0 = 10'h082;
  localparam logic [9:0] REG_UNMAPPED_ADDR1 = 10'h083;
  localparam logic [9:0] REG_UNMAPPED_ADDR2 = 10'h084;

  // slice node registers
  localparam logic [9:0] REG_TIER = 10'h000;
  localparam logic [9:0] REG_CREDIT_DRAM = 10'h001;
  localparam logic [9:0] REG_CREDIT_NV = 10'h002;
  localparam logic [9:0] REG_DROPPED_COUNT = 10'h003;
  localparam logic [9:0] REG_WRITE_ERROR_COUNT = 10'h004;
  localparam logic [9:0] REG_WRITE_ERROR_DPA0 = 10'h005;
  localparam logic [9:0] REG_WRITE_ERROR_DPA1 = 10'h006;
  localparam logic [9:0] REG_WRITE_ERROR_DPA2 = 10'h007;

  typedef struct packed {
    logic        enable;
    logic [2:0]  ways_code;
    logic [2:0]  granularity_code;
    logic        tier;
    logic [23:0] base;
    logic [23:0] size;
    logic [23:0] dpa_base;
    logic [15:0] target_lo;
    logic [15:0] target_hi;
  } decoder_t;

  typedef struct packed {
    logic        hit;
    logic        mapped;
    logic [2:0]  decoder;
    logic [2:0]  position;
    logic [2:0]  slice;
    logic [45:0] line;
  } route_t;

  typedef struct {
    logic [63:0] seed;
    logic        poison;
    longint      accepted;
    longint      completed;
  } write_t;

  // scripted media answers
  typedef enum {ANSWER_SLOT, ANSWER_OLDEST, ANSWER_IDLE, ANSWER_FORGED} answer_kind_t;

  // data patterns
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [511:0] line_data(logic [63:0] seed);
    logic [511:0] data;
    for (int word = 0; word < 8; word++) begin
      data[64*word +: 64] = mix64(seed + 64'(word));
    end
    return data;
  endfunction

  function automatic logic [63:0] initial_seed(int channel, logic [45:0] line);
    return mix64({2'b10, 13'(channel), 3'b0, line});
  endfunction

  // about one line in 64 of a channel with faults enabled fails
  function automatic bit faulty_line(int channel, logic [45:0] line);
    logic [63:0] hash;
    hash = mix64({15'h5a5a, 3'(channel), line} ^ 64'h0123_4567_89ab_cdef);
    return hash[5:0] == 6'd0;
  endfunction

  function automatic int ways_of(logic [2:0] code);
    case (code)
      3'd0: return 1;
      3'd1: return 2;
      3'd2: return 4;
      3'd3: return 8;
      3'd4: return 3;
      3'd5: return 6;
      default: return 0;
    endcase
  endfunction

  function automatic logic [2:0] ways_code(int ways);
    case (ways)
      1: return 3'd0;
      2: return 3'd1;
      4: return 3'd2;
      8: return 3'd3;
      3: return 3'd4;
      6: return 3'd5;
      default: return 3'd7;
    endcase
  endfunction

  function automatic int granularity_shift(logic [2:0] code);
    return 8 + ((code == 3'd7) ? 6 : int'(code));
  endfunction

  function automatic logic [2:0] target_of(decoder_t decoder, int position);
    logic [31:0] targets;
    targets = {decoder.target_hi, decoder.target_lo};
    return targets[4*position +: 3];
  endfunction

  // one decoder, without the tier check
  function automatic route_t decode_one(decoder_t decoder, int index, logic [45:0] addr);
    route_t route;
    logic [51:0] hpa;
    logic [24:0] limit;
    logic [51:0] offset;
    logic [51:0] x;
    logic [51:0] q;
    logic [51:0] dpa;
    int ways;
    int shift;

    route = '0;
    hpa = {addr, 6'b0};
    ways = ways_of(decoder.ways_code);
    limit = {1'b0, decoder.base} + {1'b0, decoder.size};
    if (!decoder.enable || ways == 0 || decoder.size == 0) begin
      return route;
    end
    if (hpa[51:28] < decoder.base || {1'b0, hpa[51:28]} >= limit) begin
      return route;
    end

    shift = granularity_shift(decoder.granularity_code);
    offset = hpa - {decoder.base, 28'b0};
    x = offset >> shift;
    q = x / 52'(ways);
    dpa = {decoder.dpa_base, 28'b0} + (q << shift) + (offset & ((52'd1 << shift) - 52'd1));

    route.hit = 1'b1;
    route.decoder = 3'(index);
    route.position = 3'(x % 52'(ways));
    route.slice = target_of(decoder, int'(route.position));
    route.line = dpa[51:6];
    return route;
  endfunction

  // inverse of the decode, for building traffic: the HPA line at
  // interleave index x and a line index within the granule
  function automatic logic [45:0] hpa_line(decoder_t decoder, logic [51:0] x, logic [51:0] line_index);
    logic [51:0] hpa;
    hpa = {decoder.base, 28'b0} + (x << granularity_shift(decoder.granularity_code)) + (line_index << 6);
    return hpa[51:6];
  endfunction

  class isu_model;

    decoder_t decoders[DECODERS];
    logic [7:0] weight;
    logic slice_tier[SLICES];
    logic [6:0] credit_dram[SLICES];
    logic [6:0] credit_nv[SLICES];
    bit fault_enable[SLICES];

    // top status
    logic [15:0] unmapped_count;
    bit unmapped_valid;
    bit unmapped_open;
    bit unmapped_known;
    logic [45:0] unmapped_addr;
    logic [45:0] unmapped_candidates[$];

    // slice status
    logic [15:0] dropped_count[SLICES];
    logic [15:0] write_error_count[SLICES];
    bit write_error_valid[SLICES];
    logic [45:0] write_error_line[SLICES];

    // media contents by slice and DPA line
    write_t history[logic [48:0]][$];

    function new();
      reset_core();
      for (int s = 0; s < SLICES; s++) begin
        fault_enable[s] = 1'b0;
      end
    endfunction

    function void reset_core();
      for (int d = 0; d < DECODERS; d++) begin
        decoders[d] = '0;
      end
      weight = 8'h14;
      unmapped_count = '0;
      unmapped_valid = 1'b0;
      unmapped_open = 1'b0;
      unmapped_known = 1'b1;
      unmapped_addr = '0;
      unmapped_candidates.delete();
      for (int s = 0; s < SLICES; s++) begin
        slice_tier[s] = (s >= 4);
        credit_dram[s] = 7'(ENTRIES);
        credit_nv[s] = 7'(ENTRIES);
        dropped_count[s] = '0;
        write_error_count[s] = '0;
        write_error_valid[s] = 1'b0;
        write_error_line[s] = '0;
      end
    endfunction

    // decode
    function route_t route(logic [45:0] addr);
      route_t result;
      for (int d = 0; d < DECODERS; d++) begin
        result = decode_one(decoders[d], d, addr);
        if (result.hit) begin
          result.mapped = (slice_tier[result.slice] == decoders[d].tier);
          return result;
        end
      end
      return '0;
    endfunction

    function int credit_limit(int slice);
      int limit;
      limit = slice_tier[slice] ? int'(credit_nv[slice]) : int'(credit_dram[slice]);
      if (limit == 0) limit = 1;
      if (limit > ENTRIES) limit = ENTRIES;
      return limit;
    endfunction

    function int slice_weight(int slice);
      int value;
      value = slice_tier[slice] ? int'(weight[7:4]) : int'(weight[3:0]);
      return (value == 0) ? 1 : value;
    endfunction

    // register map
    function bit register_mapped(int node, logic [9:0] address);
      if (node == 0) begin
        if (address < 10'h080) begin
          return address[3:0] <= 4'd8;
        end
        return address <= REG_UNMAPPED_ADDR2;
      end
      return address <= REG_WRITE_ERROR_DPA2;
    endfunction

    function logic [15:0] register_mask(int node, logic [9:0] address);
      if (node == 0 && address < 10'h080) begin
        case (int'(address[3:0]))
          DEC_CTRL: return 16'h017f;
          DEC_BASE_HI, DEC_SIZE_HI, DEC_DPA_HI: return 16'h00ff;
          DEC_TARGET_LO, DEC_TARGET_HI: return 16'h7777;
          default: return 16'hffff;
        endcase
      end
      if (node == 0) begin
        return (address == REG_WEIGHT) ? 16'h00ff : 16'h0000;
      end
      case (address)
        REG_TIER: return 16'h0001;
        REG_CREDIT_DRAM, REG_CREDIT_NV: return 16'h007f;
        default: return 16'h0000;
      endcase
    endfunction

    function logic [15:0] register_value(int node, logic [9:0] address);
      decoder_t decoder;
      int s;
      if (node == 0 && address < 10'h080) begin
        decoder = decoders[address[6:4]];
        case (int'(address[3:0]))
          DEC_CTRL: return {7'b0, decoder.tier, 1'b0, decoder.granularity_code, decoder.ways_code, decoder.enable};
          DEC_BASE_LO: return decoder.base[15:0];
          DEC_BASE_HI: return {8'b0, decoder.base[23:16]};
          DEC_SIZE_LO: return decoder.size[15:0];
          DEC_SIZE_HI: return {8'b0, decoder.size[23:16]};
          DEC_DPA_LO: return decoder.dpa_base[15:0];
          DEC_DPA_HI: return {8'b0, decoder.dpa_base[23:16]};
          DEC_TARGET_LO: return decoder.target_lo;
          DEC_TARGET_HI: return decoder.target_hi;
          default: return '0;
        endcase
      end
      if (node == 0) begin
        case (address)
          REG_WEIGHT: return {8'b0, weight};
          REG_UNMAPPED_COUNT: return unmapped_count;
          REG_UNMAPPED_ADDR0: return unmapped_addr[15:0];
          REG_UNMAPPED_ADDR1: return unmapped_addr[31:16];
          REG_UNMAPPED_ADDR2: return {unmapped_valid, 1'b0, unmapped_addr[45:32]};
          default: return '0;
        endcase
      end
      s = node - 1;
      case (address)
        REG_TIER: return {15'b0, slice_tier[s]};
        REG_CREDIT_DRAM: return {9'b0, credit_dram[s]};
        REG_CREDIT_NV: return {9'b0, credit_nv[s]};
        REG_DROPPED_COUNT: return dropped_count[s];
        REG_WRITE_ERROR_COUNT: return write_error_count[s];
        REG_WRITE_ERROR_DPA0: return write_error_line[s][15:0];
        REG_WRITE_ERROR_DPA1: return write_error_line[s][31:16];
        REG_WRITE_ERROR_DPA2: return {write_error_valid[s], 1'b0, write_error_line[s][45:32]};
        default: return '0;
      endcase
    endfunction

    // the effect of a write answered done
    function void register_write(int node, logic [9:0] address, logic [15:0] data);
      logic [15:0] value;
      int d;
      int s;
      value = data & register_mask(node, address);
      if (node == 0 && address < 10'h080) begin
        d = int'(address[6:4]);
        case (int'(address[3:0]))
          DEC_CTRL: begin
            decoders[d].enable = value[0];
            decoders[d].ways_code = value[3:1];
            decoders[d].granularity_code = value[6:4];
            decoders[d].tier = value[8];
          end
          DEC_BASE_LO: decoders[d].base[15:0] = value;
          DEC_BASE_HI: decoders[d].base[23:16] = value[7:0];
          DEC_SIZE_LO: decoders[d].size[15:0] = value;
          DEC_SIZE_HI: decoders[d].size[23:16] = value[7:0];
          DEC_DPA_LO: decoders[d].dpa_base[15:0] = value;
          DEC_DPA_HI: decoders[d].dpa_base[23:16] = value[7:0];
          DEC_TARGET_LO: decoders[d].target_lo = value;
          DEC_TARGET_HI: decoders[d].target_hi = value;
          default: ;
        endcase
        return;
      end
      if (node == 0) begin
        case (address)
          REG_WEIGHT: weight = value[7:0];
          REG_UNMAPPED_COUNT: unmapped_count = '0;
          REG_UNMAPPED_ADDR0: begin
            unmapped_valid = 1'b0;
            unmapped_open = 1'b0;
            unmapped_candidates.delete();
          end
          default: ;
        endcase
        return;
      end
      s = node - 1;
      case (address)
        REG_TIER: slice_tier[s] = value[0];
        REG_CREDIT_DRAM: credit_dram[s] = value[6:0];
        REG_CREDIT_NV: credit_nv[s] = value[6:0];
        REG_DROPPED_COUNT: dropped_count[s] = '0;
        REG_WRITE_ERROR_COUNT: write_error_count[s] = '0;
        REG_WRITE_ERROR_DPA0: write_error_valid[s] = 1'b0;
        default: ;
      endcase
    endfunction

    function logic [15:0] reset_value(int node, logic [9:0] address);
      if (node == 0) begin
        return (address == REG_WEIGHT) ? 16'h0014 : 16'h0000;
      end
      case (address)
        REG_TIER: return (node >= 5) ? 16'd1 : 16'd0;
        REG_CREDIT_DRAM, REG_CREDIT_NV: return 16'(ENTRIES);
        default: return 16'h0000;
      endcase
    endfunction

    // status events
    function void unmapped_accepted(logic [45:0] addr);
      if (unmapped_count != 16'hffff) unmapped_count++;
      if (!unmapped_valid) begin
        unmapped_valid = 1'b1;
        unmapped_open = 1'b1;
        unmapped_known = 1'b0;
        unmapped_candidates.delete();
      end
      if (unmapped_open) unmapped_candidates.push_back(addr);
    endfunction

    // once one unmapped answer is back, a later request cannot be the first
    function void unmapped_completed();
      unmapped_open = 1'b0;
    endfunction

    function bit unmapped_address_ok(logic [45:0] addr, bit valid);
      if (valid != unmapped_valid) return 1'b0;
      if (!valid) return !unmapped_known || addr == unmapped_addr;
      foreach (unmapped_candidates[i]) begin
        if (unmapped_candidates[i] == addr) begin
          unmapped_known = 1'b1;
          unmapped_addr = addr;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void media_write_error(int slice, logic [45:0] line);
      if (write_error_count[slice] != 16'hffff) write_error_count[slice]++;
      if (!write_error_valid[slice]) begin
        write_error_valid[slice] = 1'b1;
        write_error_line[slice] = line;
      end
    endfunction

    function void media_dropped(int slice);
      if (dropped_count[slice] != 16'hffff) dropped_count[slice]++;
    endfunction

    // media contents
    function logic [48:0] line_key(route_t route);
      return {route.slice, route.line};
    endfunction

    function void open_line(logic [48:0] key);
      write_t first;
      if (history.exists(key)) return;
      first.seed = initial_seed(int'(key[48:46]), key[45:0]);
      first.poison = 1'b0;
      first.accepted = -1;
      first.completed = -1;
      history[key].push_back(first);
    endfunction

    function int write_accepted(route_t route, logic [63:0] seed, logic poison, longint cycle);
      write_t entry;
      logic [48:0] key;
      key = line_key(route);
      open_line(key);
      entry.seed = seed;
      entry.poison = poison;
      entry.accepted = cycle;
      entry.completed = FOREVER;
      history[key].push_back(entry);
      return history[key].size() - 1;
    endfunction

    // a write still in flight at a core reset keeps FOREVER, so it stays
    // possible for every later read until a newer write has completed
    function void write_completed(route_t route, int index, longint cycle);
      history[line_key(route)][index].completed = cycle;
    endfunction

    // the writes that a read accepted at one cycle and completed at
    // another may return: the newest write completed before the read was
    // accepted, and every later write accepted before the read completed
    function bit read_ok(route_t route, longint accepted, longint completed, logic poison,
                         logic [511:0] data, output string expected);
      logic [48:0] key;
      int oldest;
      bit faulty;
      key = line_key(route);
      open_line(key);
      faulty = fault_enable[route.slice] && faulty_line(int'(route.slice), route.line);
      oldest = 0;
      foreach (history[key][i]) begin
        if (history[key][i].completed < accepted) oldest = i;
      end
      expected = "";
      for (int i = oldest; i < history[key].size(); i++) begin
        if (history[key][i].accepted >= completed) break;
        if (faulty || history[key][i].poison) begin
          if (poison) return 1'b1;
          expected = {expected, " poisoned"};
        end else begin
          if (!poison && data == line_data(history[key][i].seed)) return 1'b1;
          expected = {expected, $sformatf(" data of seed %h", history[key][i].seed)};
        end
      end
      return 1'b0;
    endfunction

  endclass

endpackage
