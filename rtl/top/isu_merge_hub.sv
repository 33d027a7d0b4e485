module isu_merge_hub #(
  parameter int WIDTH = 530,
  parameter logic [3:0] STANDBY = 4'b1100
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic [3:0][5:0]       weight,
  input  logic [3:0]            in_valid,
  input  logic [3:0]            in_more,
  input  logic [3:0]            in_arriving,
  output logic [3:0]            in_ready,
  input  logic [3:0][WIDTH-1:0] in_item,

  input  logic                  unmapped_valid,
  input  logic                  unmapped_write,
  input  logic [15:0]           unmapped_tag,
  output logic                  unmapped_pop,

  output logic                  host_ndr_valid,
  input  logic                  host_ndr_ready,
  output logic [2:0]            host_ndr_opcode,
  output logic [15:0]           host_ndr_tag,
  output logic                  host_drs_valid,
  input  logic                  host_drs_ready,
  output logic [2:0]            host_drs_opcode,
  output logic [15:0]           host_drs_tag,
  output logic [511:0]          host_drs_data,
  output logic                  host_drs_poison
);

  logic [4:0]   grant;
  logic [4:0]   transfer;
  logic [4:0]   request;
  logic         accept;
  logic         arriving_write;
  logic         arriving_poison;
  logic [15:0]  arriving_tag;
  logic [511:0] arriving_data;
  logic         drs_push;
  logic         drs_pop;
  logic         drs_more;
  logic         drs_room;
  logic         drs_unmapped;
  logic         ndr_push;
  logic         ndr_pop;
  logic         ndr_more;
  logic         ndr_room;
  logic         room;

  // transfers at this edge
  assign in_ready = grant[3:0];
  assign transfer = {unmapped_valid, in_valid} & grant;
  assign unmapped_pop = transfer[4];
  assign accept = |transfer;

  // inputs with an item in the next cycle
  // the unmapped FIFO shows no item ahead, so it counts as holding one, like a slice
  assign request = {unmapped_valid, in_arriving | in_more | (in_valid & ~in_ready)};

  // room in both channels after the next edge
  // an input's next item may go to either channel, so a grant waits for room
  // in both. The port readies reach only these terms and the FIFO pointers.
  assign drs_room = !((drs_more | (host_drs_valid & drs_push)) & !drs_pop);
  assign ndr_room = !((ndr_more | (host_ndr_valid & ndr_push)) & !ndr_pop);
  assign room = drs_room & ndr_room;

  // the unmapped answers take their turn with weight 1
  isu_wrr_arbiter #(.INPUTS(5), .WEIGHT_W(6), .STANDBY({1'b1, STANDBY})) u_arbiter (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .weight({6'd1, weight}),
    .transfer(transfer),
    .request(request),
    .room(room),
    .grant(grant)
  );

  // arriving item
  always_comb begin
    arriving_write = grant[4] & unmapped_write;
    arriving_poison = grant[4];
    arriving_tag = {16{grant[4]}} & unmapped_tag;
    arriving_data = '0;
    for (int i = 0; i < 4; i++) begin
      arriving_write = arriving_write | (grant[i] & in_item[i][WIDTH-1]);
      arriving_poison = arriving_poison | (grant[i] & in_item[i][WIDTH-2]);
      arriving_tag = arriving_tag | ({16{grant[i]}} & in_item[i][WIDTH-3 -: 16]);
      arriving_data = arriving_data | ({512{grant[i]}} & in_item[i][511:0]);
    end
  end

  assign drs_push = accept & !arriving_write;
  assign ndr_push = accept & arriving_write;

  // host channels
  assign drs_pop = host_drs_valid & host_drs_ready;
  assign ndr_pop = host_ndr_valid & host_ndr_ready;

  isu_merge_fifo #(.WIDTH(530), .CONTROL_W(2)) u_drs_fifo (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .push(drs_push),
    .push_item({grant[4], arriving_poison, arriving_tag, arriving_data}),
    .pop(drs_pop),
    .out_valid(host_drs_valid),
    .out_more(drs_more),
    .out_item({drs_unmapped, host_drs_poison, host_drs_tag, host_drs_data})
  );

  isu_merge_fifo #(.WIDTH(16)) u_ndr_fifo (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .push(ndr_push),
    .push_item(arriving_tag),
    .pop(ndr_pop),
    .out_valid(host_ndr_valid),
    .out_more(ndr_more),
    .out_item(host_ndr_tag)
  );

  assign host_ndr_opcode = isu_pkg::NDR_CMP;
  assign host_drs_opcode = drs_unmapped ? isu_pkg::DRS_MEMDATA_NXM : isu_pkg::DRS_MEMDATA;

endmodule
