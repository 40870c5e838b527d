// Vieques-IOMMU top: range-based DMA permission checker.
// Each lane serves one request slot, or with LANES = 1 a single lane serves
// both slots in turn. The lanes share the range cache, the fault router and
// the AHB-Lite table port, whose tokens cross to core_clk through the token
// FIFO and enter every lane in the same cycle.

module vieques_iommu #(
  parameter int LANES = 2
) (
  input  logic          core_clk,
  input  logic          hclk,
  input  logic          core_rst_n,
  input  logic          hresetn,

  input  logic [1:0]    req_valid,
  output logic [1:0]    req_ready,
  input  logic [255:0]  req_data,

  output logic [1:0]    rsp_valid,
  output logic [63:0]   rsp_data,

  output logic          flt_valid,
  output logic [191:0]  flt_data,
  input  logic          flt_ready,

  input  logic          ahb_sel,
  input  logic [31:0]   ahb_addr,
  input  logic [1:0]    ahb_trans,
  input  logic          ahb_write,
  input  logic [2:0]    ahb_size,
  input  logic [2:0]    ahb_burst,
  input  logic [3:0]    ahb_prot,
  input  logic [31:0]   ahb_wdata,
  input  logic          ahb_ready,
  output logic          ahb_readyout,
  output logic          ahb_resp,
  output logic [31:0]   ahb_rdata,

  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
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
  logic        fifo_wr_en;
  token_t      fifo_wr_token;
  logic        fifo_core_ready;
  logic [2:0]  fifo_space;
  logic        fifo_busy;
  logic        fifo_rd_valid;
  token_t      fifo_rd_token;
  logic        fifo_pop;
  logic        fifo_release;
  logic [34:0] snap_data;
  logic        snap_toggle;
  logic        snap_ack;

  vq_ahb_slave #(.LANES(LANES)) u_ahb_slave (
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
    .snap_toggle     (snap_toggle),
    .snap_ack        (snap_ack)
  );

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
    .scan_en       (scan_en),
    .rd_valid      (fifo_rd_valid),
    .rd_token      (fifo_rd_token),
    .rd_pop        (fifo_pop),
    .rd_release    (fifo_release)
  );

  // write engine
  logic   insert_next;
  logic   lane_tok_valid;
  token_t lane_tok;
  logic   lanes_busy;
  logic   cache_busy;
  logic   router_tok_valid;
  token_t router_tok;
  logic   router_ready;
  logic   router_busy;

  vq_write_engine u_write_engine (
    .clk              (core_clk),
    .rst              (engine_rst),
    .scan_en          (scan_en),
    .fifo_valid       (fifo_rd_valid),
    .fifo_token       (fifo_rd_token),
    .fifo_pop         (fifo_pop),
    .fifo_release     (fifo_release),
    .insert_next      (insert_next),
    .lane_tok_valid   (lane_tok_valid),
    .lane_tok         (lane_tok),
    .lanes_busy       (lanes_busy),
    .cache_busy       (cache_busy),
    .router_tok_valid (router_tok_valid),
    .router_tok       (router_tok),
    .router_ready     (router_ready),
    .router_busy      (router_busy)
  );

  // request slots
  logic [1:0]              req_ready_q;
  logic [LANES-1:0]        lane_in_ready;
  logic [LANES-1:0]        lane_in_valid;
  logic [LANES-1:0][127:0] lane_in_data;
  logic [LANES-1:0]        lane_in_slot;

  if (LANES == 2) begin : g_two_slots
    always_ff @(posedge core_clk) begin
      if (engine_rst) begin
        req_ready_q <= '0;
      end else begin
        req_ready_q <= {2{core_ready && !insert_next}};
      end
    end

    assign lane_in_ready = req_ready_q;
    assign lane_in_valid = req_valid & req_ready_q;
    assign lane_in_data = req_data;
    assign lane_in_slot = 2'b10;
  end else begin : g_shared_slots
    logic grant_q;
    logic grant_next;

    // A waiting slot takes the next grant.
    assign grant_next = req_valid[!grant_q] ? !grant_q : grant_q;

    always_ff @(posedge core_clk) begin
      if (engine_rst) begin
        grant_q <= 1'b0;
        req_ready_q <= '0;
      end else begin
        grant_q <= grant_next;
        req_ready_q[0] <= core_ready && !insert_next && !grant_next;
        req_ready_q[1] <= core_ready && !insert_next && grant_next;
      end
    end

    assign lane_in_ready = |req_ready_q;
    assign lane_in_valid = |(req_valid & req_ready_q);
    assign lane_in_data = grant_q ? req_data[255:128] : req_data[127:0];
    assign lane_in_slot = grant_q;
  end

  assign req_ready = req_ready_q;

  // lanes
  logic [LANES-1:0]        cache_key_valid;
  logic [LANES-1:0][59:0]  cache_key;
  logic [LANES-1:0]        cache_write;
  logic                    cache_tok_valid;
  token_t                  cache_tok;
  logic [LANES-1:0]        cache_hit;
  logic [LANES-1:0]        cache_allow;
  logic [LANES-1:0][11:0]  cache_key_id;
  logic [LANES-1:0][3:0]   cache_attributes;
  logic [LANES-1:0]        lane_rsp_valid;
  logic [LANES-1:0][31:0]  lane_rsp_data;
  logic [LANES-1:0]        lane_rsp_slot;
  logic [1:0]              rec_valid;
  logic [1:0][127:0]       rec_data;
  logic [1:0]              rec_ready;
  logic [1:0]              drop_valid;
  logic [1:0][5:0]         drop_queue;
  logic [LANES-1:0]        lane_busy;

  vq_lane #(.SLOT(0)) u_lane0 (
    .clk              (core_clk),
    .rst              (lane0_rst),
    .scan_en          (scan_en),
    .in_ready         (lane_in_ready[0]),
    .in_valid         (lane_in_valid[0]),
    .in_data          (lane_in_data[0]),
    .in_slot          (lane_in_slot[0]),
    .tok_valid        (lane_tok_valid),
    .tok              (lane_tok),
    .cache_key_valid  (cache_key_valid[0]),
    .cache_key        (cache_key[0]),
    .cache_write      (cache_write[0]),
    .cache_tok_valid  (cache_tok_valid),
    .cache_tok        (cache_tok),
    .cache_hit        (cache_hit[0]),
    .cache_allow      (cache_allow[0]),
    .cache_key_id     (cache_key_id[0]),
    .cache_attributes (cache_attributes[0]),
    .rsp_valid        (lane_rsp_valid[0]),
    .rsp_data         (lane_rsp_data[0]),
    .rsp_slot         (lane_rsp_slot[0]),
    .rec_valid        (rec_valid[0]),
    .rec_data         (rec_data[0]),
    .rec_ready        (rec_ready[0]),
    .drop_valid       (drop_valid[0]),
    .drop_queue       (drop_queue[0]),
    .busy             (lane_busy[0])
  );

  if (LANES == 2) begin : g_lane1
    logic   lane1_cache_tok_valid;
    token_t lane1_cache_tok;

    vq_lane #(.SLOT(1)) u_lane1 (
      .clk              (core_clk),
      .rst              (lane1_rst),
      .scan_en          (scan_en),
      .in_ready         (lane_in_ready[1]),
      .in_valid         (lane_in_valid[1]),
      .in_data          (lane_in_data[1]),
      .in_slot          (lane_in_slot[1]),
      .tok_valid        (lane_tok_valid),
      .tok              (lane_tok),
      .cache_key_valid  (cache_key_valid[1]),
      .cache_key        (cache_key[1]),
      .cache_write      (cache_write[1]),
      .cache_tok_valid  (lane1_cache_tok_valid),
      .cache_tok        (lane1_cache_tok),
      .cache_hit        (cache_hit[1]),
      .cache_allow      (cache_allow[1]),
      .cache_key_id     (cache_key_id[1]),
      .cache_attributes (cache_attributes[1]),
      .rsp_valid        (lane_rsp_valid[1]),
      .rsp_data         (lane_rsp_data[1]),
      .rsp_slot         (lane_rsp_slot[1]),
      .rec_valid        (rec_valid[1]),
      .rec_data         (rec_data[1]),
      .rec_ready        (rec_ready[1]),
      .drop_valid       (drop_valid[1]),
      .drop_queue       (drop_queue[1]),
      .busy             (lane_busy[1])
    );

    assign rsp_valid = lane_rsp_valid;
    assign rsp_data = lane_rsp_data;

    // Lane 0 alone writes the shared cache.
    logic unused_lane1;
    assign unused_lane1 = ^{lane1_cache_tok_valid, lane1_cache_tok, lane_rsp_slot};
  end else begin : g_one_lane
    assign rec_valid[1] = 1'b0;
    assign rec_data[1] = '0;
    assign drop_valid[1] = 1'b0;
    assign drop_queue[1] = '0;

    // Both slots share the lane's response register.
    assign rsp_valid = {lane_rsp_valid[0] && lane_rsp_slot[0], lane_rsp_valid[0] && !lane_rsp_slot[0]};
    assign rsp_data = {lane_rsp_data[0], lane_rsp_data[0]};

    logic unused_lane1;
    assign unused_lane1 = ^{lane1_rst, rec_ready[1]};
  end

  assign lanes_busy = |lane_busy;

  // shared range cache
  vq_range_cache #(.PORTS(LANES)) u_range_cache (
    .clk         (core_clk),
    .rst         (cache_rst),
    .scan_en     (scan_en),
    .write_valid (cache_tok_valid),
    .write_tok   (cache_tok),
    .busy        (cache_busy),
    .key_valid   (cache_key_valid),
    .key         (cache_key),
    .key_write   (cache_write),
    .hit         (cache_hit),
    .allow       (cache_allow),
    .key_id      (cache_key_id),
    .attributes  (cache_attributes)
  );

  // fault router
  vq_fault_router u_fault_router (
    .clk         (core_clk),
    .rst         (router_rst),
    .scan_en     (scan_en),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_ready   (rec_ready),
    .drop_valid  (drop_valid),
    .drop_queue  (drop_queue),
    .tok_valid   (router_tok_valid),
    .tok         (router_tok),
    .tok_ready   (router_ready),
    .busy        (router_busy),
    .flt_valid   (flt_valid),
    .flt_data    (flt_data),
    .flt_ready   (flt_ready),
    .snap_data   (snap_data),
    .snap_toggle (snap_toggle),
    .snap_ack    (snap_ack)
  );

  // scan is stitched by the layout flow
  assign scan_out = '0;

  logic unused_inputs;
  assign unused_inputs = ^{scan_in, ahb_burst, ahb_prot};

endmodule
