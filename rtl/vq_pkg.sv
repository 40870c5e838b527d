package vq_pkg;

  // Token kinds on the core side
  localparam logic [3:0] TOK_CONTEXT = 4'd1;
  localparam logic [3:0] TOK_CACHE = 4'd2;
  localparam logic [3:0] TOK_NODE = 4'd3;
  localparam logic [3:0] TOK_QUEUE_CONFIG = 4'd4;
  localparam logic [3:0] TOK_QUEUE_HEAD = 4'd5;
  localparam logic [3:0] TOK_QUEUE_STATUS = 4'd6;
  localparam logic [3:0] TOK_CONTROL = 4'd7;

  // Request slot fields
  localparam int REQ_ADDR_LSB = 0;
  localparam int REQ_RID_LSB = 64;
  localparam int REQ_CTX_LSB = 80;
  localparam int REQ_TAG_LSB = 89;
  localparam int REQ_WRITE_BIT = 97;

  // Deny causes
  localparam logic [2:0] CAUSE_NONE = 3'd0;
  localparam logic [2:0] CAUSE_DISABLED = 3'd1;
  localparam logic [2:0] CAUSE_ADDRESS = 3'd2;
  localparam logic [2:0] CAUSE_CONTEXT = 3'd3;
  localparam logic [2:0] CAUSE_NO_RANGE = 3'd4;
  localparam logic [2:0] CAUSE_PERMISSION = 3'd5;

  // Pipeline latencies in core_clk edges after acceptance
  localparam int HIT_LATENCY = 6;
  localparam int MISS_LATENCY = 17;

  typedef struct packed {
    logic [3:0] kind;
    logic [11:0] index;
    logic [127:0] payload;
  } token_t;

  // Lane tree search
  localparam int TREE_LEVELS = 11;
  localparam int FLOP_LEVELS = 5;

  // What a tree stage holds
  typedef struct packed {
    logic request;
    logic cache_token;
    logic node_token;
    logic control_token;
  } tree_valid_t;

  // A request keeps its key in word[59:0] and its access type in word[60],
  // and a token keeps its payload in word. The previous level's outcome is
  // node[0] and equal, and best and same leave it out until the next step
  // takes it in, which keeps the compare result off all but one register.
  // A node token keeps its parent's index in node and its own index in best.
  // Its low index bit reaches the address of the level that owns it through
  // the compare, as a request's does.
  typedef struct packed {
    logic [127:0] word;
    logic [10:0] node;
    logic [10:0] best;
    logic same;
    logic equal;
    logic [3:0] select;
    logic force_take;
  } tree_state_t;

  // Request fields kept for the response and the fault record
  typedef struct packed {
    logic fault_enable;
    logic [5:0] fault_queue;
    logic context_valid;
    logic slot;
    logic [97:0] request;
  } request_record_t;

endpackage
