module isu_top (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [3:0]   host_req_opcode,
  input  logic [15:0]  host_req_tag,
  input  logic [51:6]  host_req_addr,

  input  logic         host_rwd_valid,
  output logic         host_rwd_ready,
  input  logic [3:0]   host_rwd_opcode,
  input  logic [15:0]  host_rwd_tag,
  input  logic [51:6]  host_rwd_addr,
  input  logic [511:0] host_rwd_data,
  input  logic         host_rwd_poison,

  output logic         host_ndr_valid,
  input  logic         host_ndr_ready,
  output logic [2:0]   host_ndr_opcode,
  output logic [15:0]  host_ndr_tag,

  output logic         host_drs_valid,
  input  logic         host_drs_ready,
  output logic [2:0]   host_drs_opcode,
  output logic [15:0]  host_drs_tag,
  output logic [511:0] host_drs_data,
  output logic         host_drs_poison,

  output logic         media0_req_valid,
  input  logic         media0_req_ready,
  output logic         media0_req_write,
  output logic [5:0]   media0_req_id,
  output logic [45:0]  media0_req_addr,
  output logic [511:0] media0_req_data,
  output logic         media0_req_poison,
  input  logic         media0_rsp_valid,
  output logic         media0_rsp_ready,
  input  logic         media0_rsp_write,
  input  logic [5:0]   media0_rsp_id,
  input  logic         media0_rsp_error,
  input  logic [511:0] media0_rsp_data,

  output logic         media1_req_valid,
  input  logic         media1_req_ready,
  output logic         media1_req_write,
  output logic [5:0]   media1_req_id,
  output logic [45:0]  media1_req_addr,
  output logic [511:0] media1_req_data,
  output logic         media1_req_poison,
  input  logic         media1_rsp_valid,
  output logic         media1_rsp_ready,
  input  logic         media1_rsp_write,
  input  logic [5:0]   media1_rsp_id,
  input  logic         media1_rsp_error,
  input  logic [511:0] media1_rsp_data,

  output logic         media2_req_valid,
  input  logic         media2_req_ready,
  output logic         media2_req_write,
  output logic [5:0]   media2_req_id,
  output logic [45:0]  media2_req_addr,
  output logic [511:0] media2_req_data,
  output logic         media2_req_poison,
  input  logic         media2_rsp_valid,
  output logic         media2_rsp_ready,
  input  logic         media2_rsp_write,
  input  logic [5:0]   media2_rsp_id,
  input  logic         media2_rsp_error,
  input  logic [511:0] media2_rsp_data,

  output logic         media3_req_valid,
  input  logic         media3_req_ready,
  output logic         media3_req_write,
  output logic [5:0]   media3_req_id,
  output logic [45:0]  media3_req_addr,
  output logic [511:0] media3_req_data,
  output logic         media3_req_poison,
  input  logic         media3_rsp_valid,
  output logic         media3_rsp_ready,
  input  logic         media3_rsp_write,
  input  logic [5:0]   media3_rsp_id,
  input  logic         media3_rsp_error,
  input  logic [511:0] media3_rsp_data,

  output logic         media4_req_valid,
  input  logic         media4_req_ready,
  output logic         media4_req_write,
  output logic [5:0]   media4_req_id,
  output logic [45:0]  media4_req_addr,
  output logic [511:0] media4_req_data,
  output logic         media4_req_poison,
  input  logic         media4_rsp_valid,
  output logic         media4_rsp_ready,
  input  logic         media4_rsp_write,
  input  logic [5:0]   media4_rsp_id,
  input  logic         media4_rsp_error,
  input  logic [511:0] media4_rsp_data,

  output logic         media5_req_valid,
  input  logic         media5_req_ready,
  output logic         media5_req_write,
  output logic [5:0]   media5_req_id,
  output logic [45:0]  media5_req_addr,
  output logic [511:0] media5_req_data,
  output logic         media5_req_poison,
  input  logic         media5_rsp_valid,
  output logic         media5_rsp_ready,
  input  logic         media5_rsp_write,
  input  logic [5:0]   media5_rsp_id,
  input  logic         media5_rsp_error,
  input  logic [511:0] media5_rsp_data,

  output logic         media6_req_valid,
  input  logic         media6_req_ready,
  output logic         media6_req_write,
  output logic [5:0]   media6_req_id,
  output logic [45:0]  media6_req_addr,
  output logic [511:0] media6_req_data,
  output logic         media6_req_poison,
  input  logic         media6_rsp_valid,
  output logic         media6_rsp_ready,
  input  logic         media6_rsp_write,
  input  logic [5:0]   media6_rsp_id,
  input  logic         media6_rsp_error,
  input  logic [511:0] media6_rsp_data,

  output logic         media7_req_valid,
  input  logic         media7_req_ready,
  output logic         media7_req_write,
  output logic [5:0]   media7_req_id,
  output logic [45:0]  media7_req_addr,
  output logic [511:0] media7_req_data,
  output logic         media7_req_poison,
  input  logic         media7_rsp_valid,
  output logic         media7_rsp_ready,
  input  logic         media7_rsp_write,
  input  logic [5:0]   media7_rsp_id,
  input  logic         media7_rsp_error,
  input  logic [511:0] media7_rsp_data,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data
);

  localparam int ITEM_W = 530;

  // resets
  logic core_reset_synced;
  logic ring_reset_synced;
  logic core_reset_n;
  logic core_reset_upper_n;
  logic core_reset_lower_n;
  logic core_reset_right_n;
  logic ring_reset_n;
  logic ring_reset_upper_n;
  logic ring_reset_lower_n;
  logic ring_reset_right_n;

  isu_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .sync_rst_n(core_reset_synced)
  );

  isu_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .sync_rst_n(ring_reset_synced)
  );

  // one distribution register for the top and one per floorplan branch
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_reset_synced;
    core_reset_upper_n <= core_reset_synced;
    core_reset_lower_n <= core_reset_synced;
    core_reset_right_n <= core_reset_synced;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_reset_synced;
    ring_reset_upper_n <= ring_reset_synced;
    ring_reset_lower_n <= ring_reset_synced;
    ring_reset_right_n <= ring_reset_synced;
  end

  // host ingress
  logic         read_valid;
  logic         read_pop;
  logic [15:0]  read_tag;
  logic [45:0]  read_addr;
  logic         write_valid;
  logic         write_pop;
  logic [15:0]  write_tag;
  logic [45:0]  write_addr;
  logic [511:0] write_data;
  logic         write_poison;

  isu_host_skid #(.WIDTH(62)) u_req_skid (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(host_req_valid),
    .in_ready(host_req_ready),
    .in_data({host_req_tag, host_req_addr}),
    .out_valid(read_valid),
    .out_ready(read_pop),
    .out_data({read_tag, read_addr})
  );

  isu_host_skid #(.WIDTH(575)) u_rwd_skid (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(host_rwd_valid),
    .in_ready(host_rwd_ready),
    .in_data({host_rwd_poison, host_rwd_tag, host_rwd_addr, host_rwd_data}),
    .out_valid(write_valid),
    .out_ready(write_pop),
    .out_data({write_poison, write_tag, write_addr, write_data})
  );

  // decode results
  logic         c_valid;
  logic         c_write;
  logic         c_poison;
  logic [15:0]  c_tag;
  logic [45:0]  c_addr;
  logic [511:0] c_data;
  logic         c_unmapped;
  logic [2:0]   c_target;
  logic [45:0]  c_dpa;
  logic         unmapped_push;

  // registers
  logic             reg_access;
  logic             reg_write;
  logic [9:0]       reg_addr;
  logic [15:0]      reg_wdata;
  logic [15:0]      reg_rdata;
  logic             reg_error;
  logic [7:0]       dec_enable;
  logic [7:0][2:0]  dec_ways;
  logic [7:0][2:0]  dec_granularity;
  logic [7:0]       dec_tier;
  logic [7:0][23:0] dec_base;
  logic [7:0][23:0] dec_size;
  logic [7:0][23:0] dec_dpa_base;
  logic [7:0][23:0] dec_target;
  logic [7:0]       slice_tier;
  logic [1:0][5:0]  weight_upper_first;
  logic [1:0][5:0]  weight_upper_second;
  logic [1:0][5:0]  weight_lower_first;
  logic [1:0][5:0]  weight_lower_second;
  logic [3:0][5:0]  weight_hub;
  logic [7:0]       slice_cfg_tier;
  logic [7:0]       slice_cpl_valid;
  logic [7:0]       slice_cpl_arriving;

  isu_top_registers u_registers (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .unmapped_push(unmapped_push),
    .unmapped_addr(c_addr),
    .cfg_tier(slice_cfg_tier),
    .slice_busy(slice_cpl_valid),
    .dec_enable(dec_enable),
    .dec_ways(dec_ways),
    .dec_granularity(dec_granularity),
    .dec_tier(dec_tier),
    .dec_base(dec_base),
    .dec_size(dec_size),
    .dec_dpa_base(dec_dpa_base),
    .dec_target(dec_target),
    .slice_tier(slice_tier),
    .weight_upper_first(weight_upper_first),
    .weight_upper_second(weight_upper_second),
    .weight_lower_first(weight_lower_first),
    .weight_lower_second(weight_lower_second),
    .weight_hub(weight_hub)
  );

  // decode
  logic advance;

  isu_decode u_decode (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .advance(advance),
    .read_valid(read_valid),
    .read_pop(read_pop),
    .read_tag(read_tag),
    .read_addr(read_addr),
    .write_valid(write_valid),
    .write_pop(write_pop),
    .write_tag(write_tag),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_poison(write_poison),
    .dec_enable(dec_enable),
    .dec_ways(dec_ways),
    .dec_granularity(dec_granularity),
    .dec_tier(dec_tier),
    .dec_base(dec_base),
    .dec_size(dec_size),
    .dec_dpa_base(dec_dpa_base),
    .dec_target(dec_target),
    .slice_tier(slice_tier),
    .c_valid(c_valid),
    .c_write(c_write),
    .c_poison(c_poison),
    .c_tag(c_tag),
    .c_addr(c_addr),
    .c_data(c_data),
    .c_unmapped(c_unmapped),
    .c_target(c_target),
    .c_dpa(c_dpa)
  );

  // credits and broadcast
  logic [7:0]        credit_return;
  logic [7:0]        slice_write_hold;
  logic              unmapped_full;
  logic [7:0]        broadcast_valid;
  logic [2:0]        broadcast_write;
  logic [2:0]        broadcast_poison;
  logic [2:0][15:0]  broadcast_tag;
  logic [2:0][45:0]  broadcast_dpa;
  logic [2:0][511:0] broadcast_data;

  isu_dispatch u_dispatch (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .c_valid(c_valid),
    .c_write(c_write),
    .c_poison(c_poison),
    .c_tag(c_tag),
    .c_data(c_data),
    .c_unmapped(c_unmapped),
    .c_target(c_target),
    .c_dpa(c_dpa),
    .advance(advance),
    .credit_return(credit_return),
    .write_hold(slice_write_hold),
    .unmapped_full(unmapped_full),
    .unmapped_push(unmapped_push),
    .req_valid(broadcast_valid),
    .req_write(broadcast_write),
    .req_poison(broadcast_poison),
    .req_tag(broadcast_tag),
    .req_dpa(broadcast_dpa),
    .req_data(broadcast_data)
  );

  // unmapped answers
  logic        unmapped_valid;
  logic        unmapped_write;
  logic [15:0] unmapped_tag;
  logic        unmapped_pop;

  isu_unmapped_fifo u_unmapped_fifo (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .push(unmapped_push),
    .push_write(c_write),
    .push_tag(c_tag),
    .full(unmapped_full),
    .out_valid(unmapped_valid),
    .out_write(unmapped_write),
    .out_tag(unmapped_tag),
    .pop(unmapped_pop)
  );

  // slices
  logic [7:0]                   slice_cpl_ready;
  logic [7:0]                   slice_cpl_write;
  logic [7:0]                   slice_cpl_poison;
  logic [7:0][15:0]             slice_cpl_tag;
  logic [7:0][511:0]            slice_cpl_data;
  logic [7:0][ITEM_W-1:0]       slice_cpl_item;
  logic [7:0]                   slice_ring_valid;
  logic [7:0][15:0]             slice_ring_data;
  logic [7:0]                   slice_ring_active;
  logic [7:0][4:0]              slice_scan_out;
  logic                         top_ring_valid;
  logic [15:0]                  top_ring_data;
  logic                         top_ring_active;

  isu_slice u_slice0 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_reset_upper_n),
    .ring_rst_n(ring_reset_upper_n),
    .scan_en(scan_en),
    .scan_in(scan_in[4:0]),
    .scan_out(slice_scan_out[0]),
    .tier_strap(1'b0),
    .cfg_tier(slice_cfg_tier[0]),
    .req_valid(broadcast_valid[0]),
    .req_write(broadcast_write[0]),
    .req_poison(broadcast_poison[0]),
    .req_tag(broadcast_tag[0]),
    .req_dpa(broadcast_dpa[0]),
    .req_data(broadcast_data[0]),
    .cpl_valid(slice_cpl_valid[0]),
    .cpl_arriving(slice_cpl_arriving[0]),
    .cpl_ready(slice_cpl_ready[0]),
    .cpl_write(slice_cpl_write[0]),
    .cpl_poison(slice_cpl_poison[0]),
    .cpl_tag(slice_cpl_tag[0]),
    .cpl_data(slice_cpl_data[0]),
    .media_req_valid(media0_req_valid),
    .media_req_ready(media0_req_ready),
    .media_req_write(media0_req_write),
    .media_req_id(media0_req_id),
    .media_req_addr(media0_req_addr),
    .media_req_data(media0_req_data),
    .media_req_poison(media0_req_poison),
    .media_rsp_valid(media0_rsp_valid),
    .media_rsp_ready(media0_rsp_ready),
    .media_rsp_write(media0_rsp_write),
    .media_rsp_id(media0_rsp_id),
    .media_rsp_error(media0_rsp_error),
    .media_rsp_data(media0_rsp_data),
    .ring_in_valid(top_ring_valid),
    .ring_in_data(top_ring_data),
    .ring_out_valid(slice_ring_valid[0]),
    .ring_out_data(slice_ring_data[0]),
    .ring_active(slice_ring_active[0]),
    .write_hold(slice_write_hold[0])
  );

  isu_slice u_slice1 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_reset_upper_n),
    .ring_rst_n(ring_reset_upper_n),
    .scan_en(scan_en),
    .scan_in(slice_scan_out[0]),
    .scan_out(slice_scan_out[1]),
    .tier_strap(1'b0),
    .cfg_tier(slice_cfg_tier[1]),
    .req_valid(broadcast_valid[1]),
    .req_write(broadcast_write[0]),
    .req_poison(broadcast_poison[0]),
    .req_tag(broadcast_tag[0]),
    .req_dpa(broadcast_dpa[0]),
    .req_data(broadcast_data[0]),
    .cpl_valid(slice_cpl_valid[1]),
    .cpl_arriving(slice_cpl_arriving[1]),
    .cpl_ready(slice_cpl_ready[1]),
    .cpl_write(slice_cpl_write[1]),
    .cpl_poison(slice_cpl_poison[1]),
    .cpl_tag(slice_cpl_tag[1]),
    .cpl_data(slice_cpl_data[1]),
    .media_req_valid(media1_req_valid),
    .media_req_ready(media1_req_ready),
    .media_req_write(media1_req_write),
    .media_req_id(media1_req_id),
    .media_req_addr(media1_req_addr),
    .media_req_data(media1_req_data),
    .media_req_poison(media1_req_poison),
    .media_rsp_valid(media1_rsp_valid),
    .media_rsp_ready(media1_rsp_ready),
    .media_rsp_write(media1_rsp_write),
    .media_rsp_id(media1_rsp_id),
    .media_rsp_error(media1_rsp_error),
    .media_rsp_data(media1_rsp_data),
    .ring_in_valid(slice_ring_valid[0]),
    .ring_in_data(slice_ring_data[0]),
    .ring_out_valid(slice_ring_valid[1]),
    .ring_out_data(slice_ring_data[1]),
    .ring_active(slice_ring_active[1]),
    .write_hold(slice_write_hold[1])
  );

  isu_slice u_slice2 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_reset_upper_n),
    .ring_rst_n(ring_reset_upper_n),
    .scan_en(scan_en),
    .scan_in(slice_scan_out[1]),
    .scan_out(slice_scan_out[2]),
    .tier_strap(1'b0),
    .cfg_tier(slice_cfg_tier[2]),
    .req_valid(broadcast_valid[2]),
    .req_write(broadcast_write[0]),
    .req_poison(broadcast_poison[0]),
    .req_tag(broadcast_tag[0]),
    .req_dpa(broadcast_dpa[0]),
    .req_data(broadcast_data[0]),
    .cpl_valid(slice_cpl_valid[2]),
    .cpl_arriving(slice_cpl_arriving[2]),
    .cpl_ready(slice_cpl_ready[2]),
    .cpl_write(slice_cpl_write[2]),
    .cpl_poison(slice_cpl_poison[2]),
    .cpl_tag(slice_cpl_tag[2]),
    .cpl_data(slice_cpl_data[2]),
    .media_req_valid(media2_req_valid),
    .media_req_ready(media2_req_ready),
    .media_req_write(media2_req_write),
    .media_req_id(media2_req_id),
    .media_req_addr(media2_req_addr),
    .media_req_data(media2_req_data),
    .media_req_poison(media2_req_poison),
    .media_rsp_valid(media2_rsp_valid),
    .media_rsp_ready(media2_rsp_ready),
    .media_rsp_write(media2_rsp_write),
    .media_rsp_id(media2_rsp_id),
    .media_rsp_error(media2_rsp_error),
    .media_rsp_data(media2_rsp_data),
    .ring_in_valid(slice_ring_valid[1]),
    .ring_in_data(slice_ring_data[1]),
    .ring_out_valid(slice_ring_valid[2]),
    .ring_out_data(slice_ring_data[2]),
    .ring_active(slice_ring_active[2]),
    .write_hold(slice_write_hold[2])
  );

  isu_slice u_slice3 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_reset_lower_n),
    .ring_rst_n(ring_reset_lower_n),
    .scan_en(scan_en),
    .scan_in(slice_scan_out[2]),
    .scan_out(slice_scan_out[3]),
    .tier_strap(1'b0),
    .cfg_tier(slice_cfg_tier[3]),
    .req_valid(broadcast_valid[3]),
    .req_write(broadcast_write[1]),
    .req_poison(broadcast_poison[1]),
    .req_tag(broadcast_tag[1]),
    .req_dpa(broadcast_dpa[1]),
    .req_data(broadcast_data[1]),
    .cpl_valid(slice_cpl_valid[3]),
    .cpl_arriving(slice_cpl_arriving[3]),
    .cpl_ready(slice_cpl_ready[3]),
    .cpl_write(slice_cpl_write[3]),
    .cpl_poison(slice_cpl_poison[3]),
    .cpl_tag(slice_cpl_tag[3]),
    .cpl_data(slice_cpl_data[3]),
    .media_req_valid(media3_req_valid),
    .media_req_ready(media3_req_ready),
    .media_req_write(media3_req_write),
    .media_req_id(media3_req_id),
    .media_req_addr(media3_req_addr),
    .media_req_data(media3_req_data),
    .media_req_poison(media3_req_poison),
    .media_rsp_valid(media3_rsp_valid),
    .media_rsp_ready(media3_rsp_ready),
    .media_rsp_write(media3_rsp_write),
    .media_rsp_id(media3_rsp_id),
    .media_rsp_error(media3_rsp_error),
    .media_rsp_data(media3_rsp_data),
    .ring_in_valid(slice_ring_valid[2]),
    .ring_in_data(slice_ring_data[2]),
    .ring_out_valid(slice_ring_valid[3]),
    .ring_out_data(slice_ring_data[3]),
    .ring_active(slice_ring_active[3]),
    .write_hold(slice_write_hold[3])
  );

  isu_slice u_slice4 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_reset_lower_n),
    .ring_rst_n(ring_reset_lower_n),
    .scan_en(scan_en),
    .scan_in(slice_scan_out[3]),
    .scan_out(slice_scan_out[4]),
    .tier_strap(1'b1),
    .cfg_tier(slice_cfg_tier[4]),
    .req_valid(broadcast_valid[4]),
    .req_write(broadcast_write[1]),
    .req_poison(broadcast_poison[1]),
    .req_tag(broadcast_tag[1]),
    .req_dpa(broadcast_dpa[1]),
    .req_data(broadcast_data[1]),
    .cpl_valid(slice_cpl_valid[4]),
    .cpl_arriving(slice_cpl_arriving[4]),
    .cpl_ready(slice_cpl_ready[4]),
    .cpl_write(slice_cpl_write[4]),
    .cpl_poison(slice_cpl_poison[4]),
    .cpl_tag(slice_cpl_tag[4]),
    .cpl_data(slice_cpl_data[4]),
    .media_req_valid(media4_req_valid),
    .media_req_ready(media4_req_ready),
    .media_req_write(media4_req_write),
    .media_req_id(media4_req_id),
    .media_req_addr(media4_req_addr),
    .media_req_data(media4_req_data),
    .media_req_poison(media4_req_poison),
    .media_rsp_valid(media4_rsp_valid),
    .media_rsp_ready(media4_rsp_ready),
    .media_rsp_write(media4_rsp_write),
    .media_rsp_id(media4_rsp_id),
    .media_rsp_error(media4_rsp_error),
    .media_rsp_data(media4_rsp_data),
    .ring_in_valid(slice_ring_valid[3]),
    .ring_in_data(slice_ring_data[3]),
    .ring_out_valid(slice_ring_valid[4]),
    .ring_out_data(slice_ring_data[4]),
    .ring_active(slice_ring_active[4]),
    .write_hold(slice_write_hold[4])
  );

  isu_slice u_slice5 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_reset_lower_n),
    .ring_rst_n(ring_reset_lower_n),
    .scan_en(scan_en),
    .scan_in(slice_scan_out[4]),
    .scan_out(slice_scan_out[5]),
    .tier_strap(1'b1),
    .cfg_tier(slice_cfg_tier[5]),
    .req_valid(broadcast_valid[5]),
    .req_write(broadcast_write[1]),
    .req_poison(broadcast_poison[1]),
    .req_tag(broadcast_tag[1]),
    .req_dpa(broadcast_dpa[1]),
    .req_data(broadcast_data[1]),
    .cpl_valid(slice_cpl_valid[5]),
    .cpl_arriving(slice_cpl_arriving[5]),
    .cpl_ready(slice_cpl_ready[5]),
    .cpl_write(slice_cpl_write[5]),
    .cpl_poison(slice_cpl_poison[5]),
    .cpl_tag(slice_cpl_tag[5]),
    .cpl_data(slice_cpl_data[5]),
    .media_req_valid(media5_req_valid),
    .media_req_ready(media5_req_ready),
    .media_req_write(media5_req_write),
    .media_req_id(media5_req_id),
    .media_req_addr(media5_req_addr),
    .media_req_data(media5_req_data),
    .media_req_poison(media5_req_poison),
    .media_rsp_valid(media5_rsp_valid),
    .media_rsp_ready(media5_rsp_ready),
    .media_rsp_write(media5_rsp_write),
    .media_rsp_id(media5_rsp_id),
    .media_rsp_error(media5_rsp_error),
    .media_rsp_data(media5_rsp_data),
    .ring_in_valid(slice_ring_valid[4]),
    .ring_in_data(slice_ring_data[4]),
    .ring_out_valid(slice_ring_valid[5]),
    .ring_out_data(slice_ring_data[5]),
    .ring_active(slice_ring_active[5]),
    .write_hold(slice_write_hold[5])
  );

  isu_slice u_slice6 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_reset_right_n),
    .ring_rst_n(ring_reset_right_n),
    .scan_en(scan_en),
    .scan_in(slice_scan_out[5]),
    .scan_out(slice_scan_out[6]),
    .tier_strap(1'b1),
    .cfg_tier(slice_cfg_tier[6]),
    .req_valid(broadcast_valid[6]),
    .req_write(broadcast_write[2]),
    .req_poison(broadcast_poison[2]),
    .req_tag(broadcast_tag[2]),
    .req_dpa(broadcast_dpa[2]),
    .req_data(broadcast_data[2]),
    .cpl_valid(slice_cpl_valid[6]),
    .cpl_arriving(slice_cpl_arriving[6]),
    .cpl_ready(slice_cpl_ready[6]),
    .cpl_write(slice_cpl_write[6]),
    .cpl_poison(slice_cpl_poison[6]),
    .cpl_tag(slice_cpl_tag[6]),
    .cpl_data(slice_cpl_data[6]),
    .media_req_valid(media6_req_valid),
    .media_req_ready(media6_req_ready),
    .media_req_write(media6_req_write),
    .media_req_id(media6_req_id),
    .media_req_addr(media6_req_addr),
    .media_req_data(media6_req_data),
    .media_req_poison(media6_req_poison),
    .media_rsp_valid(media6_rsp_valid),
    .media_rsp_ready(media6_rsp_ready),
    .media_rsp_write(media6_rsp_write),
    .media_rsp_id(media6_rsp_id),
    .media_rsp_error(media6_rsp_error),
    .media_rsp_data(media6_rsp_data),
    .ring_in_valid(slice_ring_valid[5]),
    .ring_in_data(slice_ring_data[5]),
    .ring_out_valid(slice_ring_valid[6]),
    .ring_out_data(slice_ring_data[6]),
    .ring_active(slice_ring_active[6]),
    .write_hold(slice_write_hold[6])
  );

  isu_slice u_slice7 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_reset_right_n),
    .ring_rst_n(ring_reset_right_n),
    .scan_en(scan_en),
    .scan_in(slice_scan_out[6]),
    .scan_out(slice_scan_out[7]),
    .tier_strap(1'b1),
    .cfg_tier(slice_cfg_tier[7]),
    .req_valid(broadcast_valid[7]),
    .req_write(broadcast_write[2]),
    .req_poison(broadcast_poison[2]),
    .req_tag(broadcast_tag[2]),
    .req_dpa(broadcast_dpa[2]),
    .req_data(broadcast_data[2]),
    .cpl_valid(slice_cpl_valid[7]),
    .cpl_arriving(slice_cpl_arriving[7]),
    .cpl_ready(slice_cpl_ready[7]),
    .cpl_write(slice_cpl_write[7]),
    .cpl_poison(slice_cpl_poison[7]),
    .cpl_tag(slice_cpl_tag[7]),
    .cpl_data(slice_cpl_data[7]),
    .media_req_valid(media7_req_valid),
    .media_req_ready(media7_req_ready),
    .media_req_write(media7_req_write),
    .media_req_id(media7_req_id),
    .media_req_addr(media7_req_addr),
    .media_req_data(media7_req_data),
    .media_req_poison(media7_req_poison),
    .media_rsp_valid(media7_rsp_valid),
    .media_rsp_ready(media7_rsp_ready),
    .media_rsp_write(media7_rsp_write),
    .media_rsp_id(media7_rsp_id),
    .media_rsp_error(media7_rsp_error),
    .media_rsp_data(media7_rsp_data),
    .ring_in_valid(slice_ring_valid[6]),
    .ring_in_data(slice_ring_data[6]),
    .ring_out_valid(slice_ring_valid[7]),
    .ring_out_data(slice_ring_data[7]),
    .ring_active(slice_ring_active[7]),
    .write_hold(slice_write_hold[7])
  );

  // completion merge
  logic              upper_first_valid;
  logic              upper_first_more;
  logic              upper_first_arriving;
  logic              upper_first_ready;
  logic [ITEM_W-1:0] upper_first_item;
  logic              upper_valid;
  logic              upper_more;
  logic              upper_arriving;
  logic              upper_ready;
  logic [ITEM_W-1:0] upper_item;
  logic              lower_first_valid;
  logic              lower_first_more;
  logic              lower_first_arriving;
  logic              lower_first_ready;
  logic [ITEM_W-1:0] lower_first_item;
  logic              lower_valid;
  logic              lower_more;
  logic              lower_arriving;
  logic              lower_ready;
  logic [ITEM_W-1:0] lower_item;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slice_cpl_item[s] = {slice_cpl_write[s], slice_cpl_poison[s], slice_cpl_tag[s], slice_cpl_data[s]};
    end
  end

  assign credit_return = slice_cpl_valid & slice_cpl_ready;

  // A slice flags a completion one edge before its output register loads, and
  // each counts as holding another behind the one it offers, which keeps a
  // backlogged slice's grant without a gap.
  isu_merge_stage #(.WIDTH(ITEM_W), .STANDBY(2'b11)) u_merge_upper_first (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .weight(weight_upper_first),
    .in_valid({slice_cpl_valid[1], slice_cpl_valid[0]}),
    .in_more({slice_cpl_valid[1], slice_cpl_valid[0]}),
    .in_arriving({slice_cpl_arriving[1], slice_cpl_arriving[0]}),
    .in_ready({slice_cpl_ready[1], slice_cpl_ready[0]}),
    .in_item({slice_cpl_item[1], slice_cpl_item[0]}),
    .out_valid(upper_first_valid),
    .out_more(upper_first_more),
    .out_arriving(upper_first_arriving),
    .out_ready(upper_first_ready),
    .out_item(upper_first_item)
  );

  isu_merge_stage #(.WIDTH(ITEM_W), .STANDBY(2'b10)) u_merge_upper_second (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .weight(weight_upper_second),
    .in_valid({slice_cpl_valid[2], upper_first_valid}),
    .in_more({slice_cpl_valid[2], upper_first_more}),
    .in_arriving({slice_cpl_arriving[2], upper_first_arriving}),
    .in_ready({slice_cpl_ready[2], upper_first_ready}),
    .in_item({slice_cpl_item[2], upper_first_item}),
    .out_valid(upper_valid),
    .out_more(upper_more),
    .out_arriving(upper_arriving),
    .out_ready(upper_ready),
    .out_item(upper_item)
  );

  isu_merge_stage #(.WIDTH(ITEM_W), .STANDBY(2'b11)) u_merge_lower_first (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .weight(weight_lower_first),
    .in_valid({slice_cpl_valid[4], slice_cpl_valid[5]}),
    .in_more({slice_cpl_valid[4], slice_cpl_valid[5]}),
    .in_arriving({slice_cpl_arriving[4], slice_cpl_arriving[5]}),
    .in_ready({slice_cpl_ready[4], slice_cpl_ready[5]}),
    .in_item({slice_cpl_item[4], slice_cpl_item[5]}),
    .out_valid(lower_first_valid),
    .out_more(lower_first_more),
    .out_arriving(lower_first_arriving),
    .out_ready(lower_first_ready),
    .out_item(lower_first_item)
  );

  isu_merge_stage #(.WIDTH(ITEM_W), .STANDBY(2'b10)) u_merge_lower_second (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .weight(weight_lower_second),
    .in_valid({slice_cpl_valid[3], lower_first_valid}),
    .in_more({slice_cpl_valid[3], lower_first_more}),
    .in_arriving({slice_cpl_arriving[3], lower_first_arriving}),
    .in_ready({slice_cpl_ready[3], lower_first_ready}),
    .in_item({slice_cpl_item[3], lower_first_item}),
    .out_valid(lower_valid),
    .out_more(lower_more),
    .out_arriving(lower_arriving),
    .out_ready(lower_ready),
    .out_item(lower_item)
  );

  isu_merge_hub #(.WIDTH(ITEM_W), .STANDBY(4'b1100)) u_merge_hub (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .weight(weight_hub),
    .in_valid({slice_cpl_valid[7], slice_cpl_valid[6], lower_valid, upper_valid}),
    .in_more({slice_cpl_valid[7], slice_cpl_valid[6], lower_more, upper_more}),
    .in_arriving({slice_cpl_arriving[7], slice_cpl_arriving[6], lower_arriving, upper_arriving}),
    .in_ready({slice_cpl_ready[7], slice_cpl_ready[6], lower_ready, upper_ready}),
    .in_item({slice_cpl_item[7], slice_cpl_item[6], lower_item, upper_item}),
    .unmapped_valid(unmapped_valid),
    .unmapped_write(unmapped_write),
    .unmapped_tag(unmapped_tag),
    .unmapped_pop(unmapped_pop),
    .host_ndr_valid(host_ndr_valid),
    .host_ndr_ready(host_ndr_ready),
    .host_ndr_opcode(host_ndr_opcode),
    .host_ndr_tag(host_ndr_tag),
    .host_drs_valid(host_drs_valid),
    .host_drs_ready(host_drs_ready),
    .host_drs_opcode(host_drs_opcode),
    .host_drs_tag(host_drs_tag),
    .host_drs_data(host_drs_data),
    .host_drs_poison(host_drs_poison)
  );

  // register ring
  // words offered while ring_in_ready is low are not accepted, so the top
  // node never sees the first word of a frame that a slice would drop
  isu_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .ring_in_valid(ring_in_valid & ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(top_ring_valid),
    .ring_out_data(top_ring_data),
    .ring_active(top_ring_active),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_in_ready <= 1'b0;
    end else begin
      ring_in_ready <= top_ring_active & (&slice_ring_active);
    end
  end

  assign ring_out_valid = slice_ring_valid[7];
  assign ring_out_data = slice_ring_data[7];

  // scan
  assign scan_out = {7'd0, slice_scan_out[7]};

endmodule
