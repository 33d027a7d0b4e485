module isu_dispatch (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,

  input  logic              c_valid,
  input  logic              c_write,
  input  logic              c_poison,
  input  logic [15:0]       c_tag,
  input  logic [511:0]      c_data,
  input  logic              c_unmapped,
  input  logic [2:0]        c_target,
  input  logic [45:0]       c_dpa,
  output logic              advance,

  input  logic [7:0]        credit_return,
  input  logic [7:0]        write_hold,
  input  logic              unmapped_full,
  output logic              unmapped_push,

  output logic [7:0]        req_valid,
  output logic [2:0]        req_write,
  output logic [2:0]        req_poison,
  output logic [2:0][15:0]  req_tag,
  output logic [2:0][45:0]  req_dpa,
  output logic [2:0][511:0] req_data
);

  localparam int CREDIT_W = $clog2(isu_pkg::ENTRIES + 1);

  logic [7:0]               credit_available;
  logic [7:0][CREDIT_W-1:0] credit;
  logic                     send;
  logic [7:0]               send_select;
  logic [7:0]               write_held;

  // a write to a slice whose write hold is set waits like one without a credit
  assign send = c_valid & !c_unmapped & credit_available[c_target] & !(c_write & write_held[c_target]);
  assign unmapped_push = c_valid & c_unmapped & !unmapped_full;
  assign advance = !c_valid | send | unmapped_push;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      send_select[s] = send & (c_target == 3'(s));
    end
  end

  // slot credits
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 8; s++) begin
      logic [CREDIT_W-1:0] credit_next;
      credit_next = credit[s] + CREDIT_W'(credit_return[s]) - CREDIT_W'(send_select[s]);
      if (!core_rst_n) begin
        credit[s] <= CREDIT_W'(isu_pkg::ENTRIES);
        credit_available[s] <= 1'b1;
      end else begin
        credit[s] <= credit_next;
        credit_available[s] <= credit_next != '0;
      end
    end
  end

  // write holds
  // registered here, since they cross the top from every slice
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_held <= 8'd0;
    end else begin
      write_held <= write_hold;
    end
  end

  // broadcast registers, one copy per floorplan branch
  // copy 0 feeds slices 0 to 2, copy 1 slices 3 to 5, copy 2 slices 6 and 7
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_valid <= 8'd0;
    end else begin
      req_valid <= send_select;
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_branch
    logic         branch_clk;
    logic         branch_send;
    logic         branch_write;
    logic         branch_poison;
    logic [15:0]  branch_tag;
    logic [45:0]  branch_dpa;
    logic [511:0] branch_data;

    if (b == 0) begin : g_upper
      assign branch_send = |send_select[2:0];
    end else if (b == 1) begin : g_lower
      assign branch_send = |send_select[5:3];
    end else begin : g_right
      assign branch_send = |send_select[7:6];
    end

    isu_clock_gate u_gate (
      .clk(core_clk),
      .enable(branch_send),
      .scan_en(scan_en),
      .gated_clk(branch_clk)
    );

    always_ff @(posedge branch_clk) begin
      branch_write <= c_write;
      branch_poison <= c_poison;
      branch_tag <= c_tag;
      branch_dpa <= c_dpa;
      branch_data <= c_data;
    end

    assign req_write[b] = branch_write;
    assign req_poison[b] = branch_poison;
    assign req_tag[b] = branch_tag;
    assign req_dpa[b] = branch_dpa;
    assign req_data[b] = branch_data;
  end

endmodule
