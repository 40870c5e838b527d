// Descriptor stage: best node to search result (E13 to E16)
//
// The best node after level 10 is registered at E13 with its found and
// same-{view, domain} flags, and its index addresses the eight descriptor
// banks at E14 (bank index[10:8], row index[7:0]), where a node token writes
// its descriptor instead. The descriptor is registered at E15 and the limit
// and permission check at E16. A request with no best node of its own view and
// domain reads no descriptor.
module vq_descriptor_stage (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input vq_pkg::tree_valid_t prev_valid,
  // Level 10's bank select and forced take end there
  /* verilator lint_off UNUSEDSIGNAL */
  input vq_pkg::tree_state_t prev_state,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic prev_take,
  input logic prev_equal,
  output logic [7:0] sram_ce,
  output logic sram_we,
  output logic [7:0] sram_addr,
  output logic [63:0] sram_wdata,
  input logic [7:0][63:0] sram_rdata,
  output logic node_token,
  output logic result_valid,
  output logic result_covered,
  output logic result_permitted,
  output logic [11:0] result_key_id,
  output logic [3:0] result_attributes
);

  logic best_request;
  logic [10:0] best_node;
  logic best_take;
  logic best_equal;
  logic [10:0] best_prior;
  logic best_prior_found;
  logic best_prior_same;
  logic [63:0] best_data;
  logic best_clk;
  logic [10:0] best_index;
  logic best_found;
  logic best_same;
  logic [10:0] prior_index;
  logic prior_same;
  logic read;
  logic read_request;
  logic [7:0] read_select_next;
  logic [7:0] read_select;
  logic read_covered;
  logic read_write;
  logic [43:0] read_page;
  logic read_clk;
  logic descriptor_request;
  logic [61:0] descriptor;
  logic [63:0] descriptor_selected;
  logic descriptor_covered;
  logic descriptor_write;
  logic [43:0] descriptor_page;
  logic descriptor_clk;
  logic result_clk;

  // Best node (E13)
  always_ff @(posedge clk) begin
    if (rst) begin
      best_request <= 1'b0;
      node_token <= 1'b0;
    end else begin
      best_request <= prev_valid.request;
      node_token <= prev_valid.node_token;
    end
  end

  vq_clock_gate u_best_gate (
    .clk(clk),
    .enable(prev_valid.request | prev_valid.node_token | rst),
    .test_enable(scan_en),
    .gated_clk(best_clk)
  );

  // As at the steps, level 10's take is resolved a cycle late. A request
  // keeps its access type and page in best_data, a node token its index in
  // best_prior and its descriptor in best_data.
  always_ff @(posedge best_clk) begin
    best_node <= prev_state.node;
    best_take <= prev_valid.request & prev_take;
    best_equal <= prev_equal;
    best_prior <= prior_index;
    best_prior_found <= prior_index != 11'd0;
    best_prior_same <= prior_same;
    if (prev_valid.request) begin
      best_data <= {19'd0, prev_state.word[60], prev_state.word[43:0]};
    end else begin
      best_data <= prev_state.word[127:64];
    end
  end

  always_comb begin
    prior_index = prev_state.best;
    prior_same = prev_state.same;
    if (prev_valid.request && prev_state.node[0]) begin
      prior_index = prev_state.node >> 1;
      prior_same = prev_state.equal;
    end
  end

  assign best_index = best_take ? best_node : best_prior;
  assign best_found = best_take | best_prior_found;
  assign best_same = best_take ? best_equal : best_prior_same;

  // Descriptor banks (E14)
  assign read = best_request & best_found & best_same;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign sram_ce[b] = (read | node_token) && best_index[10:8] == 3'(b);
    assign read_select_next[b] = read && best_index[10:8] == 3'(b);
  end

  assign sram_we = node_token;
  assign sram_addr = best_index[7:0];
  assign sram_wdata = best_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_request <= 1'b0;
    end else begin
      read_request <= best_request;
    end
  end

  vq_clock_gate u_read_gate (
    .clk(clk),
    .enable(best_request | rst),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_select <= read_select_next;
    read_covered <= best_found & best_same;
    read_write <= best_data[44];
    read_page <= best_data[43:0];
  end

  // Descriptor (E15)
  always_comb begin
    descriptor_selected = '0;
    for (int b = 0; b < 8; b++) begin
      descriptor_selected = descriptor_selected | ({64{read_select[b]}} & sram_rdata[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      descriptor_request <= 1'b0;
    end else begin
      descriptor_request <= read_request;
    end
  end

  vq_clock_gate u_descriptor_gate (
    .clk(clk),
    .enable(read_request | rst),
    .test_enable(scan_en),
    .gated_clk(descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor <= descriptor_selected[61:0];
    descriptor_covered <= read_covered;
    descriptor_write <= read_write;
    descriptor_page <= read_page;
  end

  // Limit and permission check (E16)
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= descriptor_request;
    end
  end

  vq_clock_gate u_result_gate (
    .clk(clk),
    .enable(descriptor_request | rst),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_covered <= descriptor_covered & (descriptor_page <= descriptor[43:0]);
    result_permitted <= descriptor_write ? descriptor[45] : descriptor[44];
    result_key_id <= descriptor[57:46];
    result_attributes <= descriptor[61:58];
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

  // Cache and control tokens end before level 10
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!prev_valid.cache_token && !prev_valid.control_token) else $error("descriptor stage: token of a kind it does not take");
    end
  end
`endif

endmodule
