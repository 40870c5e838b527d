{
  "top": "vieques_iommu",
  "files": [
    "build/src/rtl/vq_pkg.sv",
    "build/src/rtl/vieques_iommu.sv",
    "build/src/rtl/vq_ahb_slave.sv",
    "build/src/rtl/vq_clock_gate.sv",
    "build/src/rtl/vq_completion_queue.sv",
    "build/src/rtl/vq_context_stage.sv",
    "build/src/rtl/vq_descriptor_stage.sv",
    "build/src/rtl/vq_fault_record_queue.sv",
    "build/src/rtl/vq_fault_router.sv",
    "build/src/rtl/vq_lane.sv",
    "build/src/rtl/vq_lane_input.sv",
    "build/src/rtl/vq_range_cache.sv",
    "build/src/rtl/vq_record_pipe.sv",
    "build/src/rtl/vq_reset_sync.sv",
    "build/src/rtl/vq_sram_128x64.sv",
    "build/src/rtl/vq_sram_256x32.sv",
    "build/src/rtl/vq_sram_256x64.sv",
    "build/src/rtl/vq_sync.sv",
    "build/src/rtl/vq_token_fifo.sv",
    "build/src/rtl/vq_tree_flop_level.sv",
    "build/src/rtl/vq_tree_sram_level.sv",
    "build/src/rtl/vq_tree_step.sv",
    "build/src/rtl/vq_write_engine.sv"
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
    "top": "vieques_iommu_tb",
    "files": [
      "build/src/tb/vq_model_pkg.sv",
      "build/src/tb/vq_bench.sv",
      "build/src/tb/vieques_iommu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=outcome +seed=3",
      "+test=race +seed=4",
      "+test=faults +seed=5",
      "+test=order +seed=6",
      "+test=early +seed=7",
      "+test=resets +seed=22 +verilator+rand+reset+2 +verilator+seed+22",
      "+test=ahb +seed=9",
      "+test=restart +seed=15",
      "+test=fifo +seed=16",
      "+test=hstatus +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/src/tb/vq_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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
