// Busy of the AHB slave with and without the stale count, under the interface's clock and reset rules.
// A solver step is half a core_clk period, so core_clk toggles every step
// and rises every second one. hclk is free, except that every hclk period
// holds three or four core_clk rising edges, which covers every ratio from
// 3 to 4 (400 MHz against 1.45 GHz is 3.625) at any phase.
// With MITER set, two cuts run side by side and their ports are compared.
// Without it, one cut runs and the two busy expressions inside it are
// compared, which is the same check because busy_d reaches no port but
// STATUS[0] of the read data.

module busy_stale_top #(
  parameter int SNAP_DELAY = 0,
  parameter bit MITER = 1'b1
) (
  (* gclk *) input logic solver_clk,
  input  logic        hclk,
  input  logic        core_rst_n,
  input  logic        hresetn,

  input  logic        ahb_sel,
  input  logic [31:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,

  input  logic [34:0] read_word
);

  import vq_pkg::*;

  // clocks
  logic       core_clk = 1'b0;
  logic       hclk_last = 1'b0;
  logic       hclk_rise;
  logic       core_rise;
  logic [2:0] core_edges_q = '0;
  logic [2:0] core_edges;
  logic       hclk_started_q = 1'b0;

  always_ff @(posedge solver_clk) begin
    core_clk <= !core_clk;
    hclk_last <= hclk;
  end

  assign hclk_rise = hclk && !hclk_last;
  assign core_rise = core_clk;
  assign core_edges = core_edges_q + {2'd0, core_rise};

  always_ff @(posedge solver_clk) begin
    if (hclk_rise) begin
      core_edges_q <= '0;
      hclk_started_q <= 1'b1;
    end else begin
      core_edges_q <= core_edges;
    end
  end

  always_comb begin
    assume (core_edges <= 3'd4);
    if (hclk_rise && hclk_started_q) begin
      assume (core_edges >= 3'd3);
    end
  end

  // hresetn changes only right after an hclk rising edge
  // The other AHB inputs are left free in every step. Flops take them only at
  // hclk edges, so this covers every master that meets the input budget.
  logic hresetn_last = 1'b0;

  always_ff @(posedge solver_clk) begin
    hresetn_last <= hresetn;
  end

  always_comb begin
    if (!hclk_rise) begin
      assume (hresetn == hresetn_last);
    end
  end

  // reset lengths
  // Counted in edges that sample the reset low, because a flop at an edge
  // takes the value of the step before.
  logic       core_rst_n_last = 1'b0;
  logic [5:0] core_low_core_q = '0;
  logic [3:0] core_low_hclk_q = '0;
  logic [1:0] hreset_low_q = '0;
  logic [5:0] core_low_core;
  logic [3:0] core_low_hclk;
  logic [1:0] hreset_low;

  always_ff @(posedge solver_clk) begin
    core_rst_n_last <= core_rst_n;
  end

  assign core_low_core = (!core_rst_n_last && core_rise && core_low_core_q != 6'd32) ? core_low_core_q + 6'd1
                                                                                      : core_low_core_q;
  assign core_low_hclk = (!core_rst_n_last && hclk_rise && core_low_hclk_q != 4'd8) ? core_low_hclk_q + 4'd1
                                                                                    : core_low_hclk_q;
  assign hreset_low = (!hresetn_last && hclk_rise && hreset_low_q != 2'd2) ? hreset_low_q + 2'd1 : hreset_low_q;

  always_ff @(posedge solver_clk) begin
    core_low_core_q <= core_rst_n_last ? 6'd0 : core_low_core;
    core_low_hclk_q <= core_rst_n_last ? 4'd0 : core_low_hclk;
    hreset_low_q <= hresetn_last ? 2'd0 : hreset_low;
  end

  always_comb begin
    if (core_rst_n && !core_rst_n_last) begin
      assume (core_low_core == 6'd32 && core_low_hclk == 4'd8);
    end
    if (hresetn && !hresetn_last) begin
      assume (hreset_low == 2'd2);
    end
  end

  // power-up
  // Both resets start low. The ports are compared once each has been
  // released, because only then is every compared register defined.
  logic first_step = 1'b1;
  logic core_reset_done_q = 1'b0;
  logic hreset_done_q = 1'b0;
  logic compare;

  always_ff @(posedge solver_clk) begin
    first_step <= 1'b0;
    if (core_rst_n && !core_rst_n_last) begin
      core_reset_done_q <= 1'b1;
    end
    if (hresetn && !hresetn_last) begin
      hreset_done_q <= 1'b1;
    end
  end

  // No transfer is started before both resets have been released once.
  always_comb begin
    if (first_step) begin
      assume (!core_rst_n && !hresetn && !hclk);
    end
    if (!core_reset_done_q || !hreset_done_q) begin
      assume (!ahb_sel);
    end
  end

  assign compare = core_reset_done_q && hreset_done_q;

  // the two cuts
  logic   readyout [2];
  logic   resp [2];
  logic   [31:0] rdata [2];
  logic   fifo_wr_en [2];
  logic   fifo_rd_valid [2];
  token_t fifo_rd_token [2];
  logic   fifo_pop [2];
  logic   fifo_release [2];
  logic   insert_next [2];
  logic   lane_tok_valid [2];
  token_t lane_tok [2];
  logic   router_tok_valid [2];
  token_t router_tok [2];
  logic   snap_toggle [2];
  logic   snap_ack [2];

  // A single slave on the bus gets its own HREADYOUT back as HREADY.
  for (genvar i = 0; i < (MITER ? 2 : 1); i++) begin : g_cut
    busy_cut #(
      .STALE_BUSY (i == 0),
      .SNAP_DELAY (SNAP_DELAY)
    ) u_cut (
      .core_clk         (core_clk),
      .hclk             (hclk),
      .core_rst_n       (core_rst_n),
      .hresetn          (hresetn),
      .ahb_sel          (ahb_sel),
      .ahb_addr         (ahb_addr),
      .ahb_trans        (ahb_trans),
      .ahb_write        (ahb_write),
      .ahb_size         (ahb_size),
      .ahb_wdata        (ahb_wdata),
      .ahb_ready        (readyout[0]),
      .ahb_readyout     (readyout[i]),
      .ahb_resp         (resp[i]),
      .ahb_rdata        (rdata[i]),
      .read_word        (read_word),
      .fifo_wr_en       (fifo_wr_en[i]),
      .fifo_rd_valid    (fifo_rd_valid[i]),
      .fifo_rd_token    (fifo_rd_token[i]),
      .fifo_pop         (fifo_pop[i]),
      .fifo_release     (fifo_release[i]),
      .insert_next      (insert_next[i]),
      .lane_tok_valid   (lane_tok_valid[i]),
      .lane_tok         (lane_tok[i]),
      .router_tok_valid (router_tok_valid[i]),
      .router_tok       (router_tok[i]),
      .snap_toggle      (snap_toggle[i]),
      .snap_ack         (snap_ack[i])
    );
  end

  // port comparison
  // Token outputs are compared only while valid, because the FIFO entries
  // have no reset. The payload is left out: it comes from the staging words
  // and HWDATA alone, outside the fan-in of busy, and its 128 bits in every
  // FIFO entry would multiply the state of the model.
  always_comb begin
    if (MITER && compare) begin
      assert (readyout[0] == readyout[1]);
      assert (resp[0] == resp[1]);
      assert (rdata[0][31:1] == rdata[1][31:1]);
      assert (rdata[0][0] == rdata[1][0]);
      assert (fifo_wr_en[0] == fifo_wr_en[1]);
      assert (snap_ack[0] == snap_ack[1]);
      assert (fifo_rd_valid[0] == fifo_rd_valid[1]);
      assert (!fifo_rd_valid[0] || {fifo_rd_token[0].kind, fifo_rd_token[0].index} == {fifo_rd_token[1].kind, fifo_rd_token[1].index});
      assert (fifo_pop[0] == fifo_pop[1]);
      assert (fifo_release[0] == fifo_release[1]);
      assert (insert_next[0] == insert_next[1]);
      assert (lane_tok_valid[0] == lane_tok_valid[1]);
      assert (!lane_tok_valid[0] || {lane_tok[0].kind, lane_tok[0].index} == {lane_tok[1].kind, lane_tok[1].index});
      assert (router_tok_valid[0] == router_tok_valid[1]);
      assert (!router_tok_valid[0] || {router_tok[0].kind, router_tok[0].index} == {router_tok[1].kind, router_tok[1].index});
      assert (snap_toggle[0] == snap_toggle[1]);
    end
  end

  // busy of the first cut with and without the stale count
  logic       send;
  logic [2:0] status_count_next;
  logic [2:0] stale_count_next;
  logic       fifo_busy;
  logic       busy_with_stale;
  logic       busy_without_stale;

  assign send = g_cut[0].u_cut.g_slave.u_ahb_slave.send;
  assign status_count_next = g_cut[0].u_cut.g_slave.u_ahb_slave.status_count_d;
  assign stale_count_next = g_cut[0].u_cut.g_slave.u_ahb_slave.status_stale_d;
  assign fifo_busy = g_cut[0].u_cut.fifo_busy;
  assign busy_with_stale = g_cut[0].u_cut.g_slave.u_ahb_slave.busy_d;
  assign busy_without_stale = fifo_busy || send || (status_count_next != 3'd0);

  always_comb begin
    if (!MITER && compare) begin
      assert (busy_with_stale == busy_without_stale);
    end
  end

  // cases that the comparison must reach
  always_comb begin
    if (compare) begin
      cover (stale_count_next != 3'd0);
      cover (g_cut[0].u_cut.g_slave.u_ahb_slave.status_stale_q != 3'd0 && !fifo_busy);
    end
  end

endmodule
