{
  "top": "vieques_iommu",
  "files": [
    "rtl/vq_pkg.sv",
    "rtl/vieques_iommu.sv",
    "rtl/vq_ahb_slave.sv",
    "rtl/vq_clock_gate.sv",
    "rtl/vq_completion_queue.sv",
    "rtl/vq_context_stage.sv",
    "rtl/vq_descriptor_stage.sv",
    "rtl/vq_fault_record_queue.sv",
    "rtl/vq_fault_router.sv",
    "rtl/vq_lane.sv",
    "rtl/vq_lane_input.sv",
    "rtl/vq_range_cache.sv",
    "rtl/vq_record_pipe.sv",
    "rtl/vq_reset_sync.sv",
    "rtl/vq_sram_128x64.sv",
    "rtl/vq_sram_256x32.sv",
    "rtl/vq_sram_256x64.sv",
    "rtl/vq_sync.sv",
    "rtl/vq_token_fifo.sv",
    "rtl/vq_tree_flop_level.sv",
    "rtl/vq_tree_sram_level.sv",
    "rtl/vq_tree_step.sv",
    "rtl/vq_write_engine.sv"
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
      "tb/vq_model_pkg.sv",
      "tb/vq_bench.sv",
      "tb/vieques_iommu_tb.sv"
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
      "+test=resets +seed=122 +verilator+rand+reset+2 +verilator+seed+122",
      "+test=resets +seed=11 +verilator+rand+reset+1",
      "+test=faults +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/vq_model_pkg.sv",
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