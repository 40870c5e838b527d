// Lane fault record queue
//
// Four records wait here for the fault router, which takes the head when it
// raises rec_ready. The queue shifts towards entry 0 on every take, so the
// head leaves from a register. A record that finds the queue full, with no
// record leaving at the same edge, is dropped, and drop_valid and drop_queue
// report it for one cycle so that the router can count it.
module vq_fault_record_queue (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic push,
  input logic [107:0] record,
  input logic rec_ready,
  output logic rec_valid,
  output logic [127:0] rec_data,
  output logic drop_valid,
  output logic [5:0] drop_queue
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] fill;
  logic [107:0] entries [DEPTH];
  logic pop;
  logic accept;
  logic drop;
  logic drop_clk;

  assign pop = valid[0] & rec_ready;
  assign accept = push & (~valid[DEPTH-1] | pop);
  assign drop = push & valid[DEPTH-1] & ~pop;

  // Entries left after the take, and the first free one
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic above;
    logic entry_clk;
    logic [107:0] entry;

    if (e == DEPTH - 1) begin : g_top
      assign above = 1'b0;
    end else begin : g_below
      assign above = valid[e+1];
    end

    assign kept[e] = pop ? above : valid[e];

    if (e == 0) begin : g_first
      assign fill[e] = accept & ~kept[e];
    end else begin : g_next
      assign fill[e] = accept & ~kept[e] & kept[e-1];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[e] <= 1'b0;
      end else begin
        valid[e] <= kept[e] | fill[e];
      end
    end

    vq_clock_gate u_gate (
      .clk(clk),
      .enable(fill[e] | (pop & above) | rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    if (e == DEPTH - 1) begin : g_top_data
      always_ff @(posedge entry_clk) begin
        entry <= record;
      end
    end else begin : g_below_data
      always_ff @(posedge entry_clk) begin
        entry <= fill[e] ? record : entries[e+1];
      end
    end

    assign entries[e] = entry;
  end

  // Head; the router fills in the phase bit (108)
  assign rec_valid = valid[0];
  assign rec_data = {20'd0, entries[0]};

  // Drop report
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= drop;
    end
  end

  vq_clock_gate u_drop_gate (
    .clk(clk),
    .enable(drop | rst),
    .test_enable(scan_en),
    .gated_clk(drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    drop_queue <= record[107:102];
  end

endmodule
