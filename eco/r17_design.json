{
  "top": "sce",
  "files": [
    "build/eco/src/rtl/sce_clock_gate.sv",
    "build/eco/src/rtl/sce_sync2.sv",
    "build/eco/src/rtl/sce_reset_sync.sv",
    "build/eco/src/rtl/sce_sram_256x256.sv",
    "build/eco/src/rtl/sce_sram_256x32.sv",
    "build/eco/src/rtl/sce_regfile_128x64.sv",
    "build/eco/src/rtl/sce_kernel_bank.sv",
    "build/eco/src/rtl/sce_crossbar.sv",
    "build/eco/src/rtl/sce_mac_lane.sv",
    "build/eco/src/rtl/sce_source_unpack.sv",
    "build/eco/src/rtl/sce_sequencer.sv",
    "build/eco/src/rtl/sce_blend.sv",
    "build/eco/src/rtl/sce_engine.sv",
    "build/eco/src/rtl/sce_bin.sv",
    "build/eco/src/rtl/sce_correct.sv",
    "build/eco/src/rtl/sce_frame_ctrl.sv",
    "build/eco/src/rtl/sce_ring_node.sv",
    "build/eco/src/rtl/sce_regs.sv",
    "build/eco/src/rtl/sce.sv"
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
      "build/eco/src/tb/sce_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
      "+test=ring",
      "+test=sat_count",
      "+test=rules"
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
