// Tree step: the stage register of one tree level
//
// The register takes the search one level down. The previous level's compare
// result (take) becomes the low bit of the node visited here and goes into no
// other register, and the outcome of the level before that updates the best
// node. The step also decides, a cycle ahead of the compare, which storage a
// request reads on this level and whether a node token writes it, and keeps
// this level's copy of the tree depth.
module vq_tree_step #(
  parameter int LEVEL = 0,
  parameter int BANKS = 1
) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input vq_pkg::tree_valid_t prev_valid,
  input vq_pkg::tree_state_t prev_state,
  input logic prev_take,
  input logic prev_equal,
  input logic drop,
  output vq_pkg::tree_valid_t valid,
  output vq_pkg::tree_state_t state,
  output logic [10:0] row,
  output logic read,
  output logic write
);

  import vq_pkg::*;

  localparam logic [10:0] ROW_MASK = 11'((1 << LEVEL) - 1);

  logic in_use;
  logic [10:0] visit;
  logic [10:0] bank;
  logic payload_clk;
  tree_valid_t next_valid;
  tree_state_t next_state;

  // Node on this level
  assign visit = {prev_state.node[9:0], prev_take};
  assign row = visit & ROW_MASK;
  assign bank = row >> 8;

  // Storage access
  assign read = prev_valid.request & ~drop & in_use;
  assign write = prev_valid.node_token && (prev_state.best >> LEVEL) == 11'd1;

  // Level in use
  always_ff @(posedge clk) begin
    if (rst) begin
      in_use <= LEVEL == 0;
    end else if (prev_valid.control_token) begin
      in_use <= prev_state.word[7:4] > 4'(LEVEL);
    end
  end

  // Valid bits; a cache token leaves after level 0 and a control token once
  // the last copy of the depth has it
  always_comb begin
    next_valid.request = prev_valid.request & ~drop;
    next_valid.cache_token = prev_valid.cache_token & (LEVEL == 0);
    next_valid.node_token = prev_valid.node_token;
    next_valid.control_token = prev_valid.control_token & (LEVEL < TREE_LEVELS - 1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= next_valid;
    end
  end

  // Next state
  always_comb begin
    next_state = prev_state;
    if (prev_valid.request) begin
      next_state.node = visit;
      next_state.equal = prev_equal;
      if (prev_state.node[0]) begin
        next_state.best = prev_state.node >> 1;
        next_state.same = prev_state.equal;
      end
    end
    for (int b = 0; b < 4; b++) begin
      next_state.select[b] = read && b < BANKS && bank == 11'(b);
    end
    next_state.force_take = prev_valid.node_token && ({1'b0, prev_state.best} >> (LEVEL + 1)) == 12'd1 && prev_state.best[0];
  end

  // Payload
  vq_clock_gate u_payload_gate (
    .clk(clk),
    .enable((|next_valid) | rst),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    state <= next_state;
  end

endmodule
