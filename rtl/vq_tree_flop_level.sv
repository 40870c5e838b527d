// Tree level held in flip-flops (levels 0 to 4)
//
// The level's 2**LEVEL nodes are flip-flops, each behind its own clock gate,
// and core reset clears their valid bits. A node token writes its node as it
// enters the level. In the next cycle the node on the request's path is
// compared with the key, and the result goes to the next level's step.
module vq_tree_flop_level #(
  parameter int LEVEL = 0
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
  output logic take,
  output logic equal
);

  import vq_pkg::*;

  localparam int NODES = 1 << LEVEL;
  localparam logic [10:0] ROW_MASK = 11'(NODES - 1);

  logic [10:0] row;
  logic read;
  logic write;
  logic [10:0] write_row;
  logic [NODES-1:0] node_valid;
  logic [59:0] node_key [NODES];
  logic [60:0] visited;
  logic selected_valid;
  logic [59:0] selected_key;

  vq_tree_step #(
    .LEVEL(LEVEL),
    .BANKS(1)
  ) u_step (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .prev_valid(prev_valid),
    .prev_state(prev_state),
    .prev_take(prev_take),
    .prev_equal(prev_equal),
    .drop(drop),
    .valid(valid),
    .state(state),
    .row(row),
    .read(read),
    .write(write)
  );

  // Nodes
  assign write_row = prev_state.best & ROW_MASK;

  for (genvar n = 0; n < NODES; n++) begin : g_node
    logic node_clk;
    logic valid_bit;
    logic [59:0] key;

    vq_clock_gate u_gate (
      .clk(clk),
      .enable((write && write_row == 11'(n)) | rst),
      .test_enable(scan_en),
      .gated_clk(node_clk)
    );

    always_ff @(posedge node_clk) begin
      valid_bit <= prev_state.word[60] & ~rst;
      key <= prev_state.word[59:0];
    end

    assign node_valid[n] = valid_bit;
    assign node_key[n] = key;
  end

  // Node on the path. Levels of more than two nodes register the two children
  // of the parent as the request enters, so that only a 2:1 choice by the
  // previous take stands before the compare.
  if (LEVEL == 0) begin : g_root
    assign visited = {node_valid[0], node_key[0]};
  end else if (LEVEL == 1) begin : g_pair
    assign visited = {node_valid[state.node[0]], node_key[state.node[0]]};
  end else begin : g_children
    logic [LEVEL-2:0] parent_row;
    logic children_clk;
    logic [60:0] left_child;
    logic [60:0] right_child;

    assign parent_row = prev_state.node[LEVEL-2:0];

    vq_clock_gate u_children_gate (
      .clk(clk),
      .enable(read | rst),
      .test_enable(scan_en),
      .gated_clk(children_clk)
    );

    always_ff @(posedge children_clk) begin
      left_child <= {node_valid[{parent_row, 1'b0}], node_key[{parent_row, 1'b0}]};
      right_child <= {node_valid[{parent_row, 1'b1}], node_key[{parent_row, 1'b1}]};
    end

    assign visited = state.node[0] ? right_child : left_child;
  end

  // Compare; a node token forces take so that the next level sees its index
  assign selected_valid = (state.select[0] & visited[60]) | state.force_take;
  assign selected_key = state.select[0] ? visited[59:0] : 60'd0;
  assign take = selected_valid & (selected_key <= state.word[59:0]);
  assign equal = selected_key[59:44] == state.word[59:44];

`ifndef SYNTHESIS
  // The checks start at the end of the first reset, since the
  // power-up state before it is arbitrary.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // A request and a token never share a stage, and a node token's forced
  // take must rebuild its own row
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(read && write)) else $error("tree level %0d: read and write in one cycle", LEVEL);
      assert (!write || row == write_row) else $error("tree level %0d: token row %0d, path row %0d", LEVEL, write_row, row);
    end
  end
`endif

endmodule
