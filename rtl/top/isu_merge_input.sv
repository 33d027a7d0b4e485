module isu_merge_input #(
  parameter int WIDTH = 530,
  parameter bit LOAD_ON_ARRIVAL = 1'b0
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_item,
  output logic             have,
  output logic [WIDTH-1:0] item,
  input  logic             take
);

  logic             direct;
  logic             skid_valid;
  logic             skid_valid_next;
  logic             skid_load;
  logic             skid_gate;
  logic [WIDTH-1:0] skid_item;
  logic             skid_clk;

  // an item that is not taken in the cycle it arrives waits in the skid
  // entry, and in_ready is low while the skid entry is full
  assign direct = in_valid & in_ready;
  assign have = skid_valid | direct;
  assign item = skid_valid ? skid_item : in_item;
  assign skid_load = direct & !take;
  assign skid_valid_next = skid_valid ? !take : skid_load;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // at the hub, take depends on the host readies, so the skid bank is
  // clocked on every arrival to keep the port out of the clock gate enable
  assign skid_gate = LOAD_ON_ARRIVAL ? direct : skid_load;

  isu_clock_gate u_skid_gate (
    .clk(core_clk),
    .enable(skid_gate),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_item <= in_item;
  end

endmodule
