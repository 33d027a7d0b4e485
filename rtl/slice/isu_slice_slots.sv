module isu_slice_slots (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        ingress_valid,
  input  logic                        ingress_write,
  output logic [isu_pkg::ENTRIES-1:0] allocate,
  output logic [isu_pkg::SLOT_W-1:0]  free_slot,
  input  logic                        issue_valid,
  input  logic [isu_pkg::SLOT_W-1:0]  issue_slot,
  input  logic                        response_valid,
  input  logic                        response_write,
  input  logic                        response_error,
  input  logic [isu_pkg::SLOT_W-1:0]  response_slot,
  output logic                        response_accept,
  output logic                        response_drop,
  input  logic                        direct,
  input  logic [isu_pkg::SLOT_W-1:0]  direct_slot,
  input  logic [isu_pkg::ENTRIES-1:0] take,
  input  logic                        release_valid,
  input  logic [isu_pkg::SLOT_W-1:0]  release_slot,
  output logic [isu_pkg::ENTRIES-1:0] slot_ready,
  output logic [isu_pkg::ENTRIES-1:0] slot_write,
  output logic [isu_pkg::ENTRIES-1:0] slot_error
);

  localparam int ENTRIES = isu_pkg::ENTRIES;

  logic [ENTRIES-1:0] slot_free;
  logic [ENTRIES-1:0] free_below;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] slot_waiting;
  logic [ENTRIES-1:0] issued;
  logic [ENTRIES-1:0] responded;
  logic [ENTRIES-1:0] released;
  logic               response_in_range;

  // lowest free slot
  always_comb begin
    free_below = slot_free << 1;
    for (int level = 0; level < isu_pkg::SLOT_W; level++) begin
      free_below = free_below | (free_below << (1 << level));
    end
  end

  assign first_free = slot_free & ~free_below;
  assign allocate = first_free & {ENTRIES{ingress_valid}};

  isu_slice_encoder u_free_encoder (
    .onehot(first_free),
    .slot(free_slot)
  );

  // response check
  assign response_in_range = int'(response_slot) < ENTRIES;
  assign response_accept = response_valid & response_in_range & slot_waiting[response_slot] & (slot_write[response_slot] == response_write);
  assign response_drop = response_valid & ~response_accept;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_slot
    assign issued[i] = issue_valid & (int'(issue_slot) == i);
    assign responded[i] = response_accept & (int'(response_slot) == i);
    assign released[i] = (release_valid & (int'(release_slot) == i)) | (direct & (int'(direct_slot) == i));
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_free <= '1;
      slot_waiting <= '0;
      slot_ready <= '0;
    end else begin
      slot_free <= (slot_free & ~allocate) | released;
      slot_waiting <= (slot_waiting | issued) & ~responded;
      slot_ready <= (slot_ready | (responded & ~{ENTRIES{direct}})) & ~take;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate[i]) begin
        slot_write[i] <= ingress_write;
      end
      if (responded[i]) begin
        slot_error[i] <= response_error;
      end
    end
  end

endmodule
