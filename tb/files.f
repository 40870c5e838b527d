rtl/vq_pkg.sv
rtl/vieques_iommu.sv
rtl/vq_ahb_slave.sv
rtl/vq_clock_gate.sv
rtl/vq_completion_queue.sv
rtl/vq_context_stage.sv
rtl/vq_descriptor_stage.sv
rtl/vq_fault_record_queue.sv
rtl/vq_fault_router.sv
rtl/vq_lane.sv
rtl/vq_lane_input.sv
rtl/vq_range_cache.sv
rtl/vq_record_pipe.sv
rtl/vq_reset_sync.sv
rtl/vq_sram_128x64.sv
rtl/vq_sram_256x32.sv
rtl/vq_sram_256x64.sv
rtl/vq_sync.sv
rtl/vq_token_fifo.sv
rtl/vq_tree_flop_level.sv
rtl/vq_tree_sram_level.sv
rtl/vq_tree_step.sv
rtl/vq_write_engine.sv
models/ICGx1_ASAP7_75t_R.sv
models/fakeram7_128x64.sv
models/fakeram7_256x32.sv
models/fakeram_256x64.sv
tb/vq_model_pkg.sv
tb/vq_bench.sv
tb/vieques_iommu_tb.sv
tb/vieques_iommu_lanes1_tb.sv
