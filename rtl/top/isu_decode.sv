module isu_decode (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  input  logic              advance,

  input  logic              read_valid,
  output logic              read_pop,
  input  logic [15:0]       read_tag,
  input  logic [45:0]       read_addr,
  input  logic              write_valid,
  output logic              write_pop,
  input  logic [15:0]       write_tag,
  input  logic [45:0]       write_addr,
  input  logic [511:0]      write_data,
  input  logic              write_poison,

  input  logic [7:0]        dec_enable,
  input  logic [7:0][2:0]   dec_ways,
  input  logic [7:0][2:0]   dec_granularity,
  input  logic [7:0]        dec_tier,
  input  logic [7:0][23:0]  dec_base,
  input  logic [7:0][23:0]  dec_size,
  input  logic [7:0][23:0]  dec_dpa_base,
  input  logic [7:0][23:0]  dec_target,
  input  logic [7:0]        slice_tier,

  output logic              c_valid,
  output logic              c_write,
  output logic              c_poison,
  output logic [15:0]       c_tag,
  output logic [45:0]       c_addr,
  output logic [511:0]      c_data,
  output logic              c_unmapped,
  output logic [2:0]        c_target,
  output logic [45:0]       c_dpa
);

  // one 8-bit step of the long division by 3, from a given remainder
  function automatic logic [9:0] divide_block(input logic [1:0] remainder_in, input logic [7:0] value);
    logic [1:0] remainder;
    logic [2:0] partial;
    logic [7:0] quotient;
    remainder = remainder_in;
    for (int i = 7; i >= 0; i--) begin
      partial = {remainder, value[i]};
      quotient[i] = partial >= 3'd3;
      remainder = quotient[i] ? 2'(partial - 3'd3) : partial[1:0];
    end
    return {quotient, remainder};
  endfunction

  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // arbitration
  logic        last_write;
  logic        grant_write;
  logic        any_valid;
  logic [45:0] select_addr;

  assign grant_write = write_valid & (!read_valid | !last_write);
  assign any_valid = read_valid | write_valid;
  assign read_pop = advance & read_valid & !grant_write;
  assign write_pop = advance & grant_write;
  assign select_addr = grant_write ? write_addr : read_addr;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_write <= 1'b0;
    end else if (advance & any_valid) begin
      last_write <= grant_write;
    end
  end

  // decoder compare
  logic [7:0]       hit;
  logic [7:0][23:0] difference;
  logic [2:0]       winner;
  logic [23:0]      winner_offset;

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      logic [24:0] wide_difference;
      wide_difference = {1'b0, select_addr[45:22]} - {1'b0, dec_base[d]};
      difference[d] = wide_difference[23:0];
      hit[d] = dec_enable[d] & (dec_ways[d] < 3'd6) & !wide_difference[24] & (wide_difference[23:0] < dec_size[d]);
    end
  end

  always_comb begin
    winner = 3'd0;
    for (int d = 7; d >= 0; d--) begin
      if (hit[d]) begin
        winner = 3'(d);
      end
    end
  end

  assign winner_offset = difference[winner];

  // stage a
  logic         a_valid;
  logic         a_write;
  logic         a_poison;
  logic [15:0]  a_tag;
  logic [45:0]  a_addr;
  logic [511:0] a_data;
  logic         a_hit;
  logic [2:0]   a_winner;
  logic [23:0]  a_offset;
  logic         a_clk;
  logic         a_data_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      a_valid <= 1'b0;
    end else if (advance) begin
      a_valid <= any_valid;
    end
  end

  isu_clock_gate u_a_gate (
    .clk(core_clk),
    .enable(advance & any_valid),
    .scan_en(scan_en),
    .gated_clk(a_clk)
  );

  isu_clock_gate u_a_data_gate (
    .clk(core_clk),
    .enable(write_pop),
    .scan_en(scan_en),
    .gated_clk(a_data_clk)
  );

  always_ff @(posedge a_clk) begin
    a_write <= grant_write;
    a_poison <= grant_write & write_poison;
    a_tag <= grant_write ? write_tag : read_tag;
    a_addr <= select_addr;
    a_hit <= |hit;
    a_winner <= winner;
    a_offset <= winner_offset;
  end

  always_ff @(posedge a_data_clk) begin
    a_data <= write_data;
  end

  // interleave step and division operand
  logic [2:0]  a_ways;
  logic [2:0]  a_granularity;
  logic [45:0] a_offset_line;
  logic [1:0]  a_way_bits;
  logic        a_by_three;
  logic [3:0]  a_shift;
  logic [43:0] a_operand;
  logic [7:0]  a_low;
  logic [2:0]  a_position_low;
  logic [7:0]  a_low_mask;
  logic [2:0]  a_interleaved;

  assign a_ways = dec_ways[a_winner];
  assign a_granularity = (dec_granularity[a_winner] == 3'd7) ? 3'd6 : dec_granularity[a_winner];
  assign a_offset_line = {a_offset, a_addr[21:0]};

  always_comb begin
    case (a_ways)
      3'd1: a_way_bits = 2'd1;
      3'd2: a_way_bits = 2'd2;
      3'd3: a_way_bits = 2'd3;
      3'd5: a_way_bits = 2'd1;
      default: a_way_bits = 2'd0;
    endcase
  end

  assign a_by_three = (a_ways == 3'd4) | (a_ways == 3'd5);
  assign a_shift = 4'd2 + {1'b0, a_granularity} + {2'b00, a_way_bits};
  assign a_operand = 44'(a_offset_line >> a_shift);
  assign a_low_mask = 8'((9'd1 << (4'd2 + {1'b0, a_granularity})) - 9'd1);
  assign a_low = a_offset_line[7:0] & a_low_mask;
  assign a_interleaved = 3'(a_offset_line >> (4'd2 + {1'b0, a_granularity}));
  assign a_position_low = a_interleaved & 3'((4'd1 << a_way_bits) - 4'd1);

  // division by 3, first half: each 8-bit block for every incoming remainder
  logic [5:0][1:0]      a_block_remainder;
  logic [5:0][2:0][7:0] a_block_quotient;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      logic [7:0] block;
      logic [9:0] result;
      block = (j == 5) ? {4'b0000, a_operand[43:40]} : a_operand[8*j +: 8];
      for (int r = 0; r < 3; r++) begin
        result = divide_block(2'(r), block);
        a_block_quotient[j][r] = result[9:2];
        if (r == 0) begin
          a_block_remainder[j] = result[1:0];
        end
      end
    end
  end

  // stage b
  logic                 b_valid;
  logic                 b_write;
  logic                 b_poison;
  logic [15:0]          b_tag;
  logic [45:0]          b_addr;
  logic [511:0]         b_data;
  logic                 b_hit;
  logic [2:0]           b_winner;
  logic [2:0]           b_granularity;
  logic                 b_by_three;
  logic                 b_way_bit;
  logic [43:0]          b_operand;
  logic [7:0]           b_low;
  logic [2:0]           b_position_low;
  logic [5:0][1:0]      b_block_remainder;
  logic [5:0][2:0][7:0] b_block_quotient;
  logic                 b_clk;
  logic                 b_data_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      b_valid <= 1'b0;
    end else if (advance) begin
      b_valid <= a_valid;
    end
  end

  isu_clock_gate u_b_gate (
    .clk(core_clk),
    .enable(advance & a_valid),
    .scan_en(scan_en),
    .gated_clk(b_clk)
  );

  isu_clock_gate u_b_data_gate (
    .clk(core_clk),
    .enable(advance & a_valid & a_write),
    .scan_en(scan_en),
    .gated_clk(b_data_clk)
  );

  always_ff @(posedge b_clk) begin
    b_write <= a_write;
    b_poison <= a_poison;
    b_tag <= a_tag;
    b_addr <= a_addr;
    b_hit <= a_hit;
    b_winner <= a_winner;
    b_granularity <= a_granularity;
    b_by_three <= a_by_three;
    b_way_bit <= a_way_bits[0];
    b_operand <= a_operand;
    b_low <= a_low;
    b_position_low <= a_position_low;
    b_block_remainder <= a_block_remainder;
    b_block_quotient <= a_block_quotient;
  end

  always_ff @(posedge b_data_clk) begin
    b_data <= a_data;
  end

  // division by 3, second half
  // 2^8 mod 3 is 1, so the remainder entering a block is the sum of the
  // block remainders above it
  logic [5:0][1:0] b_remainder_in;
  logic [1:0]      b_remainder;
  logic [43:0]     b_divided;
  logic [43:0]     b_quotient;

  assign b_remainder_in[5] = 2'd0;

  for (genvar j = 4; j >= 0; j--) begin : g_remainder
    assign b_remainder_in[j] = add_mod3(b_remainder_in[j+1], b_block_remainder[j+1]);
  end

  assign b_remainder = add_mod3(b_remainder_in[0], b_block_remainder[0]);

  for (genvar j = 0; j < 5; j++) begin : g_quotient
    assign b_divided[8*j +: 8] = b_block_quotient[j][b_remainder_in[j]];
  end

  // the top block holds 4 operand bits, so its quotient has 4 bits
  assign b_divided[43:40] = b_block_quotient[5][0][3:0];

  assign b_quotient = b_by_three ? b_divided : b_operand;

  // dpa and target
  logic [45:0] b_combined;
  logic [45:0] b_dpa;
  logic [2:0]  b_position;
  logic [23:0] b_targets;
  logic [2:0]  b_target;
  logic        b_unmapped;

  assign b_combined = (46'(b_quotient) << (4'd2 + {1'b0, b_granularity})) | {38'd0, b_low};
  assign b_dpa = {dec_dpa_base[b_winner] + b_combined[45:22], b_combined[21:0]};

  always_comb begin
    b_position = b_position_low;
    if (b_by_three) begin
      b_position = b_way_bit ? {b_remainder, b_position_low[0]} : {1'b0, b_remainder};
    end
  end

  assign b_targets = dec_target[b_winner];
  assign b_target = b_targets[3*b_position +: 3];
  assign b_unmapped = !b_hit | (slice_tier[b_target] != dec_tier[b_winner]);

  // stage c
  logic c_clk;
  logic c_data_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      c_valid <= 1'b0;
    end else if (advance) begin
      c_valid <= b_valid;
    end
  end

  isu_clock_gate u_c_gate (
    .clk(core_clk),
    .enable(advance & b_valid),
    .scan_en(scan_en),
    .gated_clk(c_clk)
  );

  isu_clock_gate u_c_data_gate (
    .clk(core_clk),
    .enable(advance & b_valid & b_write),
    .scan_en(scan_en),
    .gated_clk(c_data_clk)
  );

  always_ff @(posedge c_clk) begin
    c_write <= b_write;
    c_poison <= b_poison;
    c_tag <= b_tag;
    c_addr <= b_addr;
    c_unmapped <= b_unmapped;
    c_target <= b_target;
    c_dpa <= b_dpa;
  end

  always_ff @(posedge c_data_clk) begin
    c_data <= b_data;
  end

endmodule
