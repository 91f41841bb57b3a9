{
  "top": "sce",
  "files": [
    "rtl/sce_clock_gate.sv",
    "rtl/sce_sync2.sv",
    "rtl/sce_reset_sync.sv",
    "rtl/sce_sram_256x256.sv",
    "rtl/sce_sram_256x32.sv",
    "rtl/sce_regfile_128x64.sv",
    "rtl/sce_kernel_bank.sv",
    "rtl/sce_crossbar.sv",
    "rtl/sce_mac_lane.sv",
    "rtl/sce_source_unpack.sv",
    "rtl/sce_sequencer.sv",
    "rtl/sce_blend.sv",
    "rtl/sce_engine.sv",
    "rtl/sce_bin.sv",
    "rtl/sce_correct.sv",
    "rtl/sce_frame_ctrl.sv",
    "rtl/sce_ring_node.sv",
    "rtl/sce_regs.sv",
    "rtl/sce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.868,
      "target_ns": 0.868
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sce_tb",
    "files": [
      "tb/sce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=engine_walk",
      "+test=window",
      "+test=resets",
      "+test=malformed",
      "+test=frame_flow",
      "+test=skip",
      "+test=frame_boundary",
      "+test=workload",
      "+test=ring"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sce_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}