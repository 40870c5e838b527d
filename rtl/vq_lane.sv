// Lookup lane
//
// A lane is a fixed pipeline that takes one request or table token a cycle and
// never stalls. The context read forms the key at E2, which goes to the shared
// range cache and into an eleven-level tree search (five levels of flip-flops,
// then one SRAM level a cycle), and the descriptor of the best node is checked
// at E16. The completion queue puts the cache and search results back into
// request order, and denied responses feed the lane's fault record queue.
module vq_lane #(parameter int SLOT = 0) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic in_ready,
  input logic in_valid,
  input logic [127:0] in_data,
  input logic in_slot,
  input logic tok_valid,
  input vq_pkg::token_t tok,
  output logic cache_key_valid,
  output logic [59:0] cache_key,
  output logic cache_write,
  output logic cache_tok_valid,
  output vq_pkg::token_t cache_tok,
  input logic cache_hit,
  input logic cache_allow,
  input logic [11:0] cache_key_id,
  input logic [3:0] cache_attributes,
  output logic rsp_valid,
  output logic [31:0] rsp_data,
  output logic rsp_slot,
  output logic rec_valid,
  output logic [127:0] rec_data,
  input logic rec_ready,
  output logic drop_valid,
  output logic [5:0] drop_queue,
  output logic busy
);

  import vq_pkg::*;

  logic input_request;
  logic input_context_token;
  logic input_cache_token;
  logic input_node_token;
  logic input_control_token;
  logic [127:0] input_word;
  logic [11:0] input_index;
  logic [1:0] context_ce;
  logic context_we;
  logic [7:0] context_addr;
  logic [31:0] context_wdata;
  logic [31:0] context_rdata0;
  logic [31:0] context_rdata1;
  tree_valid_t entry_valid;
  tree_state_t entry_state;
  request_record_t entry_record;
  tree_valid_t tree_valid [TREE_LEVELS];
  tree_state_t tree_state [TREE_LEVELS];
  logic [TREE_LEVELS-1:0] tree_take;
  logic [TREE_LEVELS-1:0] tree_equal;
  logic [0:0] level5_ce;
  logic level5_we;
  logic [6:0] level5_addr;
  logic [63:0] level5_wdata;
  logic [0:0][63:0] level5_rdata;
  logic [0:0] level6_ce;
  logic level6_we;
  logic [6:0] level6_addr;
  logic [63:0] level6_wdata;
  logic [0:0][63:0] level6_rdata;
  logic [0:0] level7_ce;
  logic level7_we;
  logic [6:0] level7_addr;
  logic [63:0] level7_wdata;
  logic [0:0][63:0] level7_rdata;
  logic [0:0] level8_ce;
  logic level8_we;
  logic [7:0] level8_addr;
  logic [63:0] level8_wdata;
  logic [0:0][63:0] level8_rdata;
  logic [1:0] level9_ce;
  logic level9_we;
  logic [7:0] level9_addr;
  logic [63:0] level9_wdata;
  logic [1:0][63:0] level9_rdata;
  logic [3:0] level10_ce;
  logic level10_we;
  logic [7:0] level10_addr;
  logic [63:0] level10_wdata;
  logic [3:0][63:0] level10_rdata;
  logic [7:0] descriptor_ce;
  logic descriptor_we;
  logic [7:0] descriptor_addr;
  logic [63:0] descriptor_wdata;
  logic [7:0][63:0] descriptor_rdata;
  logic descriptor_node_token;
  logic result_valid;
  logic result_covered;
  logic result_permitted;
  logic [11:0] result_key_id;
  logic [3:0] result_attributes;
  logic record_valid;
  request_record_t record;
  logic fault_valid;
  logic [107:0] fault_record;
  logic [TREE_LEVELS-1:0] tree_tokens;

  // Input register (E0)
  vq_lane_input u_input (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_ready(in_ready),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_slot(in_slot),
    .tok_valid(tok_valid),
    .tok(tok),
    .request(input_request),
    .context_token(input_context_token),
    .cache_token(input_cache_token),
    .node_token(input_node_token),
    .control_token(input_control_token),
    .word(input_word),
    .index(input_index)
  );

  // Contexts (E1, E2)
  vq_sram_256x32 u_context_bank0 (
    .clk(clk),
    .ce(context_ce[0]),
    .we(context_we),
    .addr(context_addr),
    .wdata(context_wdata),
    .rdata(context_rdata0)
  );

  vq_sram_256x32 u_context_bank1 (
    .clk(clk),
    .ce(context_ce[1]),
    .we(context_we),
    .addr(context_addr),
    .wdata(context_wdata),
    .rdata(context_rdata1)
  );

  vq_context_stage u_context (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_request(input_request),
    .in_context_token(input_context_token),
    .in_cache_token(input_cache_token),
    .in_node_token(input_node_token),
    .in_control_token(input_control_token),
    .in_word(input_word),
    .in_index(input_index),
    .context_ce(context_ce),
    .context_we(context_we),
    .context_addr(context_addr),
    .context_wdata(context_wdata),
    .context_rdata0(context_rdata0),
    .context_rdata1(context_rdata1),
    .entry_valid(entry_valid),
    .entry_state(entry_state),
    .entry_record(entry_record)
  );

  // Flip-flop tree levels (E2 to E6); a cache hit ends the search at level 4
  for (genvar level = 0; level < FLOP_LEVELS; level++) begin : g_flop_level
    tree_valid_t prev_valid;
    tree_state_t prev_state;
    logic prev_take;
    logic prev_equal;

    if (level == 0) begin : g_root
      assign prev_valid = entry_valid;
      assign prev_state = entry_state;
      assign prev_take = 1'b1;
      assign prev_equal = 1'b0;
    end else begin : g_inner
      assign prev_valid = tree_valid[level-1];
      assign prev_state = tree_state[level-1];
      assign prev_take = tree_take[level-1];
      assign prev_equal = tree_equal[level-1];
    end

    vq_tree_flop_level #(
      .LEVEL(level)
    ) u_tree_level (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .prev_valid(prev_valid),
      .prev_state(prev_state),
      .prev_take(prev_take),
      .prev_equal(prev_equal),
      .drop(level == FLOP_LEVELS - 1 ? cache_hit : 1'b0),
      .valid(tree_valid[level]),
      .state(tree_state[level]),
      .take(tree_take[level]),
      .equal(tree_equal[level])
    );
  end

  // Range cache key and token (E2)
  assign cache_key_valid = tree_valid[0].request;
  assign cache_key = tree_state[0].word[59:0];
  assign cache_write = tree_state[0].word[60];
  assign cache_tok_valid = tree_valid[0].cache_token;
  assign cache_tok.kind = TOK_CACHE;
  assign cache_tok.index = {1'b0, tree_state[0].best};
  assign cache_tok.payload = tree_state[0].word;

  // Tree level 5 (E7)
  vq_sram_128x64 u_level5 (
    .clk(clk),
    .ce(level5_ce[0]),
    .we(level5_we),
    .addr(level5_addr),
    .wdata(level5_wdata),
    .rdata(level5_rdata[0])
  );

  vq_tree_sram_level #(
    .LEVEL(5),
    .BANKS(1),
    .ADDRESS_BITS(7)
  ) u_tree_level5 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .prev_valid(tree_valid[4]),
    .prev_state(tree_state[4]),
    .prev_take(tree_take[4]),
    .prev_equal(tree_equal[4]),
    .sram_ce(level5_ce),
    .sram_we(level5_we),
    .sram_addr(level5_addr),
    .sram_wdata(level5_wdata),
    .sram_rdata(level5_rdata),
    .valid(tree_valid[5]),
    .state(tree_state[5]),
    .take(tree_take[5]),
    .equal(tree_equal[5])
  );

  // Tree level 6 (E8)
  vq_sram_128x64 u_level6 (
    .clk(clk),
    .ce(level6_ce[0]),
    .we(level6_we),
    .addr(level6_addr),
    .wdata(level6_wdata),
    .rdata(level6_rdata[0])
  );

  vq_tree_sram_level #(
    .LEVEL(6),
    .BANKS(1),
    .ADDRESS_BITS(7)
  ) u_tree_level6 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .prev_valid(tree_valid[5]),
    .prev_state(tree_state[5]),
    .prev_take(tree_take[5]),
    .prev_equal(tree_equal[5]),
    .sram_ce(level6_ce),
    .sram_we(level6_we),
    .sram_addr(level6_addr),
    .sram_wdata(level6_wdata),
    .sram_rdata(level6_rdata),
    .valid(tree_valid[6]),
    .state(tree_state[6]),
    .take(tree_take[6]),
    .equal(tree_equal[6])
  );

  // Tree level 7 (E9)
  vq_sram_128x64 u_level7 (
    .clk(clk),
    .ce(level7_ce[0]),
    .we(level7_we),
    .addr(level7_addr),
    .wdata(level7_wdata),
    .rdata(level7_rdata[0])
  );

  vq_tree_sram_level #(
    .LEVEL(7),
    .BANKS(1),
    .ADDRESS_BITS(7)
  ) u_tree_level7 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .prev_valid(tree_valid[6]),
    .prev_state(tree_state[6]),
    .prev_take(tree_take[6]),
    .prev_equal(tree_equal[6]),
    .sram_ce(level7_ce),
    .sram_we(level7_we),
    .sram_addr(level7_addr),
    .sram_wdata(level7_wdata),
    .sram_rdata(level7_rdata),
    .valid(tree_valid[7]),
    .state(tree_state[7]),
    .take(tree_take[7]),
    .equal(tree_equal[7])
  );

  // Tree level 8 (E10)
  vq_sram_256x64 u_level8 (
    .clk(clk),
    .ce(level8_ce[0]),
    .we(level8_we),
    .addr(level8_addr),
    .wdata(level8_wdata),
    .rdata(level8_rdata[0])
  );

  vq_tree_sram_level #(
    .LEVEL(8),
    .BANKS(1),
    .ADDRESS_BITS(8)
  ) u_tree_level8 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .prev_valid(tree_valid[7]),
    .prev_state(tree_state[7]),
    .prev_take(tree_take[7]),
    .prev_equal(tree_equal[7]),
    .sram_ce(level8_ce),
    .sram_we(level8_we),
    .sram_addr(level8_addr),
    .sram_wdata(level8_wdata),
    .sram_rdata(level8_rdata),
    .valid(tree_valid[8]),
    .state(tree_state[8]),
    .take(tree_take[8]),
    .equal(tree_equal[8])
  );

  // Tree level 9 (E11)
  vq_sram_256x64 u_level9_bank0 (
    .clk(clk),
    .ce(level9_ce[0]),
    .we(level9_we),
    .addr(level9_addr),
    .wdata(level9_wdata),
    .rdata(level9_rdata[0])
  );

  vq_sram_256x64 u_level9_bank1 (
    .clk(clk),
    .ce(level9_ce[1]),
    .we(level9_we),
    .addr(level9_addr),
    .wdata(level9_wdata),
    .rdata(level9_rdata[1])
  );

  vq_tree_sram_level #(
    .LEVEL(9),
    .BANKS(2),
    .ADDRESS_BITS(8)
  ) u_tree_level9 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .prev_valid(tree_valid[8]),
    .prev_state(tree_state[8]),
    .prev_take(tree_take[8]),
    .prev_equal(tree_equal[8]),
    .sram_ce(level9_ce),
    .sram_we(level9_we),
    .sram_addr(level9_addr),
    .sram_wdata(level9_wdata),
    .sram_rdata(level9_rdata),
    .valid(tree_valid[9]),
    .state(tree_state[9]),
    .take(tree_take[9]),
    .equal(tree_equal[9])
  );

  // Tree level 10 (E12)
  vq_sram_256x64 u_level10_bank0 (
    .clk(clk),
    .ce(level10_ce[0]),
    .we(level10_we),
    .addr(level10_addr),
    .wdata(level10_wdata),
    .rdata(level10_rdata[0])
  );

  vq_sram_256x64 u_level10_bank1 (
    .clk(clk),
    .ce(level10_ce[1]),
    .we(level10_we),
    .addr(level10_addr),
    .wdata(level10_wdata),
    .rdata(level10_rdata[1])
  );

  vq_sram_256x64 u_level10_bank2 (
    .clk(clk),
    .ce(level10_ce[2]),
    .we(level10_we),
    .addr(level10_addr),
    .wdata(level10_wdata),
    .rdata(level10_rdata[2])
  );

  vq_sram_256x64 u_level10_bank3 (
    .clk(clk),
    .ce(level10_ce[3]),
    .we(level10_we),
    .addr(level10_addr),
    .wdata(level10_wdata),
    .rdata(level10_rdata[3])
  );

  vq_tree_sram_level #(
    .LEVEL(10),
    .BANKS(4),
    .ADDRESS_BITS(8)
  ) u_tree_level10 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .prev_valid(tree_valid[9]),
    .prev_state(tree_state[9]),
    .prev_take(tree_take[9]),
    .prev_equal(tree_equal[9]),
    .sram_ce(level10_ce),
    .sram_we(level10_we),
    .sram_addr(level10_addr),
    .sram_wdata(level10_wdata),
    .sram_rdata(level10_rdata),
    .valid(tree_valid[10]),
    .state(tree_state[10]),
    .take(tree_take[10]),
    .equal(tree_equal[10])
  );

  // Descriptors (E13 to E16)
  vq_sram_256x64 u_descriptor_bank0 (
    .clk(clk),
    .ce(descriptor_ce[0]),
    .we(descriptor_we),
    .addr(descriptor_addr),
    .wdata(descriptor_wdata),
    .rdata(descriptor_rdata[0])
  );

  vq_sram_256x64 u_descriptor_bank1 (
    .clk(clk),
    .ce(descriptor_ce[1]),
    .we(descriptor_we),
    .addr(descriptor_addr),
    .wdata(descriptor_wdata),
    .rdata(descriptor_rdata[1])
  );

  vq_sram_256x64 u_descriptor_bank2 (
    .clk(clk),
    .ce(descriptor_ce[2]),
    .we(descriptor_we),
    .addr(descriptor_addr),
    .wdata(descriptor_wdata),
    .rdata(descriptor_rdata[2])
  );

  vq_sram_256x64 u_descriptor_bank3 (
    .clk(clk),
    .ce(descriptor_ce[3]),
    .we(descriptor_we),
    .addr(descriptor_addr),
    .wdata(descriptor_wdata),
    .rdata(descriptor_rdata[3])
  );

  vq_sram_256x64 u_descriptor_bank4 (
    .clk(clk),
    .ce(descriptor_ce[4]),
    .we(descriptor_we),
    .addr(descriptor_addr),
    .wdata(descriptor_wdata),
    .rdata(descriptor_rdata[4])
  );

  vq_sram_256x64 u_descriptor_bank5 (
    .clk(clk),
    .ce(descriptor_ce[5]),
    .we(descriptor_we),
    .addr(descriptor_addr),
    .wdata(descriptor_wdata),
    .rdata(descriptor_rdata[5])
  );

  vq_sram_256x64 u_descriptor_bank6 (
    .clk(clk),
    .ce(descriptor_ce[6]),
    .we(descriptor_we),
    .addr(descriptor_addr),
    .wdata(descriptor_wdata),
    .rdata(descriptor_rdata[6])
  );

  vq_sram_256x64 u_descriptor_bank7 (
    .clk(clk),
    .ce(descriptor_ce[7]),
    .we(descriptor_we),
    .addr(descriptor_addr),
    .wdata(descriptor_wdata),
    .rdata(descriptor_rdata[7])
  );

  vq_descriptor_stage u_descriptor (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .prev_valid(tree_valid[TREE_LEVELS-1]),
    .prev_state(tree_state[TREE_LEVELS-1]),
    .prev_take(tree_take[TREE_LEVELS-1]),
    .prev_equal(tree_equal[TREE_LEVELS-1]),
    .sram_ce(descriptor_ce),
    .sram_we(descriptor_we),
    .sram_addr(descriptor_addr),
    .sram_wdata(descriptor_wdata),
    .sram_rdata(descriptor_rdata),
    .node_token(descriptor_node_token),
    .result_valid(result_valid),
    .result_covered(result_covered),
    .result_permitted(result_permitted),
    .result_key_id(result_key_id),
    .result_attributes(result_attributes)
  );

  // Request fields (E2 to E5)
  vq_record_pipe #(
    .STAGES(4)
  ) u_record_pipe (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(entry_valid.request),
    .in_record(entry_record),
    .out_valid(record_valid),
    .out_record(record)
  );

  // Response merge (E6 to E17); the control token leaving level 3 passes E6
  vq_completion_queue #(
    .LANE(SLOT)
  ) u_completion (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .control_token(tree_valid[3].control_token),
    .control_enable(tree_state[3].word[0]),
    .entry_valid(record_valid),
    .entry_record(record),
    .cache_hit(cache_hit),
    .cache_allow(cache_allow),
    .cache_key_id(cache_key_id),
    .cache_attributes(cache_attributes),
    .result_valid(result_valid),
    .result_covered(result_covered),
    .result_permitted(result_permitted),
    .result_key_id(result_key_id),
    .result_attributes(result_attributes),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_slot(rsp_slot),
    .fault_valid(fault_valid),
    .fault_record(fault_record)
  );

  // Fault records
  vq_fault_record_queue u_fault_records (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(fault_valid),
    .record(fault_record),
    .rec_ready(rec_ready),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .drop_valid(drop_valid),
    .drop_queue(drop_queue)
  );

  // Busy; registered so that it can cross to the bus clock, and set by the
  // token entering at this edge
  for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_tree_tokens
    assign tree_tokens[level] = tree_valid[level].cache_token | tree_valid[level].node_token | tree_valid[level].control_token;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= tok_valid | input_context_token | input_cache_token | input_node_token | input_control_token | entry_valid.cache_token | entry_valid.node_token | entry_valid.control_token | (|tree_tokens) | descriptor_node_token;
    end
  end

endmodule
