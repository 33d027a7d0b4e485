module isu_merge_hub #(
  parameter int WIDTH = 530
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic [3:0][5:0]       weight,
  input  logic [3:0]            in_valid,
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

  logic [3:0]            have;
  logic [3:0][WIDTH-1:0] item;
  logic [4:0]            eligible;
  logic [4:0]            grant;
  logic                  drs_free;
  logic                  ndr_free;
  logic                  fire;
  logic                  select_write;
  logic                  select_poison;
  logic [15:0]           select_tag;
  logic [511:0]          select_data;
  logic                  drs_load;
  logic                  ndr_load;
  logic                  drs_unmapped;

  for (genvar i = 0; i < 4; i++) begin : g_input
    isu_merge_input #(.WIDTH(WIDTH), .LOAD_ON_ARRIVAL(1'b1)) u_input (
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

  // eligibility by completion channel
  assign drs_free = !host_drs_valid | host_drs_ready;
  assign ndr_free = !host_ndr_valid | host_ndr_ready;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      eligible[i] = have[i] & (item[i][WIDTH-1] ? ndr_free : drs_free);
    end
    eligible[4] = unmapped_valid & (unmapped_write ? ndr_free : drs_free);
  end

  assign fire = |eligible;
  assign unmapped_pop = grant[4];

  // the unmapped answers take their turn with weight 1
  isu_wrr_arbiter #(.INPUTS(5), .WEIGHT_W(6)) u_arbiter (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .eligible(eligible),
    .weight({6'd1, weight}),
    .grant(grant)
  );

  // selection
  always_comb begin
    select_write = grant[4] & unmapped_write;
    select_poison = grant[4];
    select_tag = grant[4] ? unmapped_tag : 16'd0;
    select_data = 512'd0;
    for (int i = 0; i < 4; i++) begin
      if (grant[i]) begin
        select_write = select_write | item[i][WIDTH-1];
        select_poison = select_poison | item[i][WIDTH-2];
        select_tag = select_tag | item[i][WIDTH-3 -: 16];
        select_data = select_data | item[i][511:0];
      end
    end
  end

  assign drs_load = fire & !select_write;
  assign ndr_load = fire & select_write;

  // host output registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      host_drs_valid <= 1'b0;
      host_ndr_valid <= 1'b0;
    end else begin
      if (drs_free) begin
        host_drs_valid <= drs_load;
      end
      if (ndr_free) begin
        host_ndr_valid <= ndr_load;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (ndr_load) begin
      host_ndr_tag <= select_tag;
    end
  end

  assign host_ndr_opcode = isu_pkg::NDR_CMP;
  assign host_drs_opcode = drs_unmapped ? isu_pkg::DRS_MEMDATA_NXM : isu_pkg::DRS_MEMDATA;

  // the output bank holds its word through an enable rather than a clock
  // gate, because its load depends on host_drs_ready straight from the port
  always_ff @(posedge core_clk) begin
    if (drs_load) begin
      drs_unmapped <= grant[4];
      host_drs_tag <= select_tag;
      host_drs_data <= select_data;
      host_drs_poison <= select_poison;
    end
  end

endmodule
