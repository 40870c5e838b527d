// Core side of the table write path.
// Each cycle at most one token leaves the FIFO: lane tokens are registered
// into every lane in the next cycle, for which req_ready is taken low, and
// queue tokens go to the fault router. FIFO slots are released once the lanes,
// the range cache and the router have nothing left to write, one slot a cycle,
// so the release pointer moves in single Gray steps.

module vq_write_engine (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            fifo_valid,
  input  vq_pkg::token_t  fifo_token,
  output logic            fifo_pop,
  output logic            fifo_release,

  output logic            insert_next,
  output logic            lane_tok_valid,
  output vq_pkg::token_t  lane_tok,
  input  logic            lanes_busy,
  input  logic            cache_busy,

  output logic            router_tok_valid,
  output vq_pkg::token_t  router_tok,
  input  logic            router_ready,
  input  logic            router_busy
);

  import vq_pkg::*;

  // Lane busy may lag the insert by a register or two.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  logic           for_lanes;
  logic           for_router;
  logic           insert_q;
  token_t         insert_tok_q;
  logic           insert_clk;
  logic [2:0]     settle_q;
  logic [2:0]     popped_q;
  logic [2:0]     done_q;
  logic [2:0]     released_q;
  logic           all_done;

  // dispatch
  always_comb begin
    case (fifo_token.kind)
      TOK_CONTEXT, TOK_CACHE, TOK_NODE, TOK_CONTROL: begin
        for_lanes = 1'b1;
        for_router = 1'b0;
      end
      TOK_QUEUE_CONFIG, TOK_QUEUE_HEAD, TOK_QUEUE_STATUS: begin
        for_lanes = 1'b0;
        for_router = 1'b1;
      end
      default: begin
        for_lanes = 1'b0;
        for_router = 1'b0;
      end
    endcase
  end

  assign insert_next = fifo_valid && for_lanes && !rst;
  assign router_tok_valid = fifo_valid && for_router && router_ready && !rst;
  assign router_tok = fifo_token;
  assign fifo_pop = fifo_valid && !rst && (!for_router || router_ready);

  // lane insert register
  vq_clock_gate u_insert_gate (
    .clk         (clk),
    .enable      (insert_next || rst),
    .test_enable (scan_en),
    .gated_clk   (insert_clk)
  );

  always_ff @(posedge insert_clk) begin
    if (rst) begin
      insert_tok_q <= '0;
    end else begin
      insert_tok_q <= fifo_token;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_q <= 1'b0;
    end else begin
      insert_q <= insert_next;
    end
  end

  assign lane_tok_valid = insert_q;
  assign lane_tok = insert_tok_q;

  // completion and release
  assign all_done = !insert_q && (settle_q == 3'd0) && !lanes_busy && !cache_busy && !router_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_q <= '0;
      popped_q <= '0;
      done_q <= '0;
      released_q <= '0;
    end else begin
      if (insert_next) begin
        settle_q <= SETTLE_CYCLES;
      end else if (settle_q != 3'd0) begin
        settle_q <= settle_q - 3'd1;
      end
      if (fifo_pop) begin
        popped_q <= popped_q + 3'd1;
      end
      if (all_done) begin
        done_q <= popped_q;
      end
      if (fifo_release) begin
        released_q <= released_q + 3'd1;
      end
    end
  end

  assign fifo_release = released_q != done_q;

endmodule
