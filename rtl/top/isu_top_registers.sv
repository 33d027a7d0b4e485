module isu_top_registers (
  input  logic              core_clk,
  input  logic              core_rst_n,

  input  logic              reg_access,
  input  logic              reg_write,
  input  logic [9:0]        reg_addr,
  input  logic [15:0]       reg_wdata,
  output logic [15:0]       reg_rdata,
  output logic              reg_error,

  input  logic              unmapped_push,
  input  logic [45:0]       unmapped_addr,
  input  logic [7:0]        cfg_tier,
  input  logic [7:0]        slice_busy,

  output logic [7:0]        dec_enable,
  output logic [7:0][2:0]   dec_ways,
  output logic [7:0][2:0]   dec_granularity,
  output logic [7:0]        dec_tier,
  output logic [7:0][23:0]  dec_base,
  output logic [7:0][23:0]  dec_size,
  output logic [7:0][23:0]  dec_dpa_base,
  output logic [7:0][23:0]  dec_target,
  output logic [7:0]        slice_tier,
  output logic [1:0][5:0]   weight_upper_first,
  output logic [1:0][5:0]   weight_upper_second,
  output logic [1:0][5:0]   weight_lower_first,
  output logic [1:0][5:0]   weight_lower_second,
  output logic [3:0][5:0]   weight_hub
);

  logic [3:0]  weight_dram;
  logic [3:0]  weight_nv;
  logic [15:0] unmapped_count;
  logic        unmapped_valid;
  logic [45:0] unmapped_first;
  logic        decoder_space;
  logic [2:0]  decoder;
  logic [3:0]  field;
  logic        write_enable;

  assign decoder_space = reg_addr[9:7] == 3'd0;
  assign decoder = reg_addr[6:4];
  assign field = reg_addr[3:0];

  // address decode
  always_comb begin
    reg_rdata = 16'd0;
    reg_error = 1'b0;
    if (decoder_space) begin
      case (field)
        4'd0: reg_rdata = {7'd0, dec_tier[decoder], 1'b0, dec_granularity[decoder], dec_ways[decoder], dec_enable[decoder]};
        4'd1: reg_rdata = dec_base[decoder][15:0];
        4'd2: reg_rdata = {8'd0, dec_base[decoder][23:16]};
        4'd3: reg_rdata = dec_size[decoder][15:0];
        4'd4: reg_rdata = {8'd0, dec_size[decoder][23:16]};
        4'd5: reg_rdata = dec_dpa_base[decoder][15:0];
        4'd6: reg_rdata = {8'd0, dec_dpa_base[decoder][23:16]};
        4'd7: reg_rdata = {1'b0, dec_target[decoder][11:9], 1'b0, dec_target[decoder][8:6], 1'b0, dec_target[decoder][5:3], 1'b0, dec_target[decoder][2:0]};
        4'd8: reg_rdata = {1'b0, dec_target[decoder][23:21], 1'b0, dec_target[decoder][20:18], 1'b0, dec_target[decoder][17:15], 1'b0, dec_target[decoder][14:12]};
        default: reg_error = 1'b1;
      endcase
    end else begin
      case (reg_addr)
        10'h080: reg_rdata = {8'd0, weight_nv, weight_dram};
        10'h081: reg_rdata = unmapped_count;
        10'h082: reg_rdata = unmapped_first[15:0];
        10'h083: reg_rdata = unmapped_first[31:16];
        10'h084: reg_rdata = {unmapped_valid, 1'b0, unmapped_first[45:32]};
        default: reg_error = 1'b1;
      endcase
    end
  end

  assign write_enable = reg_access & reg_write & !reg_error;

  // decoders
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      dec_enable <= '0;
      dec_ways <= '0;
      dec_granularity <= '0;
      dec_tier <= '0;
      dec_base <= '0;
      dec_size <= '0;
      dec_dpa_base <= '0;
      dec_target <= '0;
    end else if (write_enable & decoder_space) begin
      case (field)
        4'd0: begin
          dec_enable[decoder] <= reg_wdata[0];
          dec_ways[decoder] <= reg_wdata[3:1];
          dec_granularity[decoder] <= reg_wdata[6:4];
          dec_tier[decoder] <= reg_wdata[8];
        end
        4'd1: dec_base[decoder][15:0] <= reg_wdata;
        4'd2: dec_base[decoder][23:16] <= reg_wdata[7:0];
        4'd3: dec_size[decoder][15:0] <= reg_wdata;
        4'd4: dec_size[decoder][23:16] <= reg_wdata[7:0];
        4'd5: dec_dpa_base[decoder][15:0] <= reg_wdata;
        4'd6: dec_dpa_base[decoder][23:16] <= reg_wdata[7:0];
        4'd7: dec_target[decoder][11:0] <= {reg_wdata[14:12], reg_wdata[10:8], reg_wdata[6:4], reg_wdata[2:0]};
        4'd8: dec_target[decoder][23:12] <= {reg_wdata[14:12], reg_wdata[10:8], reg_wdata[6:4], reg_wdata[2:0]};
        default: ;
      endcase
    end
  end

  // weights
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      weight_dram <= 4'd4;
      weight_nv <= 4'd1;
    end else if (write_enable & (reg_addr == 10'h080)) begin
      weight_dram <= reg_wdata[3:0];
      weight_nv <= reg_wdata[7:4];
    end
  end

  // unmapped requests
  // a ring write in the same cycle as an unmapped request wins, so the
  // register reads exactly what was written
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      unmapped_count <= 16'd0;
    end else if (write_enable & (reg_addr == 10'h081)) begin
      unmapped_count <= 16'd0;
    end else if (unmapped_push & (unmapped_count != 16'hffff)) begin
      unmapped_count <= unmapped_count + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      unmapped_valid <= 1'b0;
      unmapped_first <= 46'd0;
    end else if (write_enable & (reg_addr == 10'h082)) begin
      unmapped_valid <= 1'b0;
    end else if (unmapped_push & !unmapped_valid) begin
      unmapped_valid <= 1'b1;
      unmapped_first <= unmapped_addr;
    end
  end

  // merge weights
  // A merged stream weighs the slices behind it that have a completion
  // waiting, so an idle slice's weight goes to no one. Tiers, busy flags and
  // sums are registered to keep the slice ports and the adders out of the
  // arbitration paths.
  logic [7:0][5:0] slice_weight;
  logic [7:0][5:0] busy_weight;
  logic [7:0]      busy;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [3:0] tier_weight;
      tier_weight = slice_tier[s] ? weight_nv : weight_dram;
      slice_weight[s] = (tier_weight == 4'd0) ? 6'd1 : {2'b00, tier_weight};
      busy_weight[s] = busy[s] ? slice_weight[s] : 6'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slice_tier <= '0;
      busy <= '0;
      weight_upper_first <= '0;
      weight_upper_second <= '0;
      weight_lower_first <= '0;
      weight_lower_second <= '0;
      weight_hub <= '0;
    end else begin
      slice_tier <= cfg_tier;
      busy <= slice_busy;
      weight_upper_first <= {slice_weight[1], slice_weight[0]};
      weight_upper_second <= {slice_weight[2], busy_weight[0] + busy_weight[1]};
      weight_lower_first <= {slice_weight[4], slice_weight[5]};
      weight_lower_second <= {slice_weight[3], busy_weight[5] + busy_weight[4]};
      weight_hub <= {slice_weight[7], slice_weight[6], busy_weight[5] + busy_weight[4] + busy_weight[3], busy_weight[0] + busy_weight[1] + busy_weight[2]};
    end
  end

endmodule
