module isu_slice_issue (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       allocated_valid,
  input  logic [isu_pkg::SLOT_W-1:0] allocated_slot,
  input  logic                       allocated_write,
  input  logic                       allocated_poison,
  input  logic [45:0]                allocated_dpa,
  input  logic [511:0]               allocated_data,
  input  logic [6:0]                 credit_limit,
  input  logic                       credit_release,
  output logic                       media_req_valid,
  input  logic                       media_req_ready,
  output logic                       media_req_write,
  output logic [5:0]                 media_req_id,
  output logic [45:0]                media_req_addr,
  output logic [511:0]               media_req_data,
  output logic                       media_req_poison,
  output logic                       write_hold
);

  localparam int SLOT_W = isu_pkg::SLOT_W;
  localparam int HOLD_RELEASE = 2;

  logic [SLOT_W-1:0]  queue_head;
  logic [SLOT_W-1:0]  queue_tail;
  logic [6:0]         queue_count;
  logic               queue_empty;
  logic               enqueue;
  logic               pop;
  logic [63:0]        queue_rdata;
  logic [9:0]         queue_unused;
  logic [6:0]         credits_used;
  logic               credit_free;
  logic               bypass;
  logic               output_free;
  logic               descriptor_valid;
  logic               descriptor_write;
  logic               descriptor_poison;
  logic [SLOT_W-1:0]  descriptor_slot;
  logic [45:0]        descriptor_dpa;
  logic               descriptor_move;
  logic               line_valid;
  logic               line_write;
  logic               line_poison;
  logic [SLOT_W-1:0]  line_slot;
  logic [45:0]        line_dpa;
  logic               line_move;
  logic               line_clk;
  logic               host_write;
  logic               buffer_write;
  logic               buffer_read;
  logic [SLOT_W-1:0]  buffer_addr;
  logic [511:0]       buffer_rdata;
  logic               conflict;
  logic [6:0]         write_backlog;
  logic [6:0]         write_backlog_next;
  logic               media_load;
  logic               media_meta_clk;
  logic               media_data_clk;

  assign output_free = ~media_req_valid | media_req_ready;
  assign queue_empty = queue_count == 7'd0;
  assign credit_free = credits_used < credit_limit;

  // queue bypass
  assign bypass = allocated_valid & queue_empty & ~descriptor_valid & ~line_valid & credit_free & output_free;
  assign enqueue = allocated_valid & ~bypass;

  // request queue
  isu_regfile_64x64 u_queue (
    .clk(clk),
    .read(pop),
    .read_addr(queue_head),
    .rdata(queue_rdata),
    .write(enqueue),
    .write_addr(queue_tail),
    .wdata({10'd0, allocated_slot, allocated_poison, allocated_write, allocated_dpa})
  );

  assign descriptor_dpa = queue_rdata[45:0];
  assign descriptor_write = queue_rdata[46];
  assign descriptor_poison = queue_rdata[47];
  assign descriptor_slot = queue_rdata[53:48];
  assign queue_unused = queue_rdata[63:54];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (pop) begin
        queue_head <= queue_head + 1'b1;
      end
      if (enqueue) begin
        queue_tail <= queue_tail + 1'b1;
      end
      queue_count <= queue_count + 7'(enqueue) - 7'(pop);
    end
  end

  // media credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_used <= '0;
    end else begin
      credits_used <= credits_used + 7'(pop | bypass) - 7'(credit_release);
    end
  end

  // pop pipeline
  // the write buffer read of a popped write waits while the allocation stage holds a host write,
  // because that write takes the single port and the queue read data hold until the next pop
  assign host_write = allocated_valid & allocated_write;
  assign line_move = line_valid & output_free;
  assign descriptor_move = descriptor_valid & (~line_valid | output_free) & ~(descriptor_write & host_write);
  assign pop = ~queue_empty & credit_free & (~descriptor_valid | descriptor_move);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      descriptor_valid <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      descriptor_valid <= pop | (descriptor_valid & ~descriptor_move);
      line_valid <= descriptor_move | (line_valid & ~line_move);
    end
  end

  isu_clock_gate u_line_gate (
    .clk(clk),
    .enable(descriptor_move),
    .scan_en(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_write <= descriptor_write;
    line_poison <= descriptor_poison;
    line_slot <= descriptor_slot;
    line_dpa <= descriptor_dpa;
  end

  // write hold
  // A write that waits in the queue needs the single buffer port twice, so
  // while host writes keep coming the queue never drains and the bypass never
  // returns. Once a popped write loses the port to a host write, the top is
  // asked to hold writes for this slice until the queued writes are nearly
  // out. The release comes while HOLD_RELEASE writes remain in the queue and
  // the descriptor stage, since the next host write reaches the allocation
  // stage four cycles after the hold drops, when those two have just left the
  // line stage and the bypass is open again.
  assign conflict = descriptor_valid & descriptor_write & host_write & (~line_valid | output_free);
  assign write_backlog_next = write_backlog + 7'(enqueue & allocated_write) - 7'(descriptor_move & descriptor_write);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_backlog <= '0;
      write_hold <= 1'b0;
    end else begin
      write_backlog <= write_backlog_next;
      write_hold <= conflict | (write_hold & credit_free & output_free & (write_backlog_next > 7'(HOLD_RELEASE)));
    end
  end

  // write buffer
  assign buffer_write = host_write & ~bypass;
  assign buffer_read = descriptor_move & descriptor_write;
  assign buffer_addr = host_write ? allocated_slot : descriptor_slot;

  isu_sram_64x256 u_write_buffer_low (
    .clk(clk),
    .ce(buffer_write | buffer_read),
    .we(buffer_write),
    .addr(buffer_addr),
    .wdata(allocated_data[255:0]),
    .rdata(buffer_rdata[255:0])
  );

  isu_sram_64x256 u_write_buffer_high (
    .clk(clk),
    .ce(buffer_write | buffer_read),
    .we(buffer_write),
    .addr(buffer_addr),
    .wdata(allocated_data[511:256]),
    .rdata(buffer_rdata[511:256])
  );

  // media request register
  assign media_load = line_move | bypass;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      media_req_valid <= 1'b0;
    end else begin
      media_req_valid <= media_load | (media_req_valid & ~media_req_ready);
    end
  end

  // the gate opens in reset so the control fields leave it known
  isu_clock_gate u_media_meta_gate (
    .clk(clk),
    .enable(media_load | ~reset_n),
    .scan_en(scan_en),
    .gated_clk(media_meta_clk)
  );

  always_ff @(posedge media_meta_clk) begin
    if (!reset_n) begin
      media_req_write <= 1'b0;
      media_req_poison <= 1'b0;
      media_req_id <= '0;
    end else if (line_valid) begin
      media_req_write <= line_write;
      media_req_poison <= line_poison;
      media_req_id <= line_slot;
    end else begin
      media_req_write <= allocated_write;
      media_req_poison <= allocated_poison;
      media_req_id <= allocated_slot;
    end
  end

  always_ff @(posedge media_meta_clk) begin
    if (line_valid) begin
      media_req_addr <= line_dpa;
    end else begin
      media_req_addr <= allocated_dpa;
    end
  end

  // read requests leave the data register as it was
  isu_clock_gate u_media_data_gate (
    .clk(clk),
    .enable((line_move & line_write) | (bypass & allocated_write)),
    .scan_en(scan_en),
    .gated_clk(media_data_clk)
  );

  always_ff @(posedge media_data_clk) begin
    if (line_valid) begin
      media_req_data <= buffer_rdata;
    end else begin
      media_req_data <= allocated_data;
    end
  end

endmodule
