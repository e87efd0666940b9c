{
  "top": "kohuhu_sd",
  "files": [
    "build/eco3/rtl/sd_pkg.sv",
    "build/eco3/rtl/sd_sync.sv",
    "build/eco3/rtl/sd_reset.sv",
    "build/eco3/rtl/sd_clock_gate.sv",
    "build/eco3/rtl/sd_sram_128x64.sv",
    "build/eco3/rtl/sd_sram_64x64.sv",
    "build/eco3/rtl/sd_engine_csa.sv",
    "build/eco3/rtl/sd_engine_square.sv",
    "build/eco3/rtl/sd_cancel.sv",
    "build/eco3/rtl/sd_enumerate.sv",
    "build/eco3/rtl/sd_node_store.sv",
    "build/eco3/rtl/sd_factor_store.sv",
    "build/eco3/rtl/sd_heap_step.sv",
    "build/eco3/rtl/sd_heap.sv",
    "build/eco3/rtl/sd_engine.sv",
    "build/eco3/rtl/sd_dispatch.sv",
    "build/eco3/rtl/sd_egress.sv",
    "build/eco3/rtl/sd_regs_fab.sv",
    "build/eco3/rtl/sd_regs_core.sv",
    "build/eco3/rtl/sd_regs.sv",
    "build/eco3/rtl/kohuhu_sd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.87,
      "target_ns": 0.87
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kohuhu_sd_tb",
    "files": [
      "build/eco3/tb/kohuhu_sd_tb_ahb.sv",
      "build/eco3/tb/kohuhu_sd_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=caps",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=rewrite",
      "+test=framing",
      "+test=backpressure",
      "+test=heap",
      "+test=regs",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kohuhu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kohuhu_sd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_vector",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
