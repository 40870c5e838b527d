// Completion queue: in-order response merge
//
// Every request enters at E6 with its cache result and the request fields that
// a fault record needs, and a hit with nothing older in flight goes straight
// to the response register. A hit at the head leaves at once, and a miss at
// the head waits for its search result, which arrives at E17 in request order.
// Only misses are searched beyond level 4, so every result belongs to the miss
// at the head.
module vq_completion_queue #(
  parameter int LANE = 0
) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic control_token,
  input logic control_enable,
  input logic entry_valid,
  input vq_pkg::request_record_t entry_record,
  input logic cache_hit,
  input logic cache_allow,
  input logic [11:0] cache_key_id,
  input logic [3:0] cache_attributes,
  input logic result_valid,
  input logic result_covered,
  input logic result_permitted,
  input logic [11:0] result_key_id,
  input logic [3:0] result_attributes,
  output logic rsp_valid,
  output logic [31:0] rsp_data,
  output logic rsp_slot,
  output logic fault_valid,
  output logic [107:0] fault_record
);

  import vq_pkg::*;

  localparam int DEPTH = MISS_LATENCY - HIT_LATENCY + 1;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  // A miss keeps the cause found before the search, or none
  typedef struct packed {
    logic hit;
    logic [2:0] cause;
    logic [11:0] key_id;
    logic [3:0] attributes;
    logic report;
    logic [5:0] fault_queue;
    logic slot;
    logic [97:0] request;
  } entry_t;

  logic enable;
  logic hit;
  entry_t incoming;
  entry_t entries [DEPTH];
  entry_t head;
  entry_t leaving;
  logic leave;
  logic push;
  logic pop;
  logic [POINTER_BITS-1:0] head_pointer;
  logic [POINTER_BITS-1:0] tail_pointer;
  logic [COUNT_BITS-1:0] count;
  logic response_clk;

  // This stage's copy of the enable bit
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
    end else if (control_token) begin
      enable <= control_enable;
    end
  end

  // Entry at E6
  assign hit = entry_valid & cache_hit;

  always_comb begin
    incoming.hit = hit;
    incoming.key_id = '0;
    incoming.attributes = '0;
    incoming.report = enable & entry_record.fault_enable;
    incoming.fault_queue = entry_record.fault_queue;
    incoming.slot = entry_record.slot;
    incoming.request = entry_record.request;
    if (!enable) begin
      incoming.cause = CAUSE_DISABLED;
    end else if (entry_record.request[63:56] != 8'd0) begin
      incoming.cause = CAUSE_ADDRESS;
    end else if (!entry_record.context_valid) begin
      incoming.cause = CAUSE_CONTEXT;
    end else if (hit && !cache_allow) begin
      incoming.cause = CAUSE_PERMISSION;
    end else begin
      incoming.cause = CAUSE_NONE;
      if (hit) begin
        incoming.key_id = cache_key_id;
        incoming.attributes = cache_attributes;
      end
    end
  end

  // Leaving entry
  always_comb begin
    head = entries[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (head_pointer == POINTER_BITS'(e)) begin
        head = entries[e];
      end
    end
  end

  always_comb begin
    leave = 1'b0;
    push = entry_valid;
    leaving = head;
    if (count != '0) begin
      leave = head.hit | result_valid;
    end else if (hit) begin
      leave = 1'b1;
      push = 1'b0;
      leaving = incoming;
    end
    if (!leaving.hit && leaving.cause == CAUSE_NONE) begin
      if (!result_covered) begin
        leaving.cause = CAUSE_NO_RANGE;
      end else if (!result_permitted) begin
        leaving.cause = CAUSE_PERMISSION;
      end else begin
        leaving.key_id = result_key_id;
        leaving.attributes = result_attributes;
      end
    end
  end

  assign pop = leave && count != '0;

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head_pointer <= '0;
      tail_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail_pointer <= tail_pointer == LAST ? '0 : tail_pointer + 1'b1;
      end
      if (pop) begin
        head_pointer <= head_pointer == LAST ? '0 : head_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    entry_t entry;

    vq_clock_gate u_gate (
      .clk(clk),
      .enable((push && tail_pointer == POINTER_BITS'(e)) | rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign entries[e] = entry;
  end

  // Response register
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= leave;
    end
  end

  vq_clock_gate u_response_gate (
    .clk(clk),
    .enable(leave | rst),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_data <= {4'd0, leaving.cause, leaving.attributes, leaving.key_id, leaving.cause == CAUSE_NONE, leaving.request[REQ_TAG_LSB +: 8]};
    rsp_slot <= leaving.slot;
  end

  // Fault record, made from the response stream
  assign fault_valid = leave && leaving.cause != CAUSE_NONE && leaving.report;
  assign fault_record = {leaving.fault_queue, leaving.slot, leaving.cause, leaving.request};

`ifndef SYNTHESIS
  // The checks start at the end of the first reset, since the
  // power-up state before it is arbitrary.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // A full queue loses a response, and a search result must find its miss
  // at the head
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(push && !pop && count == COUNT_BITS'(DEPTH))) else $error("lane %0d: completion queue overflow", LANE);
      assert (!(result_valid && (count == '0 || head.hit))) else $error("lane %0d: search result with no miss waiting", LANE);
    end
  end
`endif

endmodule
