// Context stage: the context read (E1) and the key (E2)
//
// The input register addresses the two context macros, of which only the bank
// named by bit 8 of the context index is enabled, and a context token writes
// its word there at E1. In the next cycle the context word is selected and the
// request's 60-bit key is formed. The key goes to tree level 0, which
// registers it at E2 for the range cache, and the request fields go on
// towards the completion queue.
module vq_context_stage (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic in_request,
  input logic in_context_token,
  input logic in_cache_token,
  input logic in_node_token,
  input logic in_control_token,
  input logic [127:0] in_word,
  input logic [11:0] in_index,
  output logic [1:0] context_ce,
  output logic context_we,
  output logic [7:0] context_addr,
  output logic [31:0] context_wdata,
  input logic [31:0] context_rdata0,
  input logic [31:0] context_rdata1,
  output vq_pkg::tree_valid_t entry_valid,
  output vq_pkg::tree_state_t entry_state,
  output vq_pkg::request_record_t entry_record
);

  import vq_pkg::*;

  logic payload_clk;
  logic [127:0] word;
  logic [11:0] index;
  // Context bits 31:24 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] context_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [59:0] key;

  // Context macros (E1)
  assign context_ce[0] = (in_request | in_context_token) & ~in_index[8];
  assign context_ce[1] = (in_request | in_context_token) & in_index[8];
  assign context_we = in_context_token;
  assign context_addr = in_index[7:0];
  assign context_wdata = in_word[31:0];

  // Stage register; a context token ends here
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid.request <= in_request;
      entry_valid.cache_token <= in_cache_token;
      entry_valid.node_token <= in_node_token;
      entry_valid.control_token <= in_control_token;
    end
  end

  vq_clock_gate u_payload_gate (
    .clk(clk),
    .enable(in_request | in_cache_token | in_node_token | in_control_token | rst),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    word <= in_word;
    index <= in_index;
  end

  // Key
  assign context_word = index[8] ? context_rdata1 : context_rdata0;
  assign key = {context_word[4:1], context_word[16:5], word[55:12]};

  // The search enters the tree at node 0, whose right child is the root, so
  // level 0 takes the root as it would any other node.
  always_comb begin
    entry_state = '0;
    if (entry_valid.request) begin
      entry_state.word[59:0] = key;
      entry_state.word[60] = word[REQ_WRITE_BIT];
    end else begin
      entry_state.word = word;
      entry_state.node = index[11:1];
      entry_state.best = index[10:0];
    end
  end

  // Request fields
  assign entry_record.fault_enable = context_word[23];
  assign entry_record.fault_queue = context_word[22:17];
  assign entry_record.context_valid = context_word[0];
  assign entry_record.slot = word[98];
  assign entry_record.request = word[97:0];

endmodule
