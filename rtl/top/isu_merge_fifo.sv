module isu_merge_fifo #(
  parameter int WIDTH = 530,
  parameter int CONTROL_W = 0
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_item,
  input  logic             pop,
  output logic             out_valid,
  output logic             out_more,
  output logic [WIDTH-1:0] out_item
);

  localparam logic [WIDTH-1:0] CONTROL = ~({WIDTH{1'b1}} >> CONTROL_W);

  logic                  write_pointer;
  logic                  read_pointer;
  logic                  valid_next;
  logic                  more_next;
  logic [WIDTH-1:0]      entry_input;
  logic [1:0]            entry_load;
  logic [1:0]            entry_clk;
  logic [1:0][WIDTH-1:0] entry;

  // occupancy
  // out_valid is one item or more and out_more is two. A push never meets a
  // full FIFO, because the grant that allows it needed room after the edge
  // before.
  assign valid_next = push | out_more | (out_valid & !pop);
  assign more_next = (out_more | (out_valid & push)) & !pop;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_more <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      out_valid <= valid_next;
      out_more <= more_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // entries
  // an empty FIFO shows its item one edge after the push, as a plain register
  // would. The gates open in reset so that the control fields leave it known.
  assign entry_input = core_rst_n ? push_item : push_item & ~CONTROL;

  for (genvar k = 0; k < 2; k++) begin : g_entry
    assign entry_load[k] = push & (write_pointer == 1'(k));

    isu_clock_gate u_gate (
      .clk(core_clk),
      .enable(entry_load[k] | !core_rst_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      entry[k] <= entry_input;
    end
  end

  assign out_item = read_pointer ? entry[1] : entry[0];

endmodule
