{
  "top": "plane_setup",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/fp_fma_adder.sv",
    "rtl/fp_fma.sv",
    "rtl/recip_seed_rom.sv",
    "rtl/operand_file.sv",
    "rtl/vertex_stage.sv",
    "rtl/triangle_constants.sv",
    "rtl/setup_lane.sv",
    "rtl/plane_store.sv",
    "rtl/plane_crossbar.sv",
    "rtl/csr_ahb.sv",
    "rtl/plane_setup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "plane_setup_tb",
    "files": [
      "tb/plane_setup_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=latency",
      "+test=errors",
      "+test=degenerate",
      "+test=tag_reuse",
      "+test=config",
      "+test=special",
      "+test=busy"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/plane_setup_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/plane_setup_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Research and Design of a Rasterization Processor for Mobile Devices (master's thesis, circuits and systems)",
      "Design and Research of a Unified Shader Based on Automatic Threading and VLIW (master's thesis, circuits and systems)"
    ]
  }
}
