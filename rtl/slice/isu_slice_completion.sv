module isu_slice_completion (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic                        allocated_valid,
  input  logic [isu_pkg::SLOT_W-1:0]  allocated_slot,
  input  logic                        allocated_write,
  input  logic [15:0]                 allocated_tag,
  input  logic [45:0]                 allocated_dpa,
  input  logic                        media_rsp_valid,
  input  logic [isu_pkg::SLOT_W-1:0]  media_rsp_id,
  input  logic                        response_accept,
  input  logic                        response_write,
  input  logic                        response_error,
  input  logic [isu_pkg::SLOT_W-1:0]  response_slot,
  input  logic [511:0]                response_data,
  output logic                        direct,
  output logic [isu_pkg::SLOT_W-1:0]  direct_slot,
  input  logic                        pick_any,
  input  logic [isu_pkg::ENTRIES-1:0] pick,
  input  logic [isu_pkg::SLOT_W-1:0]  pick_slot,
  input  logic [isu_pkg::ENTRIES-1:0] slot_write,
  input  logic [isu_pkg::ENTRIES-1:0] slot_error,
  output logic [isu_pkg::ENTRIES-1:0] take,
  output logic                        release_valid,
  output logic [isu_pkg::SLOT_W-1:0]  release_slot,
  output logic                        cpl_valid,
  output logic                        cpl_arriving,
  input  logic                        cpl_ready,
  output logic                        cpl_write,
  output logic                        cpl_poison,
  output logic [15:0]                 cpl_tag,
  output logic [511:0]                cpl_data,
  output logic                        write_error,
  output logic [45:0]                 write_error_dpa
);

  logic                       pick_load;
  logic                       picked_valid;
  logic [isu_pkg::SLOT_W-1:0] picked_slot;
  logic                       picked_write;
  logic                       picked_error;
  logic                       read_fire;
  logic                       early_read;
  logic                       early_done;
  logic                       response_read;
  logic                       store;
  logic                       buffer_read;
  logic [isu_pkg::SLOT_W-1:0] buffer_addr;
  logic [511:0]               buffer_rdata;
  logic [63:0]                tag_rdata;
  logic                       tag_unused;
  logic                       entry_write;
  logic                       read_valid;
  logic                       read_error;
  logic                       read_move;
  logic                       tag_read;
  logic [isu_pkg::SLOT_W-1:0] tag_addr;
  logic                       meta_clk;
  logic                       data_clk;

  // pick register
  // the slot stays allocated until its entries are read, so a new request
  // can't write them first
  assign pick_load = pick_any & (~picked_valid | read_fire);
  assign take = pick & {isu_pkg::ENTRIES{pick_load}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      picked_valid <= 1'b0;
    end else begin
      picked_valid <= pick_load | (picked_valid & ~read_fire);
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      picked_slot <= pick_slot;
      picked_write <= |(pick & slot_write);
      picked_error <= |(pick & slot_error);
    end
  end

  // direct completion
  // A response whose completion can load the slice output register at once
  // leaves straight from the ingress register, without the buffer port, so
  // responses on consecutive cycles leave one a cycle. Its tag entry is read
  // in the cycle before, from the media port, whenever the pick does not read
  // the table and the read stage neither loads nor holds its output. A
  // direct completion may pass slots that wait in the buffer, since holding
  // it back would store it, and every stored response holds the pick's read
  // for a cycle. The pick still reads whenever the read stage is free and the
  // port is not written, so a buffered completion leaves within two cycles of
  // its turn while responses keep coming.
  // A stored response takes the port at the next edge, so the pick's read
  // never goes beside it. The read stage may hold, because the macro outputs
  // keep their word until the next read.
  assign read_move = read_valid & (~cpl_valid | cpl_ready);
  assign direct = early_done & response_accept & ~read_valid & (~cpl_valid | cpl_ready);
  assign response_read = response_accept & ~response_write;
  assign store = response_read & ~direct;
  assign read_fire = picked_valid & (~read_valid | read_move) & ~store;
  assign early_read = media_rsp_valid & ~read_fire & (~read_valid | read_move);

  // The merge grants an input one edge ahead of an arriving completion, so
  // the first of a run finds cpl_ready high and the next can go direct too.
  // Either read may come to nothing, which costs the merge a grant at most.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      early_done <= 1'b0;
      cpl_arriving <= 1'b0;
    end else begin
      early_done <= early_read;
      cpl_arriving <= early_read | read_fire;
    end
  end

  // slots freed by the pick's read and by a direct completion
  assign release_valid = read_fire;
  assign release_slot = picked_slot;
  assign direct_slot = response_slot;

  // completion buffer
  assign buffer_read = read_fire & ~picked_write;
  assign buffer_addr = store ? response_slot : picked_slot;

  isu_sram_64x256 u_buffer_low (
    .clk(clk),
    .ce(store | buffer_read),
    .we(store),
    .addr(buffer_addr),
    .wdata(response_data[255:0]),
    .rdata(buffer_rdata[255:0])
  );

  isu_sram_64x256 u_buffer_high (
    .clk(clk),
    .ce(store | buffer_read),
    .we(store),
    .addr(buffer_addr),
    .wdata(response_data[511:256]),
    .rdata(buffer_rdata[511:256])
  );

  // tag table
  assign tag_read = read_fire | early_read;
  assign tag_addr = read_fire ? picked_slot : media_rsp_id;

  isu_regfile_64x64 u_tag_table (
    .clk(clk),
    .read(tag_read),
    .read_addr(tag_addr),
    .rdata(tag_rdata),
    .write(allocated_valid),
    .write_addr(allocated_slot),
    .wdata({1'b0, allocated_write, allocated_dpa, allocated_tag})
  );

  assign entry_write = tag_rdata[62];
  assign tag_unused = tag_rdata[63];

  // read stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_fire | (read_valid & ~read_move);
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      read_error <= picked_error;
    end
  end

  assign write_error = entry_write & ((read_move & read_error) | (direct & response_error));
  assign write_error_dpa = tag_rdata[61:16];

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cpl_valid <= 1'b0;
    end else begin
      cpl_valid <= read_move | direct | (cpl_valid & ~cpl_ready);
    end
  end

  // the gate opens in reset so the control fields leave it known
  isu_clock_gate u_meta_gate (
    .clk(clk),
    .enable(read_move | direct | ~reset_n),
    .scan_en(scan_en),
    .gated_clk(meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    if (!reset_n) begin
      cpl_write <= 1'b0;
      cpl_poison <= 1'b0;
    end else begin
      cpl_write <= entry_write;
      cpl_poison <= (read_valid ? read_error : response_error) & ~entry_write;
    end
  end

  always_ff @(posedge meta_clk) begin
    cpl_tag <= tag_rdata[15:0];
  end

  isu_clock_gate u_data_gate (
    .clk(clk),
    .enable((read_move | direct) & ~entry_write),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  // the read stage is empty whenever a direct completion loads
  always_ff @(posedge data_clk) begin
    cpl_data <= read_valid ? buffer_rdata : response_data;
  end

endmodule
