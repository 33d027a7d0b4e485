module isu_merge_stage #(
  parameter int WIDTH = 530,
  parameter logic [1:0] STANDBY = 2'b11
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic [1:0][5:0]       weight,
  input  logic [1:0]            in_valid,
  input  logic [1:0]            in_more,
  input  logic [1:0]            in_arriving,
  output logic [1:0]            in_ready,
  input  logic [1:0][WIDTH-1:0] in_item,
  output logic                  out_valid,
  output logic                  out_more,
  output logic                  out_arriving,
  input  logic                  out_ready,
  output logic [WIDTH-1:0]      out_item
);

  logic [1:0]       transfer;
  logic [1:0]       request;
  logic             pop;
  logic             room;
  logic [WIDTH-1:0] arriving_item;

  // transfers at this edge
  assign transfer = in_valid & in_ready;
  assign out_arriving = |transfer;
  assign pop = out_valid & out_ready;

  // inputs with an item in the next cycle
  assign request = in_arriving | in_more | (in_valid & ~in_ready);

  // room after the next edge, whatever the pop there
  assign room = !((out_more | (out_valid & out_arriving)) & !pop);

  isu_wrr_arbiter #(.INPUTS(2), .WEIGHT_W(6), .STANDBY(STANDBY)) u_arbiter (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .weight(weight),
    .transfer(transfer),
    .request(request),
    .room(room),
    .grant(in_ready)
  );

  // the grants are one-hot, so the arriving item needs no priority
  assign arriving_item = ({WIDTH{in_ready[0]}} & in_item[0]) | ({WIDTH{in_ready[1]}} & in_item[1]);

  isu_merge_fifo #(.WIDTH(WIDTH)) u_fifo (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .push(out_arriving),
    .push_item(arriving_item),
    .pop(pop),
    .out_valid(out_valid),
    .out_more(out_more),
    .out_item(out_item)
  );

endmodule
