package isu_pkg;

  // sizing
  parameter int ENTRIES = 64;
  parameter int SLOT_W = 6;
  parameter int SLICES = 8;
  parameter int SLICE_W = 3;

  // transfer fields
  parameter int TAG_W = 16;
  parameter int DATA_W = 512;
  parameter int LINE_W = 46;
  parameter int REQ_OPCODE_W = 4;
  parameter int CPL_OPCODE_W = 3;

  // completion opcodes
  parameter logic [2:0] DRS_MEMDATA = 3'b000;
  parameter logic [2:0] DRS_MEMDATA_NXM = 3'b001;
  parameter logic [2:0] NDR_CMP = 3'b000;

  // ring words
  parameter int RING_W = 16;
  parameter int REG_ADDR_W = 10;
  parameter int RING_HOPS_W = 4;
  parameter logic [1:0] RING_DONE = 2'b00;
  parameter logic [1:0] RING_DATA = 2'b01;
  parameter logic [1:0] RING_BUSY = 2'b10;
  parameter logic [1:0] RING_ERROR = 2'b11;

  // tiers
  parameter logic TIER_DRAM = 1'b0;
  parameter logic TIER_NV = 1'b1;

endpackage
