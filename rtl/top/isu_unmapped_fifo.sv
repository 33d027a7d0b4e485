module isu_unmapped_fifo (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        push,
  input  logic        push_write,
  input  logic [15:0] push_tag,
  output logic        full,
  output logic        out_valid,
  output logic        out_write,
  output logic [15:0] out_tag,
  input  logic        pop
);

  logic [3:0]       entry_write;
  logic [3:0][15:0] entry_tag;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic [2:0]       count_next;

  assign out_valid = count != 3'd0;
  assign out_write = entry_write[read_pointer];
  assign out_tag = entry_tag[read_pointer];

  always_comb begin
    count_next = count;
    if (push & !pop) begin
      count_next = count + 3'd1;
    end else if (pop & !push) begin
      count_next = count - 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count <= 3'd0;
      full <= 1'b0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      count <= count_next;
      full <= count_next == 3'd4;
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      entry_write[write_pointer] <= push_write;
      entry_tag[write_pointer] <= push_tag;
    end
  end

endmodule
