// Tree level held in SRAM (levels 5 to 10)
//
// The step presents the node's row to the level's macros at E(LEVEL+2). Only
// the low address bit comes from the previous level's compare, and the bank
// enables and the rest of the row were known a cycle earlier. In the next
// cycle the read data is picked from the bank selected at the step and
// compared with the key, and the result is the next level's low address bit,
// a path that must hold nothing else.
module vq_tree_sram_level #(
  parameter int LEVEL = 5,
  parameter int BANKS = 1,
  parameter int ADDRESS_BITS = 7
) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input vq_pkg::tree_valid_t prev_valid,
  input vq_pkg::tree_state_t prev_state,
  input logic prev_take,
  input logic prev_equal,
  output logic [BANKS-1:0] sram_ce,
  output logic sram_we,
  output logic [ADDRESS_BITS-1:0] sram_addr,
  output logic [63:0] sram_wdata,
  input logic [BANKS-1:0][63:0] sram_rdata,
  output vq_pkg::tree_valid_t valid,
  output vq_pkg::tree_state_t state,
  output logic take,
  output logic equal
);

  import vq_pkg::*;

  localparam logic [10:0] ROW_MASK = 11'((1 << LEVEL) - 1);

  logic [10:0] row;
  logic read;
  logic write;
  logic [10:0] bank;
  logic selected_valid;
  logic [59:0] selected_key;

  vq_tree_step #(
    .LEVEL(LEVEL),
    .BANKS(BANKS)
  ) u_step (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .prev_valid(prev_valid),
    .prev_state(prev_state),
    .prev_take(prev_take),
    .prev_equal(prev_equal),
    .drop(1'b0),
    .valid(valid),
    .state(state),
    .row(row),
    .read(read),
    .write(write)
  );

  // Macro inputs
  assign bank = row >> 8;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign sram_ce[b] = (read | write) && bank == 11'(b);
  end

  assign sram_we = write;
  assign sram_addr = row[ADDRESS_BITS-1:0];
  assign sram_wdata = {3'd0, prev_state.word[60:0]};

  // Bank select; a node token selects no bank and forces take
  always_comb begin
    selected_valid = state.force_take;
    selected_key = '0;
    for (int b = 0; b < BANKS; b++) begin
      selected_valid = selected_valid | (state.select[b] & sram_rdata[b][60]);
      selected_key = selected_key | ({60{state.select[b]}} & sram_rdata[b][59:0]);
    end
  end

  // Compare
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
      assert (!write || row == (prev_state.best & ROW_MASK)) else $error("tree level %0d: token %0d at row %0d", LEVEL, prev_state.best, row);
    end
  end
`endif

endmodule
