module isu_host_skid #(
  parameter int WIDTH = 62
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             main_free;
  logic             skid_load;
  logic             skid_arm;
  logic             skid_valid_next;
  logic             main_clk;
  logic             skid_clk;

  assign accept = in_valid & in_ready;
  assign main_free = !out_valid | out_ready;
  assign skid_load = accept & !main_free;
  assign skid_arm = in_ready & !main_free;

  // the skid entry only fills while in_ready is high, and in_ready is low
  // whenever it is full
  assign skid_valid_next = skid_valid ? !main_free : skid_load;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // data banks
  // the gate enables leave in_valid out, so that no clock gate waits on a
  // port, and a bank may load a word that its valid bit then ignores
  isu_clock_gate u_main_gate (
    .clk(core_clk),
    .enable(main_free),
    .scan_en(scan_en),
    .gated_clk(main_clk)
  );

  isu_clock_gate u_skid_gate (
    .clk(core_clk),
    .enable(skid_arm),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
