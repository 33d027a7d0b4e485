module isu_slice_request (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       req_valid,
  input  logic                       req_write,
  input  logic                       req_poison,
  input  logic [15:0]                req_tag,
  input  logic [45:0]                req_dpa,
  input  logic [511:0]               req_data,
  input  logic [isu_pkg::SLOT_W-1:0] free_slot,
  output logic                       ingress_valid,
  output logic                       ingress_write,
  output logic                       allocated_valid,
  output logic [isu_pkg::SLOT_W-1:0] allocated_slot,
  output logic                       allocated_write,
  output logic                       allocated_poison,
  output logic [15:0]                allocated_tag,
  output logic [45:0]                allocated_dpa,
  output logic [511:0]               allocated_data
);

  logic                       ingress_poison;
  logic [15:0]                ingress_tag;
  logic [45:0]                ingress_dpa;
  logic [511:0]               ingress_data;
  logic                       ingress_meta_clk;
  logic                       ingress_data_clk;
  logic                       allocated_meta_clk;
  logic                       allocated_data_clk;

  // ingress register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= req_valid;
    end
  end

  isu_clock_gate u_ingress_meta_gate (
    .clk(clk),
    .enable(req_valid),
    .scan_en(scan_en),
    .gated_clk(ingress_meta_clk)
  );

  always_ff @(posedge ingress_meta_clk) begin
    ingress_write <= req_write;
    ingress_poison <= req_poison;
    ingress_tag <= req_tag;
    ingress_dpa <= req_dpa;
  end

  isu_clock_gate u_ingress_data_gate (
    .clk(clk),
    .enable(req_valid & req_write),
    .scan_en(scan_en),
    .gated_clk(ingress_data_clk)
  );

  always_ff @(posedge ingress_data_clk) begin
    ingress_data <= req_data;
  end

  // allocation register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      allocated_valid <= 1'b0;
    end else begin
      allocated_valid <= ingress_valid;
    end
  end

  isu_clock_gate u_allocated_meta_gate (
    .clk(clk),
    .enable(ingress_valid),
    .scan_en(scan_en),
    .gated_clk(allocated_meta_clk)
  );

  always_ff @(posedge allocated_meta_clk) begin
    allocated_slot <= free_slot;
    allocated_write <= ingress_write;
    allocated_poison <= ingress_poison;
    allocated_tag <= ingress_tag;
    allocated_dpa <= ingress_dpa;
  end

  // write data stay with the request, so a bypass never sends the next request's line
  isu_clock_gate u_allocated_data_gate (
    .clk(clk),
    .enable(ingress_valid & ingress_write),
    .scan_en(scan_en),
    .gated_clk(allocated_data_clk)
  );

  always_ff @(posedge allocated_data_clk) begin
    allocated_data <= ingress_data;
  end

endmodule
