module isu_wrr_arbiter #(
  parameter int INPUTS = 2,
  parameter int WEIGHT_W = 6
) (
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic [INPUTS-1:0]               eligible,
  input  logic [INPUTS-1:0][WEIGHT_W-1:0] weight,
  output logic [INPUTS-1:0]               grant
);

  localparam int INDEX_W = $clog2(INPUTS);

  logic [INDEX_W-1:0]  turn;
  logic [WEIGHT_W-1:0] used;
  logic [INDEX_W-1:0]  granted;
  logic [WEIGHT_W-1:0] used_next;

  // the input holding the turn goes first, the others follow in ring order
  always_comb begin
    grant = '0;
    granted = turn;
    for (int step = INPUTS - 1; step >= 0; step--) begin
      int position;
      position = int'(turn) + step;
      if (position >= INPUTS) begin
        position = position - INPUTS;
      end
      if (eligible[position]) begin
        granted = INDEX_W'(position);
      end
    end
    grant[granted] = |eligible;
  end

  assign used_next = (granted == turn) ? used + WEIGHT_W'(1) : WEIGHT_W'(1);

  // an empty input gives up the rest of its turn
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      turn <= '0;
      used <= '0;
    end else if (|eligible) begin
      if (used_next >= weight[granted]) begin
        turn <= (int'(granted) == INPUTS - 1) ? '0 : granted + INDEX_W'(1);
        used <= '0;
      end else begin
        turn <= granted;
        used <= used_next;
      end
    end
  end

endmodule
