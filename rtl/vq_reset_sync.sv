// Core reset synchroniser and fan-out tree.
// The raw core_rst_n is sampled as a level by two plain flops, because the
// scan flops of the kit have no asynchronous reset. A trunk register then
// drives one leaf register per unit, and ready rises one cycle after every
// leaf has released.

module vq_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic lane0_rst,
  output logic lane1_rst,
  output logic cache_rst,
  output logic router_rst,
  output logic engine_rst,
  output logic ready
);

  logic rst_sync_stage1_q;
  logic rst_sync_stage2_q;
  logic rst_trunk_q;
  logic lane0_rst_q;
  logic lane1_rst_q;
  logic cache_rst_q;
  logic router_rst_q;
  logic engine_rst_q;
  logic ready_q;

  // synchroniser
  always_ff @(posedge clk) begin
    rst_sync_stage1_q <= rst_n_async;
    rst_sync_stage2_q <= rst_sync_stage1_q;
  end

  // trunk and leaves
  always_ff @(posedge clk) begin
    rst_trunk_q <= !rst_sync_stage2_q;
    lane0_rst_q <= rst_trunk_q;
    lane1_rst_q <= rst_trunk_q;
    cache_rst_q <= rst_trunk_q;
    router_rst_q <= rst_trunk_q;
    engine_rst_q <= rst_trunk_q;
  end

  // all leaves released
  always_ff @(posedge clk) begin
    ready_q <= !(lane0_rst_q || lane1_rst_q || cache_rst_q || router_rst_q || engine_rst_q);
  end

  assign lane0_rst = lane0_rst_q;
  assign lane1_rst = lane1_rst_q;
  assign cache_rst = cache_rst_q;
  assign router_rst = router_rst_q;
  assign engine_rst = engine_rst_q;
  assign ready = ready_q;

endmodule
