module isu_slice_regs (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        tier_strap,
  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        reg_error,
  input  logic        response_drop,
  input  logic        write_error,
  input  logic [45:0] write_error_dpa,
  output logic        cfg_tier,
  output logic [6:0]  credit_limit
);

  localparam logic [6:0] ENTRIES = 7'(isu_pkg::ENTRIES);

  localparam logic [2:0] TIER = 3'd0;
  localparam logic [2:0] CREDIT_DRAM = 3'd1;
  localparam logic [2:0] CREDIT_NV = 3'd2;
  localparam logic [2:0] DROPPED_COUNT = 3'd3;
  localparam logic [2:0] WRITE_ERROR_COUNT = 3'd4;
  localparam logic [2:0] WRITE_ERROR_DPA0 = 3'd5;
  localparam logic [2:0] WRITE_ERROR_DPA1 = 3'd6;
  localparam logic [2:0] WRITE_ERROR_DPA2 = 3'd7;

  logic [6:0]  credit_dram;
  logic [6:0]  credit_nv;
  logic [6:0]  credit_selected;
  logic [15:0] dropped_count;
  logic [15:0] write_error_count;
  logic [45:0] error_dpa;
  logic        error_dpa_valid;
  logic        write_enable;
  logic        capture;
  logic [8:0]  wdata_unused;

  assign reg_error = reg_addr[9:3] != 7'd0;
  assign write_enable = reg_access & reg_write & ~reg_error;
  assign wdata_unused = reg_wdata[15:7];

  // configuration
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_tier <= tier_strap;
      credit_dram <= ENTRIES;
      credit_nv <= ENTRIES;
    end else if (write_enable) begin
      case (reg_addr[2:0])
        TIER: cfg_tier <= reg_wdata[0];
        CREDIT_DRAM: credit_dram <= reg_wdata[6:0];
        CREDIT_NV: credit_nv <= reg_wdata[6:0];
        default: ;
      endcase
    end
  end

  // limit in force, zero counts as one
  assign credit_selected = cfg_tier ? credit_nv : credit_dram;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_limit <= ENTRIES;
    end else if (credit_selected == 7'd0) begin
      credit_limit <= 7'd1;
    end else if (credit_selected > ENTRIES) begin
      credit_limit <= ENTRIES;
    end else begin
      credit_limit <= credit_selected;
    end
  end

  // status counters
  // a clearing write wins over an event of the same cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped_count <= '0;
    end else if (write_enable && reg_addr[2:0] == DROPPED_COUNT) begin
      dropped_count <= '0;
    end else if (response_drop && dropped_count != 16'hffff) begin
      dropped_count <= dropped_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_error_count <= '0;
    end else if (write_enable && reg_addr[2:0] == WRITE_ERROR_COUNT) begin
      write_error_count <= '0;
    end else if (write_error && write_error_count != 16'hffff) begin
      write_error_count <= write_error_count + 1'b1;
    end
  end

  // first failing write
  assign capture = write_error & ~error_dpa_valid & ~(write_enable & reg_addr[2:0] == WRITE_ERROR_DPA0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_dpa <= '0;
      error_dpa_valid <= 1'b0;
    end else if (capture) begin
      error_dpa <= write_error_dpa;
      error_dpa_valid <= 1'b1;
    end else if (write_enable && reg_addr[2:0] == WRITE_ERROR_DPA0) begin
      error_dpa_valid <= 1'b0;
    end
  end

  // read data
  always_comb begin
    case (reg_addr[2:0])
      TIER: reg_rdata = {15'd0, cfg_tier};
      CREDIT_DRAM: reg_rdata = {9'd0, credit_dram};
      CREDIT_NV: reg_rdata = {9'd0, credit_nv};
      DROPPED_COUNT: reg_rdata = dropped_count;
      WRITE_ERROR_COUNT: reg_rdata = write_error_count;
      WRITE_ERROR_DPA0: reg_rdata = error_dpa[15:0];
      WRITE_ERROR_DPA1: reg_rdata = error_dpa[31:16];
      WRITE_ERROR_DPA2: reg_rdata = {error_dpa_valid, 1'b0, error_dpa[45:32]};
    endcase
  end

endmodule
