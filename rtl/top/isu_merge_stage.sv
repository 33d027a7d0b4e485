module isu_merge_stage #(
  parameter int WIDTH = 530
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic [1:0][5:0]      weight,
  input  logic [1:0]           in_valid,
  output logic [1:0]           in_ready,
  input  logic [1:0][WIDTH-1:0] in_item,
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [WIDTH-1:0]     out_item
);

  logic [1:0]            have;
  logic [1:0][WIDTH-1:0] item;
  logic [1:0]            eligible;
  logic [1:0]            grant;
  logic                  out_free;
  logic                  fire;
  logic                  out_clk;

  for (genvar i = 0; i < 2; i++) begin : g_input
    isu_merge_input #(.WIDTH(WIDTH)) u_input (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .scan_en(scan_en),
      .in_valid(in_valid[i]),
      .in_ready(in_ready[i]),
      .in_item(in_item[i]),
      .have(have[i]),
      .item(item[i]),
      .take(grant[i])
    );
  end

  assign out_free = !out_valid | out_ready;
  assign eligible = have & {2{out_free}};
  assign fire = |eligible;

  isu_wrr_arbiter #(.INPUTS(2), .WEIGHT_W(6)) u_arbiter (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .eligible(eligible),
    .weight(weight),
    .grant(grant)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= fire;
    end
  end

  isu_clock_gate u_out_gate (
    .clk(core_clk),
    .enable(fire),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_item <= grant[0] ? item[0] : item[1];
  end

endmodule
