module isu_slice_age_pick (
  input  logic                        clk,
  input  logic [isu_pkg::ENTRIES-1:0] allocate,
  input  logic [isu_pkg::ENTRIES-1:0] slot_ready,
  output logic [isu_pkg::ENTRIES-1:0] pick,
  output logic [isu_pkg::SLOT_W-1:0]  pick_slot,
  output logic                        pick_any
);

  localparam int ENTRIES = isu_pkg::ENTRIES;

  // elder[i][j] is set while slot j was allocated before slot i
  logic [ENTRIES-1:0] elder [ENTRIES];
  logic [ENTRIES-1:0] blocked;

  // one flop per pair of slots, since the lower half is the inverse of the upper
  for (genvar row = 0; row < ENTRIES; row++) begin : g_row
    assign elder[row][row] = 1'b0;

    for (genvar column = row + 1; column < ENTRIES; column++) begin : g_pair
      logic row_first;

      always_ff @(posedge clk) begin
        if (allocate[row] | allocate[column]) begin
          row_first <= allocate[column];
        end
      end

      assign elder[column][row] = row_first;
      assign elder[row][column] = ~row_first;
    end
  end

  // oldest ready slot
  for (genvar i = 0; i < ENTRIES; i++) begin : g_pick
    assign blocked[i] = |(slot_ready & elder[i]);
    assign pick[i] = slot_ready[i] & ~blocked[i];
  end

  assign pick_any = |slot_ready;

  isu_slice_encoder u_pick_encoder (
    .onehot(pick),
    .slot(pick_slot)
  );

endmodule
