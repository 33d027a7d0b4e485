module isu_slice_encoder (
  input  logic [isu_pkg::ENTRIES-1:0] onehot,
  output logic [isu_pkg::SLOT_W-1:0]  slot
);

  localparam int ENTRIES = isu_pkg::ENTRIES;
  localparam int SLOT_W = isu_pkg::SLOT_W;

  // slot 0 sets no address bit
  logic first_unused;

  assign first_unused = onehot[0];

  // one balanced or-tree per address bit
  for (genvar b = 0; b < SLOT_W; b++) begin : g_bit
    logic [ENTRIES-1:0] members;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_slot
      if (((i >> b) & 1) == 1) begin : g_member
        assign members[i] = onehot[i];
      end else begin : g_other
        assign members[i] = 1'b0;
      end
    end

    assign slot[b] = |members;
  end

endmodule
