{
  "top": "isu_slice",
  "files": [
    "rtl/common/isu_pkg.sv",
    "rtl/common/isu_clock_gate.sv",
    "rtl/common/isu_reset_sync.sv",
    "rtl/common/isu_ring_node.sv",
    "rtl/common/isu_sync2.sv",
    "rtl/slice/isu_regfile_64x64.sv",
    "rtl/slice/isu_slice.sv",
    "rtl/slice/isu_slice_age_pick.sv",
    "rtl/slice/isu_slice_completion.sv",
    "rtl/slice/isu_slice_encoder.sv",
    "rtl/slice/isu_slice_issue.sv",
    "rtl/slice/isu_slice_regs.sv",
    "rtl/slice/isu_slice_request.sv",
    "rtl/slice/isu_slice_response.sv",
    "rtl/slice/isu_slice_slots.sv",
    "rtl/slice/isu_sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "isu_tb",
    "files": [
      "rtl/top/isu_decode.sv",
      "rtl/top/isu_dispatch.sv",
      "rtl/top/isu_host_skid.sv",
      "rtl/top/isu_merge_fifo.sv",
      "rtl/top/isu_merge_hub.sv",
      "rtl/top/isu_merge_stage.sv",
      "rtl/top/isu_top.sv",
      "rtl/top/isu_top_registers.sv",
      "rtl/top/isu_unmapped_fifo.sv",
      "rtl/top/isu_wrr_arbiter.sv",
      "model/isu_model_pkg.sv",
      "tb/isu_tb_host.sv",
      "tb/isu_tb_media.sv",
      "tb/isu_tb_ring.sv",
      "tb/isu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=interleave +seed=2",
      "+test=ordering +seed=3",
      "+test=errors +seed=4",
      "+test=registers +seed=5",
      "+test=core_reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=ring_reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=both_resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=latency,merge_shares,slice_rate,write_stall +seed=9",
      "+test=backpressure +seed=10",
      "+test=random +seed=11",
      "+test=clearing +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/isu_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/isu_slice/config.mk",
    "sdc": [
      "constraints/isu_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
