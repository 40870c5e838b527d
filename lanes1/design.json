{
  "top": "vieques_iommu_lanes1",
  "files": [
    "build/lanes1/src/rtl/vq_pkg.sv",
    "build/lanes1/src/rtl/vieques_iommu_lanes1.sv",
    "build/lanes1/src/rtl/vq_ahb_slave.sv",
    "build/lanes1/src/rtl/vq_clock_gate.sv",
    "build/lanes1/src/rtl/vq_completion_queue.sv",
    "build/lanes1/src/rtl/vq_context_stage.sv",
    "build/lanes1/src/rtl/vq_descriptor_stage.sv",
    "build/lanes1/src/rtl/vq_fault_record_queue.sv",
    "build/lanes1/src/rtl/vq_fault_router.sv",
    "build/lanes1/src/rtl/vq_lane.sv",
    "build/lanes1/src/rtl/vq_lane_input.sv",
    "build/lanes1/src/rtl/vq_range_cache.sv",
    "build/lanes1/src/rtl/vq_record_pipe.sv",
    "build/lanes1/src/rtl/vq_reset_sync.sv",
    "build/lanes1/src/rtl/vq_sram_128x64.sv",
    "build/lanes1/src/rtl/vq_sram_256x32.sv",
    "build/lanes1/src/rtl/vq_sram_256x64.sv",
    "build/lanes1/src/rtl/vq_sync.sv",
    "build/lanes1/src/rtl/vq_token_fifo.sv",
    "build/lanes1/src/rtl/vq_tree_flop_level.sv",
    "build/lanes1/src/rtl/vq_tree_sram_level.sv",
    "build/lanes1/src/rtl/vq_tree_step.sv",
    "build/lanes1/src/rtl/vq_write_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vieques_iommu_lanes1_tb",
    "files": [
      "build/lanes1/src/tb/vq_model_pkg.sv",
      "build/lanes1/src/tb/vq_bench.sv",
      "build/lanes1/src/tb/vieques_iommu_lanes1_tb.sv"
    ],
    "inc": [
      "build/lanes1/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=31",
      "+test=latency +seed=32",
      "+test=outcome +seed=33",
      "+test=race +seed=34",
      "+test=faults +seed=35",
      "+test=order +seed=36",
      "+test=restart +seed=43",
      "+test=resets +seed=38 +verilator+rand+reset+2 +verilator+seed+38",
      "+test=ahb +seed=39",
      "+test=hstatus +seed=40",
      "+test=fifo +seed=44",
      "+test=grant +seed=42"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/lanes1/src/tb/vq_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "lanes1/flow/config.mk",
    "sdc": [
      "constraints/vieques_iommu_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
