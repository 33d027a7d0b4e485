module isu_slice (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,
  input  logic         tier_strap,
  output logic         cfg_tier,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic         req_poison,
  input  logic [15:0]  req_tag,
  input  logic [45:0]  req_dpa,
  input  logic [511:0] req_data,
  output logic         cpl_valid,
  output logic         cpl_arriving,
  input  logic         cpl_ready,
  output logic         cpl_write,
  output logic         cpl_poison,
  output logic [15:0]  cpl_tag,
  output logic [511:0] cpl_data,
  output logic         media_req_valid,
  input  logic         media_req_ready,
  output logic         media_req_write,
  output logic [5:0]   media_req_id,
  output logic [45:0]  media_req_addr,
  output logic [511:0] media_req_data,
  output logic         media_req_poison,
  input  logic         media_rsp_valid,
  output logic         media_rsp_ready,
  input  logic         media_rsp_write,
  input  logic [5:0]   media_rsp_id,
  input  logic         media_rsp_error,
  input  logic [511:0] media_rsp_data,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_active,
  output logic         write_hold
);

  localparam int ENTRIES = isu_pkg::ENTRIES;
  localparam int SLOT_W = isu_pkg::SLOT_W;

  logic               core_reset_n;
  logic               ring_reset_n;
  logic [4:0]         scan_unused;
  logic               ingress_valid;
  logic               ingress_write;
  logic [ENTRIES-1:0] allocate;
  logic [SLOT_W-1:0]  free_slot;
  logic               allocated_valid;
  logic [SLOT_W-1:0]  allocated_slot;
  logic               allocated_write;
  logic               allocated_poison;
  logic [15:0]        allocated_tag;
  logic [45:0]        allocated_dpa;
  logic [511:0]       allocated_data;
  logic               response_valid;
  logic               response_write;
  logic [SLOT_W-1:0]  response_slot;
  logic               response_error;
  logic [511:0]       response_data;
  logic               response_accept;
  logic               response_drop;
  logic [ENTRIES-1:0] slot_ready;
  logic               direct;
  logic [SLOT_W-1:0]  direct_slot;
  logic [ENTRIES-1:0] slot_write;
  logic [ENTRIES-1:0] slot_error;
  logic [ENTRIES-1:0] pick;
  logic [SLOT_W-1:0]  pick_slot;
  logic               pick_any;
  logic [ENTRIES-1:0] take;
  logic               release_valid;
  logic [SLOT_W-1:0]  release_slot;
  logic               write_error;
  logic [45:0]        write_error_dpa;
  logic [6:0]         credit_limit;
  logic               reg_access;
  logic               reg_write;
  logic [9:0]         reg_addr;
  logic [15:0]        reg_wdata;
  logic [15:0]        reg_rdata;
  logic               reg_error;

  // local resets
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      media_rsp_ready <= 1'b0;
    end else begin
      media_rsp_ready <= 1'b1;
    end
  end

  // chains are stitched after synthesis
  assign scan_unused = scan_in;
  assign scan_out = '0;

  // request path
  isu_slice_request u_request (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_poison(req_poison),
    .req_tag(req_tag),
    .req_dpa(req_dpa),
    .req_data(req_data),
    .free_slot(free_slot),
    .ingress_valid(ingress_valid),
    .ingress_write(ingress_write),
    .allocated_valid(allocated_valid),
    .allocated_slot(allocated_slot),
    .allocated_write(allocated_write),
    .allocated_poison(allocated_poison),
    .allocated_tag(allocated_tag),
    .allocated_dpa(allocated_dpa),
    .allocated_data(allocated_data)
  );

  isu_slice_issue u_issue (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .allocated_valid(allocated_valid),
    .allocated_slot(allocated_slot),
    .allocated_write(allocated_write),
    .allocated_poison(allocated_poison),
    .allocated_dpa(allocated_dpa),
    .allocated_data(allocated_data),
    .credit_limit(credit_limit),
    .credit_release(response_accept),
    .media_req_valid(media_req_valid),
    .media_req_ready(media_req_ready),
    .media_req_write(media_req_write),
    .media_req_id(media_req_id),
    .media_req_addr(media_req_addr),
    .media_req_data(media_req_data),
    .media_req_poison(media_req_poison),
    .write_hold(write_hold)
  );

  // slot state
  isu_slice_slots u_slots (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .ingress_valid(ingress_valid),
    .ingress_write(ingress_write),
    .allocate(allocate),
    .free_slot(free_slot),
    .issue_valid(media_req_valid & media_req_ready),
    .issue_slot(media_req_id),
    .response_valid(response_valid),
    .response_write(response_write),
    .response_error(response_error),
    .response_slot(response_slot),
    .response_accept(response_accept),
    .response_drop(response_drop),
    .direct(direct),
    .direct_slot(direct_slot),
    .take(take),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .slot_ready(slot_ready),
    .slot_write(slot_write),
    .slot_error(slot_error)
  );

  // completion path
  isu_slice_response u_response (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .media_rsp_valid(media_rsp_valid),
    .media_rsp_ready(media_rsp_ready),
    .media_rsp_write(media_rsp_write),
    .media_rsp_id(media_rsp_id),
    .media_rsp_error(media_rsp_error),
    .media_rsp_data(media_rsp_data),
    .response_valid(response_valid),
    .response_write(response_write),
    .response_slot(response_slot),
    .response_error(response_error),
    .response_data(response_data)
  );

  isu_slice_age_pick u_age_pick (
    .clk(core_clk),
    .allocate(allocate),
    .slot_ready(slot_ready),
    .pick(pick),
    .pick_slot(pick_slot),
    .pick_any(pick_any)
  );

  isu_slice_completion u_completion (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .allocated_valid(allocated_valid),
    .allocated_slot(allocated_slot),
    .allocated_write(allocated_write),
    .allocated_tag(allocated_tag),
    .allocated_dpa(allocated_dpa),
    .media_rsp_valid(media_rsp_valid),
    .media_rsp_id(media_rsp_id),
    .response_accept(response_accept),
    .response_write(response_write),
    .response_error(response_error),
    .response_slot(response_slot),
    .response_data(response_data),
    .direct(direct),
    .direct_slot(direct_slot),
    .pick_any(pick_any),
    .pick(pick),
    .pick_slot(pick_slot),
    .slot_write(slot_write),
    .slot_error(slot_error),
    .take(take),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .cpl_valid(cpl_valid),
    .cpl_arriving(cpl_arriving),
    .cpl_ready(cpl_ready),
    .cpl_write(cpl_write),
    .cpl_poison(cpl_poison),
    .cpl_tag(cpl_tag),
    .cpl_data(cpl_data),
    .write_error(write_error),
    .write_error_dpa(write_error_dpa)
  );

  // registers
  isu_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_active(ring_active),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  isu_slice_regs u_regs (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .tier_strap(tier_strap),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .response_drop(response_drop),
    .write_error(write_error),
    .write_error_dpa(write_error_dpa),
    .cfg_tier(cfg_tier),
    .credit_limit(credit_limit)
  );

endmodule
