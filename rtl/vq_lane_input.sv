// Lane input register (E0)
module vq_lane_input (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic in_ready,
  input logic in_valid,
  // Request bits 127:98 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [127:0] in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic in_slot,
  input logic tok_valid,
  input vq_pkg::token_t tok,
  output logic request,
  output logic context_token,
  output logic cache_token,
  output logic node_token,
  output logic control_token,
  output logic [127:0] word,
  output logic [11:0] index
);

  import vq_pkg::*;

  logic payload_clk;

  // Valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      context_token <= 1'b0;
      cache_token <= 1'b0;
      node_token <= 1'b0;
      control_token <= 1'b0;
    end else begin
      request <= in_valid;
      context_token <= tok_valid && tok.kind == TOK_CONTEXT;
      cache_token <= tok_valid && tok.kind == TOK_CACHE;
      node_token <= tok_valid && tok.kind == TOK_NODE;
      control_token <= tok_valid && tok.kind == TOK_CONTROL;
    end
  end

  // Payload
  // The word is taken whenever the slot is ready, whether or not a request
  // comes, so the request ports reach their registers through buffers alone.
  vq_clock_gate u_payload_gate (
    .clk(clk),
    .enable(in_ready | tok_valid | rst),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  // A request keeps its slot in word[98] and its context index in index,
  // where a context token has its own, so one path addresses the context
  // macros.
  always_ff @(posedge payload_clk) begin
    if (in_ready) begin
      word <= {29'd0, in_slot, in_data[97:0]};
      index <= {3'd0, in_data[REQ_CTX_LSB +: 9]};
    end else begin
      word <= tok.payload;
      index <= tok.index;
    end
  end

`ifndef SYNTHESIS
  // The checks start at the end of the first reset, since the
  // power-up state before it is arbitrary.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Ready and a token never meet in one cycle
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(in_ready && tok_valid)) else $error("lane input: token while the slot is ready");
    end
  end
`endif

endmodule
