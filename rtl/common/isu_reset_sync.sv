module isu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  isu_sync2 #(.WIDTH(1)) u_sync (
    .clk(clk),
    .d(rst_n),
    .q(sync_rst_n)
  );

endmodule
