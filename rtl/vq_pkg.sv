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

endpackage
