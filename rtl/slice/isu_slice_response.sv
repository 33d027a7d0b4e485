module isu_slice_response (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       media_rsp_valid,
  input  logic                       media_rsp_ready,
  input  logic                       media_rsp_write,
  input  logic [5:0]                 media_rsp_id,
  input  logic                       media_rsp_error,
  input  logic [511:0]               media_rsp_data,
  output logic                       response_valid,
  output logic                       response_write,
  output logic [isu_pkg::SLOT_W-1:0] response_slot,
  output logic                       response_error,
  output logic [511:0]               response_data
);

  logic accept;
  logic meta_clk;
  logic data_clk;

  assign accept = media_rsp_valid & media_rsp_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= accept;
    end
  end

  always_ff @(posedge meta_clk) begin
    response_write <= media_rsp_write;
    response_slot <= media_rsp_id;
    response_error <= media_rsp_error;
  end

  isu_clock_gate u_meta_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(meta_clk)
  );

  isu_clock_gate u_data_gate (
    .clk(clk),
    .enable(accept & ~media_rsp_write),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    response_data <= media_rsp_data;
  end

endmodule
