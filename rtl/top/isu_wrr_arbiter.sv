module isu_wrr_arbiter #(
  parameter int INPUTS = 2,
  parameter int WEIGHT_W = 6,
  parameter logic [INPUTS-1:0] STANDBY = '1
) (
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic [INPUTS-1:0][WEIGHT_W-1:0] weight,
  input  logic [INPUTS-1:0]               transfer,
  input  logic [INPUTS-1:0]               request,
  input  logic                            room,
  output logic [INPUTS-1:0]               grant
);

  localparam int INDEX_W = $clog2(INPUTS);

  logic [INDEX_W-1:0]  turn;
  logic [WEIGHT_W-1:0] used;
  logic [INDEX_W-1:0]  taken;
  logic [WEIGHT_W-1:0] used_taken;
  logic [INDEX_W-1:0]  turn_next;
  logic [WEIGHT_W-1:0] used_next;
  logic [INDEX_W-1:0]  choice;
  logic                chosen;
  logic [INPUTS-1:0]   grant_next;

  // input taken at this edge
  always_comb begin
    taken = '0;
    for (int i = 0; i < INPUTS; i++) begin
      if (transfer[i]) begin
        taken = INDEX_W'(i);
      end
    end
  end

  assign used_taken = (taken == turn) ? used + WEIGHT_W'(1) : WEIGHT_W'(1);

  // turn after this edge
  // an input taken out of turn holds it from then on, so an empty input gives
  // up the rest of its turn, and a weight of 0 passes the turn like 1
  always_comb begin
    turn_next = turn;
    used_next = used;
    if (|transfer) begin
      if (used_taken >= weight[taken]) begin
        turn_next = (int'(taken) == INPUTS - 1) ? '0 : taken + INDEX_W'(1);
        used_next = '0;
      end else begin
        turn_next = taken;
        used_next = used_taken;
      end
    end
  end

  // grant for the next edge
  // requests are searched from the turn holder in ring order. Without one the
  // grant waits on a standby input, whose item can then pass without a cycle
  // of its own for the grant.
  always_comb begin
    choice = turn_next;
    chosen = 1'b0;
    for (int step = 0; step < INPUTS; step++) begin
      int position;
      position = int'(turn_next) + step;
      if (position >= INPUTS) begin
        position = position - INPUTS;
      end
      if (request[position] & !chosen) begin
        choice = INDEX_W'(position);
        chosen = 1'b1;
      end
    end
    for (int step = 0; step < INPUTS; step++) begin
      int position;
      position = int'(turn_next) + step;
      if (position >= INPUTS) begin
        position = position - INPUTS;
      end
      if (STANDBY[position] & !chosen) begin
        choice = INDEX_W'(position);
        chosen = 1'b1;
      end
    end
    grant_next = '0;
    grant_next[choice] = chosen & room;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      turn <= '0;
      used <= '0;
      grant <= '0;
    end else begin
      turn <= turn_next;
      used <= used_next;
      grant <= grant_next;
    end
  end

endmodule
