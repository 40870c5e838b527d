// Slave, token FIFO, write engine and router token path as wired in vieques_iommu.
// STALE_BUSY selects the slave: 1 for the RTL, 0 for busy without the stale
// count. SNAP_DELAY puts extra hclk flops in front of the slave's snapshot
// synchroniser, which lets a snapshot arrive after its FIFO slot is seen free.

module busy_cut #(
  parameter bit STALE_BUSY = 1'b1,
  parameter int SNAP_DELAY = 0
) (
  input  logic            core_clk,
  input  logic            hclk,
  input  logic            core_rst_n,
  input  logic            hresetn,

  input  logic            ahb_sel,
  input  logic [31:0]     ahb_addr,
  input  logic [1:0]      ahb_trans,
  input  logic            ahb_write,
  input  logic [2:0]      ahb_size,
  input  logic [31:0]     ahb_wdata,
  input  logic            ahb_ready,
  output logic            ahb_readyout,
  output logic            ahb_resp,
  output logic [31:0]     ahb_rdata,

  input  logic [34:0]     read_word,

  output logic            fifo_wr_en,
  output logic            fifo_rd_valid,
  output vq_pkg::token_t  fifo_rd_token,
  output logic            fifo_pop,
  output logic            fifo_release,
  output logic            insert_next,
  output logic            lane_tok_valid,
  output vq_pkg::token_t  lane_tok,
  output logic            router_tok_valid,
  output vq_pkg::token_t  router_tok,
  output logic            snap_toggle,
  output logic            snap_ack
);

  import vq_pkg::*;

  // core reset tree
  logic lane0_rst;
  logic lane1_rst;
  logic cache_rst;
  logic router_rst;
  logic engine_rst;
  logic core_ready;

  vq_reset_sync u_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .lane0_rst   (lane0_rst),
    .lane1_rst   (lane1_rst),
    .cache_rst   (cache_rst),
    .router_rst  (router_rst),
    .engine_rst  (engine_rst),
    .ready       (core_ready)
  );

  // table port and token FIFO
  token_t      fifo_wr_token;
  logic        fifo_core_ready;
  logic [2:0]  fifo_space;
  logic        fifo_busy;
  logic [34:0] snap_data;
  logic        slave_snap_toggle;

  if (SNAP_DELAY == 0) begin : g_snap_direct
    assign slave_snap_toggle = snap_toggle;
  end else begin : g_snap_delayed
    logic [SNAP_DELAY-1:0] delay_q;

    always_ff @(posedge hclk) begin
      delay_q <= {delay_q, snap_toggle};
    end

    assign slave_snap_toggle = delay_q[SNAP_DELAY-1];
  end

  if (STALE_BUSY) begin : g_slave
    vq_ahb_slave #(.LANES(2)) u_ahb_slave (
      .hclk            (hclk),
      .hresetn         (hresetn),
      .ahb_sel         (ahb_sel),
      .ahb_addr        (ahb_addr),
      .ahb_trans       (ahb_trans),
      .ahb_write       (ahb_write),
      .ahb_size        (ahb_size),
      .ahb_wdata       (ahb_wdata),
      .ahb_ready       (ahb_ready),
      .ahb_readyout    (ahb_readyout),
      .ahb_resp        (ahb_resp),
      .ahb_rdata       (ahb_rdata),
      .fifo_wr_en      (fifo_wr_en),
      .fifo_wr_token   (fifo_wr_token),
      .fifo_core_ready (fifo_core_ready),
      .fifo_space      (fifo_space),
      .fifo_busy       (fifo_busy),
      .snap_data       (snap_data),
      .snap_toggle     (slave_snap_toggle),
      .snap_ack        (snap_ack)
    );
  end else begin : g_slave_mutant
    vq_ahb_slave_mutant #(.LANES(2)) u_ahb_slave (
      .hclk            (hclk),
      .hresetn         (hresetn),
      .ahb_sel         (ahb_sel),
      .ahb_addr        (ahb_addr),
      .ahb_trans       (ahb_trans),
      .ahb_write       (ahb_write),
      .ahb_size        (ahb_size),
      .ahb_wdata       (ahb_wdata),
      .ahb_ready       (ahb_ready),
      .ahb_readyout    (ahb_readyout),
      .ahb_resp        (ahb_resp),
      .ahb_rdata       (ahb_rdata),
      .fifo_wr_en      (fifo_wr_en),
      .fifo_wr_token   (fifo_wr_token),
      .fifo_core_ready (fifo_core_ready),
      .fifo_space      (fifo_space),
      .fifo_busy       (fifo_busy),
      .snap_data       (snap_data),
      .snap_toggle     (slave_snap_toggle),
      .snap_ack        (snap_ack)
    );
  end

  vq_token_fifo u_token_fifo (
    .hclk          (hclk),
    .core_rst_n    (core_rst_n),
    .wr_en         (fifo_wr_en),
    .wr_token      (fifo_wr_token),
    .wr_core_ready (fifo_core_ready),
    .wr_space      (fifo_space),
    .wr_busy       (fifo_busy),
    .core_clk      (core_clk),
    .rd_rst        (engine_rst),
    .scan_en       (1'b0),
    .rd_valid      (fifo_rd_valid),
    .rd_token      (fifo_rd_token),
    .rd_pop        (fifo_pop),
    .rd_release    (fifo_release)
  );

  // write engine
  logic router_ready;
  logic router_busy;

  vq_write_engine u_write_engine (
    .clk              (core_clk),
    .rst              (engine_rst),
    .scan_en          (1'b0),
    .fifo_valid       (fifo_rd_valid),
    .fifo_token       (fifo_rd_token),
    .fifo_pop         (fifo_pop),
    .fifo_release     (fifo_release),
    .insert_next      (insert_next),
    .lane_tok_valid   (lane_tok_valid),
    .lane_tok         (lane_tok),
    .router_tok_valid (router_tok_valid),
    .router_tok       (router_tok),
    .router_ready     (router_ready),
    .router_busy      (router_busy)
  );

  // router token path
  busy_snap_router u_router (
    .clk         (core_clk),
    .rst         (router_rst),
    .tok_valid   (router_tok_valid),
    .tok         (router_tok),
    .tok_ready   (router_ready),
    .busy        (router_busy),
    .read_word   (read_word),
    .snap_data   (snap_data),
    .snap_toggle (snap_toggle),
    .snap_ack    (snap_ack)
  );

endmodule
