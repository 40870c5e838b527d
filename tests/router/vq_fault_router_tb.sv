// Fault router testbench: directed cases and a random run against a queue model
`timescale 1ns/1ps

module vq_fault_router_tb;
  import vq_pkg::*;

  localparam int QUEUES = 64;
  localparam int QUIET_CYCLES = 40;
  localparam int IN_FLIGHT_MAX = 100;
  localparam int MARKER_QUEUE = 63;

  // A lone record at an idle router is decided within this many cycles of the
  // edge that takes it. The specification gives the path (buffer, word 0,
  // word 1, check) but no worst case, so we allow well over twice that path.
  localparam int LOOKUP_MAX = 16;

  // Busy bound
  // A configure or head update owns the queue-word port for its two word
  // writes, one word a cycle, and a status token takes its snapshot in the one
  // cycle in which it is applied. Neither waits for the check, and release 1.1
  // adds no cycle to either. We allow one more cycle for the token register.
  // A token presented in cycle p is then accepted at edge p, written in cycles
  // p+1 and p+2 (snapshot in p+1), and busy is low from cycle p+3 (p+2 for
  // status). This is the router's part of the interface's figure of at most
  // five busy STATUS reads after a queue token or a QSEL write.
  localparam int BUSY_WORDS = 3;
  localparam int BUSY_STATUS = 2;
  // With a snapshot pending, the acknowledge passes the router's two-flop
  // synchroniser before the next snapshot may be taken.
  localparam int BUSY_AFTER_ACK = 4;
  // A configure that finds a record on the fault write channel is held until
  // that record's handshake at edge h, so its two word writes fall in cycles
  // h+1 and h+2 at the earliest and busy must be low from cycle h+3. The
  // token is already in its register by then, so no cycle is added for it.
  localparam int BUSY_AFTER_HANDSHAKE = 3;
  // Cycles for which a held configure is watched with flt_ready low
  localparam int HOLD_CYCLES = 30;

  // Ports
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [1:0] rec_valid = '0;
  logic [1:0][127:0] rec_data = '0;
  logic [1:0] rec_ready;
  logic [1:0] drop_valid = '0;
  logic [1:0][5:0] drop_queue = '0;
  logic tok_valid = 1'b0;
  token_t tok = '0;
  logic tok_ready;
  logic busy;
  logic flt_valid;
  logic [191:0] flt_data;
  logic flt_ready = 1'b1;
  logic [34:0] snap_data;
  logic snap_toggle;
  logic snap_ack;

  vq_fault_router dut (
    .clk, .rst, .scan_en(1'b0),
    .rec_valid, .rec_data, .rec_ready, .drop_valid, .drop_queue,
    .tok_valid, .tok, .tok_ready, .busy,
    .flt_valid, .flt_data, .flt_ready,
    .snap_data, .snap_toggle, .snap_ack
  );

  // Clock and cycle count
  // Cycle n ends at edge n. Inputs change 1 ns after an edge and outputs are
  // sampled at the falling edge, so every value seen belongs to one cycle.
  always #5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic tick(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // Run options and verdict
  string test_name;
  int seed;
  int watchdog_cycles;
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $error("cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // Snapshot acknowledge
  // The hclk side returns the toggle after ack_delay cycles.
  int ack_delay = 3;
  logic [63:0] toggle_history = '0;
  always @(posedge clk) begin
    if (rst) toggle_history <= '0;
    else toggle_history <= {toggle_history[62:0], snap_toggle === 1'b1};
  end
  assign snap_ack = toggle_history[ack_delay - 1];

  // Lane queues
  logic [127:0] lane_fifo [2][$];

  always @(posedge clk) begin
    #0.5;
    drop_valid = '0;
  end

  always @(posedge clk) begin
    #2;
    for (int lane = 0; lane < 2; lane++) begin
      rec_valid[lane] = lane_fifo[lane].size() > 0;
      rec_data[lane] = rec_valid[lane] ? lane_fifo[lane][0] : '0;
    end
  end

  int record_serial = 0;

  function automatic logic [127:0] make_record(input int queue);
    logic [127:0] record = '0;
    record_serial++;
    record[63:0] = {$urandom(), record_serial};
    record[79:64] = 16'($urandom());
    record[88:80] = 9'($urandom());
    record[96:89] = 8'($urandom());
    record[97] = 1'($urandom());
    record[100:98] = 3'($urandom_range(1, 5));
    record[101] = 1'($urandom());
    record[107:102] = 6'(queue);
    return record;
  endfunction

  // Queue model
  typedef struct {
    logic [63:0] base;
    int size;
    int head;
    int tail;
    bit phase;
    bit configured;
    bit overflow;
    int drops;
  } queue_t;

  queue_t model [QUEUES];

  function automatic logic [127:0] words(input logic [63:0] base, input int size, input int head);
    return {44'h0, 4'(size), 16'(head), base};
  endfunction

  function automatic queue_t with_words(input queue_t state, input logic [127:0] payload);
    state.base = payload[63:0];
    state.head = payload[79:64];
    state.size = payload[83:80];
    return state;
  endfunction

  function automatic queue_t configured_with(input queue_t state, input logic [127:0] payload);
    state = with_words(state, payload);
    state.configured = 1;
    state.tail = 0;
    state.phase = 1;
    state.overflow = 0;
    state.drops = 0;
    return state;
  endfunction

  function automatic queue_t dropped(input queue_t state, input int count);
    state.drops = state.drops + count > 'hFFFF ? 'hFFFF : state.drops + count;
    if (count != 0) state.overflow = 1;
    return state;
  endfunction

  function automatic bit full_of(input queue_t state);
    return (state.tail + 1) % (1 << state.size) == state.head;
  endfunction

  function automatic logic [63:0] entry_of(input queue_t state);
    return (state.base & ~64'hF) + 64'(state.tail) * 16;
  endfunction

  function automatic queue_t advanced(input queue_t state);
    state.tail = (state.tail + 1) % (1 << state.size);
    if (state.tail == 0) state.phase = ~state.phase;
    return state;
  endfunction

  function automatic logic [34:0] word_of(input queue_t state);
    return {16'(state.drops), state.configured, state.overflow, state.phase, 16'(state.tail)};
  endfunction

  function automatic string describe(input logic [34:0] word);
    return $sformatf("tail %0d phase %0d overflow %0d configured %0d drops 0x%04h",
      word[15:0], word[16], word[17], word[18], word[34:19]);
  endfunction

  function automatic void model_reset();
    for (int queue = 0; queue < QUEUES; queue++) begin
      model[queue].tail = 0;
      model[queue].phase = 0;
      model[queue].configured = 0;
      model[queue].overflow = 0;
      model[queue].drops = 0;
    end
  endfunction

  function automatic logic [191:0] channel_word(input logic [127:0] record, input logic [63:0] address,
                                                input bit phase);
    record[108] = phase;
    return {record, address};
  endfunction

  // Records expected on the channel in buffer order, used by the random test
  typedef struct {
    logic [127:0] record;
    bit send;
    logic [191:0] data;
  } expect_t;

  expect_t expected [$];
  int unresolved [QUEUES];
  bit random_mode = 0;
  int random_sent = 0;
  int random_dropped = 0;

  function automatic void model_take(input logic [127:0] record);
    int queue = record[107:102];
    expect_t item;
    item.record = record;
    item.send = model[queue].configured && !full_of(model[queue]);
    item.data = '0;
    if (item.send) begin
      item.data = channel_word(record, entry_of(model[queue]), model[queue].phase);
      model[queue] = advanced(model[queue]);
    end else begin
      model[queue] = dropped(model[queue], 1);
    end
    expected.push_back(item);
  endfunction

  function automatic void model_sent(input logic [191:0] data);
    while (expected.size() > 0 && !expected[0].send) begin
      unresolved[expected[0].record[107:102]]--;
      random_dropped++;
      void'(expected.pop_front());
    end
    if (expected.size() == 0) begin
      fail($sformatf("record on the channel that the model has dropped (queue %0d, address %h)",
        data[171:166], data[63:0]));
      return;
    end
    if (data !== expected[0].data)
      fail($sformatf("queue %0d written at %h phase %0d, model expects %h phase %0d (record %s)",
        expected[0].record[107:102], data[63:0], data[172], expected[0].data[63:0], expected[0].data[172],
        data[191:64] == expected[0].data[191:64] ? "same" : "differs"));
    unresolved[expected[0].record[107:102]]--;
    random_sent++;
    void'(expected.pop_front());
  endfunction

  // Monitors
  typedef struct {
    int first;
    int cycle;
    logic [191:0] data;
  } write_t;

  write_t write_log [$];
  logic [127:0] taken_log [$];
  int taken_cycle [$];
  int taken_per_queue [QUEUES];
  int order_position = 0;
  int last_lane = -1;
  int channel_first = -1;

  int accept_count = 0;
  int accept_cycle = -1;
  int flip_count = 0;
  int flip_edge = -1;
  logic [34:0] flip_data;
  bit status_open = 0;
  int configure_accept = -1;

  bit was_reset = 1;
  logic prev_flt_valid = 0;
  logic prev_flt_ready = 0;
  logic [191:0] prev_flt_data;
  logic prev_toggle;
  logic prev_ack;
  logic [34:0] prev_snap;

  function automatic void check_order(input logic [191:0] data);
    logic [127:0] seen = data[191:64];
    seen[108] = 0;
    for (int index = order_position; index < taken_log.size(); index++) begin
      if (taken_log[index] == seen) begin
        order_position = index + 1;
        return;
      end
    end
    fail($sformatf("record on the channel is not a later buffered record (request address %h)", seen[63:0]));
  endfunction

  always @(negedge clk) begin
    logic [1:0] taken;
    if (rst) begin
      was_reset = 1;
      order_position = taken_log.size();
      last_lane = -1;
      channel_first = -1;
      status_open = 0;
      configure_accept = -1;
    end else begin
      if ($isunknown({rec_ready, tok_ready, busy, flt_valid, snap_toggle}))
        fail("control output unknown");

      // lane records
      taken = rec_valid & rec_ready;
      if (taken == 2'b11) fail("records of both lanes taken in one cycle");
      else if (rec_valid != 2'b00 && taken == 2'b00) fail("a lane offers a record and none is taken");
      else if (rec_valid == 2'b11 && last_lane >= 0 && taken[last_lane])
        fail($sformatf("lane %0d taken again while both lanes offer", last_lane));
      for (int lane = 0; lane < 2; lane++) begin
        if (taken[lane]) begin
          logic [127:0] record;
          record = lane_fifo[lane].pop_front();
          taken_log.push_back(record);
          taken_cycle.push_back(cycle);
          taken_per_queue[record[107:102]]++;
          last_lane = lane;
          if (random_mode) model_take(record);
        end
      end

      // fault write channel
      if (!was_reset && prev_flt_valid && !prev_flt_ready) begin
        if (!flt_valid) fail("flt_valid fell before its handshake");
        else if (flt_data !== prev_flt_data) fail("flt_data changed while waiting for flt_ready");
      end
      if (flt_valid) begin
        if ($isunknown(flt_data)) fail("flt_data unknown while valid");
        if (flt_data[191:173] != 0) fail("reserved record bits set on the channel");
        if (channel_first < 0) channel_first = cycle;
        // A record already on the channel, or put there at the accepting
        // edge, holds an open configure, so busy must stay high until it has
        // gone.
        if (configure_accept >= 0 && !busy && channel_first <= configure_accept + 1)
          fail($sformatf("busy low with a configure accepted in cycle %0d and a record on the channel since %0d",
            configure_accept, channel_first));
        if (flt_ready) begin
          write_t item;
          item.first = channel_first;
          item.cycle = cycle;
          item.data = flt_data;
          write_log.push_back(item);
          check_order(flt_data);
          if (random_mode) model_sent(flt_data);
          channel_first = -1;
        end
      end

      // snapshot handshake
      if (!was_reset) begin
        if (snap_toggle !== prev_toggle) begin
          if (prev_ack !== prev_toggle) fail("snapshot taken before the previous one was acknowledged");
          if ($isunknown(snap_data)) fail("snapshot unknown");
          flip_count++;
          flip_edge = cycle - 1;
          flip_data = snap_data;
          status_open = 0;
        end else if (snap_data !== prev_snap) begin
          if (prev_ack !== prev_toggle) fail("snapshot changed before it was acknowledged");
          else if (!status_open) fail("snapshot changed with no status token open");
        end
      end
      if (status_open && !busy) fail("busy low while a status token waits for its snapshot");

      // tokens
      if (configure_accept >= 0 && !busy) configure_accept = -1;
      if (tok_valid && tok_ready) begin
        accept_count++;
        accept_cycle = cycle;
        if (tok.kind == TOK_QUEUE_STATUS) status_open = 1;
        if (tok.kind == TOK_QUEUE_CONFIG) configure_accept = cycle;
      end
      was_reset = 0;
    end
    prev_flt_valid = flt_valid;
    prev_flt_ready = flt_ready;
    prev_flt_data = flt_data;
    prev_toggle = snap_toggle;
    prev_ack = snap_ack;
    prev_snap = snap_data;
  end

  // Port trace of 40 cycles, with +trace=FIRST
  int trace_first = -1;
  int trace_last = -1;

  always @(negedge clk) begin
    if (cycle >= trace_first && cycle <= trace_last)
      $display("trace %0d: rst %b rec %b/%b tok %b/%b kind %0d q %0d busy %b drop %b q %0d,%0d %s", cycle, rst,
        rec_valid, rec_ready, tok_valid, tok_ready, tok.kind, tok.index[5:0], busy, drop_valid, drop_queue[0],
        drop_queue[1], $sformatf("flt %b/%b %h ph %b snap %b/%b %s", flt_valid, flt_ready, flt_data[63:0],
        flt_data[172], snap_toggle, snap_ack, describe(snap_data)));
  end

  // Stimulus tasks
  function automatic logic [127:0] push_record(input int lane, input int queue);
    logic [127:0] record = make_record(queue);
    lane_fifo[lane].push_back(record);
    if (random_mode) unresolved[queue]++;
    return record;
  endfunction

  function automatic void pulse_drop(input int lane, input int queue);
    drop_valid[lane] = 1'b1;
    drop_queue[lane] = 6'(queue);
  endfunction

  function automatic void lane_drop(input int lane, input int queue);
    pulse_drop(lane, queue);
    model[queue] = dropped(model[queue], 1);
  endfunction

  function automatic int first_lane();
    return last_lane == 0 ? 1 : 0;
  endfunction

  function automatic int taken_at(input logic [127:0] record);
    for (int index = taken_log.size() - 1; index >= 0; index--)
      if (taken_log[index] == record) return taken_cycle[index];
    return -1;
  endfunction

  task automatic reset_router(input int length = 4);
    rst = 1'b1;
    tok_valid = 1'b0;
    flt_ready = 1'b1;
    lane_fifo[0].delete();
    lane_fifo[1].delete();
    tick(length);
    rst = 1'b0;
    model_reset();
    write_log.delete();
    tick(2);
  endtask

  task automatic settle(input int quiet = QUIET_CYCLES);
    int run = 0;
    flt_ready = 1'b1;
    while (run < quiet) begin
      tick();
      if (lane_fifo[0].size() == 0 && lane_fifo[1].size() == 0 && !flt_valid && !busy && !tok_valid) run++;
      else run = 0;
    end
  endtask

  task automatic wait_valid(input int limit = 300);
    int start = cycle;
    while (!flt_valid && cycle - start < limit) tick();
    if (!flt_valid) fail("no record came on the channel");
  endtask

  task automatic next_write(output write_t item, input int limit = 300);
    int start = cycle;
    while (write_log.size() == 0 && cycle - start < limit) tick();
    if (write_log.size() == 0) begin
      fail("no record came on the channel");
      item.first = -1;
      item.cycle = -1;
      item.data = 'x;
    end else begin
      item = write_log.pop_front();
    end
  endtask

  function automatic void expect_write(input write_t item, input logic [127:0] record,
                                       input logic [63:0] address, input bit phase, input string label);
    if (item.data !== channel_word(record, address, phase))
      fail($sformatf("%s: written at %h phase %0d (queue %0d), expected %h phase %0d (queue %0d)", label,
        item.data[63:0], item.data[172], item.data[171:166], address, phase, record[107:102]));
  endfunction

  // Tokens
  int token_present;
  int token_accept;
  int token_busy_last;
  int token_flip;
  logic [34:0] token_snap;

  task automatic run_token(input logic [3:0] kind, input int queue, input logic [127:0] payload);
    int accepts = accept_count;
    int flips = flip_count;
    int low_run = 0;
    tok.kind = kind;
    tok.index = 12'(queue);
    tok.payload = payload;
    tok_valid = 1'b1;
    token_present = cycle;
    token_busy_last = -1;
    while (accept_count == accepts && cycle - token_present < 500) begin
      @(negedge clk);
      #1;
    end
    if (accept_count == accepts) fail($sformatf("token of kind %0d for queue %0d never accepted", kind, queue));
    token_accept = accept_cycle;
    if (busy) token_busy_last = cycle;
    @(posedge clk);
    #1;
    tok_valid = 1'b0;
    tok = '0;
    while (low_run < 2 || (kind == TOK_QUEUE_STATUS && flip_count == flips)) begin
      @(negedge clk);
      #1;
      if (busy) begin
        token_busy_last = cycle;
        low_run = 0;
      end else begin
        low_run++;
      end
      if (cycle - token_accept > 500) begin
        fail($sformatf("token of kind %0d for queue %0d never finished", kind, queue));
        break;
      end
    end
    if (token_busy_last < token_accept) token_busy_last = token_accept;
    token_flip = flip_edge;
    token_snap = flip_data;
    @(posedge clk);
    #1;
  endtask

  task automatic configure(input int queue, input logic [63:0] base, input int size, input int head);
    run_token(TOK_QUEUE_CONFIG, queue, words(base, size, head));
    model[queue] = configured_with(model[queue], words(base, size, head));
  endtask

  task automatic update_head(input int queue, input logic [63:0] base, input int size, input int head);
    run_token(TOK_QUEUE_HEAD, queue, words(base, size, head));
    model[queue] = with_words(model[queue], words(base, size, head));
  endtask

  task automatic snapshot(input int queue, output logic [34:0] word);
    run_token(TOK_QUEUE_STATUS, queue, '0);
    word = token_snap;
  endtask

  task automatic expect_model(input int queue, input string label);
    logic [34:0] word;
    snapshot(queue, word);
    if (word !== word_of(model[queue]))
      fail($sformatf("%s: queue %0d reads %s, expected %s", label, queue, describe(word),
        describe(word_of(model[queue]))));
  endtask

  // Sends records to a configured queue one at a time and checks each write
  task automatic fill(input int queue, input int count);
    for (int index = 0; index < count; index++) begin
      logic [127:0] record = push_record(0, queue);
      write_t item;
      next_write(item);
      expect_write(item, record, entry_of(model[queue]), model[queue].phase, "fill");
      model[queue] = advanced(model[queue]);
    end
    tick(4);
  endtask

  // Takes every write off the log, all for one queue, against the model
  task automatic drain_writes(input int queue, input string label);
    while (write_log.size() > 0) begin
      write_t item = write_log.pop_front();
      if (item.data[171:166] != queue)
        fail($sformatf("%s: write for queue %0d, expected only queue %0d", label, item.data[171:166], queue));
      else if (item.data[63:0] !== entry_of(model[queue]) || item.data[172] !== model[queue].phase)
        fail($sformatf("%s: written at %h phase %0d, expected %h phase %0d", label, item.data[63:0],
          item.data[172], entry_of(model[queue]), model[queue].phase));
      model[queue] = advanced(model[queue]);
    end
  endtask

  // Records of unconfigured queues leave no trace on the channel, so a quiet
  // channel does not mean an empty buffer. A marker record for a configured
  // queue is written only after every record ahead of it has been decided.
  // The marker stays in the write log for the caller to check. It is sent 12
  // cycles after the last record, so that it finds room in a full buffer.
  task automatic flush(input int queue);
    logic [127:0] marker;
    int start;
    bit found = 0;
    flt_ready = 1'b1;
    while (lane_fifo[0].size() + lane_fifo[1].size() > 0) tick();
    tick(12);
    marker = push_record(0, queue);
    start = cycle;
    while (!found && cycle - start < 3000) begin
      tick();
      foreach (write_log[index])
        if ((write_log[index].data[191:64] & ~(128'h1 << 108)) == marker) found = 1;
    end
    if (!found) fail($sformatf("marker record for queue %0d never written", queue));
    settle();
  endtask

  // Four drop sources at one queue
  // Queue q is unconfigured, so every record taken for it is dropped, either
  // at the full buffer or by the check. The holder records, stuck on the
  // channel, let the buffer fill first. Then the check drops one record in
  // three cycles, the buffer drops the other arrivals and both lane queues
  // drop every cycle, which gives cycles with four events for q.
  task automatic pressure(input int queue, input int holder, input int cycles, input bit dense);
    int taken_before = taken_per_queue[queue];
    flt_ready = 1'b0;
    void'(push_record(0, holder));
    void'(push_record(1, holder));
    for (int index = 0; index < 140; index++) void'(push_record(index % 2, queue));
    while (lane_fifo[0].size() + lane_fifo[1].size() > 0) tick();
    tick(4);
    flt_ready = 1'b1;
    for (int index = 0; index < cycles; index++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_fifo[lane].size() < 2 && (dense || $urandom_range(0, 3) != 0))
          void'(push_record(lane, queue));
        if (dense || $urandom_range(0, 1) != 0) lane_drop(lane, queue);
      end
      tick();
    end
    flush(holder);
    model[queue] = dropped(model[queue], taken_per_queue[queue] - taken_before);
    if (write_log.size() != 3)
      fail($sformatf("pressure: %0d writes, expected the 2 holder records and the marker", write_log.size()));
    drain_writes(holder, "pressure");
  endtask

  task automatic test_drop4();
    reset_router();
    lane_drop(0, 7);
    lane_drop(1, 7);
    tick(4);
    expect_model(7, "two lane drops in one cycle");
    expect_model(6, "neighbour");
    expect_model(8, "neighbour");
    configure(1, 64'h0000_0100_0000_0000, 8, 0);
    pressure(7, 1, 300, 1);
    expect_model(7, "dense pressure");
    pressure(7, 1, 200 + $urandom_range(0, 100), 0);
    expect_model(7, "sparse pressure");
    expect_model(1, "holder queue");
    for (int queue = 0; queue < QUEUES; queue++)
      if (queue != 1 && queue != 7) expect_model(queue, "untouched queue");
  endtask

  // Drives queue q to exactly target drops, with records and lane drops first
  // and single lane drops for the last few
  task automatic drive_drops(input int queue, input int target);
    int taken_before = taken_per_queue[queue];
    while (model[queue].drops + taken_per_queue[queue] - taken_before < target - 400) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_fifo[lane].size() < 2) void'(push_record(lane, queue));
        lane_drop(lane, queue);
      end
      tick();
    end
    flush(1);
    drain_writes(1, "drive drops");
    model[queue] = dropped(model[queue], taken_per_queue[queue] - taken_before);
    while (model[queue].drops < target) begin
      lane_drop(0, queue);
      if (model[queue].drops < target) lane_drop(1, queue);
      tick();
    end
    tick(4);
  endtask

  task automatic test_saturate();
    reset_router();
    configure(1, 64'h0000_0100_0000_0000, 8, 0);
    drive_drops(7, 'hFFFE);
    expect_model(7, "driven to 0xFFFE");
    pressure(7, 1, 200, 1);
    expect_model(7, "four sources from 0xFFFE");
    drive_drops(8, 'hFFFC);
    expect_model(8, "driven to 0xFFFC");
    for (int step = 0; step < 3; step++) begin
      lane_drop(0, 8);
      if (step < 2) lane_drop(1, 8);
      tick(4);
      expect_model(8, $sformatf("lane drops from 0xFFFC, step %0d", step));
    end
    expect_model(1, "holder queue");
  endtask

  // Drops around a configure
  // A configure clears its queue's overflow flag and drop count in the cycle
  // in which the router takes the token, and every drop after that counts,
  // also while the token waits for the channel. A drop pulsed in cycle d is
  // registered in cycle d+1, so the drops pulsed from the accepting cycle on
  // are counted and those from two cycles before it are cleared. The one
  // pulsed in the cycle before is registered together with the clear and may
  // fall on either side. The tally of that boundary shows which side the
  // router takes.
  int drop_cycles [$];
  int drop_counts [$];
  int boundary_before = 0;
  int boundary_after = 0;

  function automatic void pulse_drops(input int queue, input bit both);
    pulse_drop(1, queue);
    if (both) pulse_drop(0, queue);
    drop_cycles.push_back(cycle);
    drop_counts.push_back(both ? 2 : 1);
  endfunction

  task automatic expect_cleared_at_take(input int queue, input logic [127:0] payload, input int accepted,
                                        input string label);
    logic [34:0] word;
    queue_t states [2];
    bit boundary = 0;
    string allowed = "";
    snapshot(queue, word);
    foreach (states[side]) begin
      states[side] = configured_with(model[queue], payload);
      foreach (drop_cycles[index]) begin
        if (drop_cycles[index] >= accepted - side) states[side] = dropped(states[side], drop_counts[index]);
        if (drop_cycles[index] == accepted - 1) boundary = 1;
      end
      allowed = {allowed, " ", $sformatf("%0d", states[side].drops)};
    end
    if (word === word_of(states[0])) begin
      model[queue] = states[0];
      if (boundary) boundary_before++;
    end else if (word === word_of(states[1])) begin
      model[queue] = states[1];
      if (boundary) boundary_after++;
    end else begin
      fail($sformatf("%s: drops pulsed from %0d to %0d, token accepted %0d: reads %s, allowed counts%s", label,
        drop_cycles.size() > 0 ? drop_cycles[0] : -1, drop_cycles.size() > 0 ? drop_cycles[$] : -1, accepted,
        describe(word), allowed));
      model[queue] = configured_with(model[queue], payload);
      model[queue].drops = word[34:19];
      model[queue].overflow = word[17];
    end
    drop_cycles.delete();
    drop_counts.delete();
  endtask

  function automatic void report_boundary(input string label);
    $display("%s: a drop registered in the accepting cycle was cleared %0d times and counted %0d times", label,
      boundary_before, boundary_after);
  endfunction

  // Drops racing a configure
  task automatic race_case(input int delta, input int pattern);
    int queue = 11;
    logic [127:0] payload = words(64'h3000_0000, 4, 0);
    configure(queue, 64'h2000_0000, 4, 0);
    repeat (8) begin
      lane_drop(0, queue);
      lane_drop(1, queue);
      tick();
    end
    tick(4);
    expect_model(queue, "before the race");
    drop_cycles.delete();
    drop_counts.delete();
    fork
      begin
        tick(6);
        run_token(TOK_QUEUE_CONFIG, queue, payload);
      end
      begin
        tick(6 + delta);
        if (pattern == 0) begin
          pulse_drops(queue, 0);
        end else begin
          pulse_drops(queue, 1);
          tick();
          pulse_drops(queue, 0);
        end
        tick();
      end
    join
    tick(4);
    expect_cleared_at_take(queue, payload, token_accept, $sformatf("race %0d/%0d", delta, pattern));
  endtask

  task automatic test_race();
    reset_router();
    for (int delta = -5; delta <= 5; delta++)
      for (int pattern = 0; pattern < 2; pattern++) race_case(delta, pattern);
    report_boundary("race");
  endtask

  // Full queue while flt_ready is low
  // A waits on the channel at entry 3. B is checked only after A's handshake
  // and must see tail 4, so with head 5 it is dropped, and with head 0 it goes
  // to entry 4. C, for another queue, shows that B did not go out late.
  task automatic stall_case(input int length, input int gap, input bit nearly_full);
    int queue = 3;
    logic [127:0] first, second, third;
    logic [63:0] base = 64'h0000_0040_0000_0000 + 64'(length * 64 + gap * 16 + 8);
    write_t item;
    string label = $sformatf("stall %0d gap %0d head %0d", length, gap, nearly_full ? 5 : 0);
    configure(queue, base, 4, nearly_full ? 5 : 0);
    fill(queue, 3);
    flt_ready = 1'b0;
    if (gap == 0) begin
      first = push_record(first_lane(), queue);
      second = push_record(1 - first_lane(), queue);
    end else begin
      first = push_record(0, queue);
      tick(gap);
      second = push_record(0, queue);
    end
    tick();
    third = push_record(0, 4);
    wait_valid();
    tick(length);
    flt_ready = 1'b1;
    next_write(item);
    expect_write(item, first, (base & ~64'hF) + 'h30, 1, {label, ", A"});
    model[queue] = advanced(model[queue]);
    if (nearly_full) begin
      model[queue] = dropped(model[queue], 1);
    end else begin
      next_write(item);
      expect_write(item, second, (base & ~64'hF) + 'h40, 1, {label, ", B"});
      model[queue] = advanced(model[queue]);
    end
    next_write(item);
    expect_write(item, third, entry_of(model[4]), model[4].phase, {label, ", C"});
    model[4] = advanced(model[4]);
    settle();
    if (write_log.size() != 0) fail($sformatf("%s: %0d more writes", label, write_log.size()));
    write_log.delete();
    expect_model(queue, label);
  endtask

  task automatic test_stall();
    reset_router();
    configure(4, 64'h5000_0000, 10, 0);
    for (int length = 0; length <= 6; length++)
      for (int gap = 0; gap <= 2; gap++)
        for (int nearly_full = 0; nearly_full < 2; nearly_full++) stall_case(length, gap, nearly_full);
    expect_model(4, "follower queue");
  endtask

  // Configure held by a waiting record
  // Busy stays high and the channel keeps its record. Only the first fault of
  // each hold is reported, to keep the log readable.
  bit held_reported;

  function automatic void check_held(input string label, input logic [191:0] data);
    if (held_reported) return;
    if (busy !== 1'b1) fail($sformatf("%s: busy low in cycle %0d while a record holds the configure", label, cycle));
    else if (flt_valid !== 1'b1 || flt_data !== data)
      fail($sformatf("%s: channel changed in cycle %0d while the configure is held", label, cycle));
    else return;
    held_reported = 1;
  endfunction

  // Token while a record waits on the channel
  // The interface's example: queue 5 at 0x4000_0000, size 4, tail 3, and a
  // record waiting at 0x4000_0030 with phase 1, then queue 5 at
  // 0x1_2345_6780. The handshake comes wait_cycles after the token is
  // presented. A configure is held until that handshake and applied after
  // it, so the record advances the old queue and the configure then clears
  // it. A head update is applied at once. A follower record behind the
  // waiting one must see the new words.
  task automatic live_case(input bit head_update, input bit follower, input int wait_cycles);
    int queue = 5;
    logic [127:0] first, second, later;
    logic [127:0] new_words = words(64'h1_2345_6780, 4, 0);
    logic [191:0] waiting_data;
    int handshake;
    write_t item;
    string label = $sformatf("%s, follower %0d, handshake %0d after", head_update ? "head update" : "configure",
      follower, wait_cycles);
    configure(queue, 64'h4000_0000, 4, 0);
    fill(queue, 3);
    flt_ready = 1'b0;
    first = push_record(first_lane(), queue);
    if (follower) second = push_record(1 - first_lane(), queue);
    wait_valid();
    tick(3);
    waiting_data = flt_data;
    held_reported = 0;
    fork
      run_token(head_update ? TOK_QUEUE_HEAD : TOK_QUEUE_CONFIG, queue, new_words);
      begin
        for (int index = 0; index < wait_cycles; index++) begin
          @(negedge clk);
          if (index > 0 && !head_update) check_held(label, waiting_data);
          tick();
        end
        flt_ready = 1'b1;
        @(negedge clk);
        if (wait_cycles > 0 && !head_update) check_held(label, waiting_data);
      end
    join
    next_write(item);
    handshake = item.cycle;
    expect_write(item, first, 64'h4000_0030, 1, {label, ", waiting record"});
    if (head_update) begin
      if (token_busy_last >= token_present + BUSY_WORDS)
        fail($sformatf("%s: presented %0d, busy until %0d, bound %0d", label, token_present, token_busy_last,
          token_present + BUSY_WORDS - 1));
      model[queue] = with_words(advanced(model[queue]), new_words);
    end else begin
      if (token_busy_last < handshake || token_busy_last >= handshake + BUSY_AFTER_HANDSHAKE)
        fail($sformatf("%s: presented %0d, handshake %0d, busy until %0d, expected %0d to %0d", label,
          token_present, handshake, token_busy_last, handshake, handshake + BUSY_AFTER_HANDSHAKE - 1));
      model[queue] = configured_with(advanced(model[queue]), new_words);
    end
    if (follower) begin
      next_write(item);
      expect_write(item, second, entry_of(model[queue]), model[queue].phase, {label, ", follower"});
      model[queue] = advanced(model[queue]);
    end
    settle();
    expect_model(queue, {label, ", after the handshake"});
    later = push_record(0, queue);
    next_write(item);
    expect_write(item, later, entry_of(model[queue]), model[queue].phase, {label, ", next record"});
    model[queue] = advanced(model[queue]);
    settle();
    expect_model(queue, {label, ", after the next record"});
  endtask

  task automatic test_live();
    int waits [5] = '{0, 1, 2, 3, 10};
    reset_router();
    for (int head_update = 0; head_update < 2; head_update++)
      for (int follower = 0; follower < 2; follower++)
        foreach (waits[index]) live_case(head_update, follower, waits[index]);
  endtask

  // Token between a record's arrival and its send
  // Variants: 0 configure of an unconfigured queue, 1 configure of a queue at
  // tail 1 with phase 0, 2 head update that frees a full queue, 3 head update
  // that fills it. Every token also moves the base. The record is checked
  // either wholly before the token or wholly after it.
  // The token's two word writes lie in its busy window, so the first comes
  // no later than the last busy cycle less one. A record sent with the old
  // words must be on the channel by then, and one dropped with them must be
  // decided a cycle earlier.
  // A configure clears the count in the cycle in which the router takes it,
  // so a drop decided two cycles or more before the accepting cycle is
  // cleared, one decided in the cycle before may fall on either side, and a
  // later one is counted after the configure. A record is decided in the
  // cycle after it is taken at the earliest.
  // A configure is also applied only once the channel is empty, so a record
  // sent with the old words must have had its handshake before the first
  // write. With flt_ready high it is then on the channel no later than the
  // last busy cycle less two.
  string check_outcomes;

  task automatic check_case(input int variant, input int offset);
    int queue = 12;
    logic [63:0] base_old = 64'h0000_00A0_0000_0000;
    logic [63:0] base_new = 64'h0000_00B0_0000_0108;
    logic [127:0] token_words;
    logic [3:0] kind;
    logic [127:0] record;
    logic [34:0] word;
    queue_t start, before_state, dropped_late, after_state;
    bit before_send, after_send, sent, early;
    byte matched;
    logic [191:0] before_data, after_data;
    write_t item;
    int arrive, first, accepted, busy_end;
    string label = $sformatf("check variant %0d offset %0d", variant, offset);

    reset_router();
    case (variant)
      0: begin
        update_head(queue, base_old, 4, 0);
        kind = TOK_QUEUE_CONFIG;
        token_words = words(base_new, 4, 0);
      end
      1: begin
        configure(queue, base_old, 2, 0);
        fill(queue, 3);
        update_head(queue, base_old, 2, 2);
        fill(queue, 2);
        update_head(queue, base_old, 2, 0);
        kind = TOK_QUEUE_CONFIG;
        token_words = words(base_new, 4, 0);
      end
      2: begin
        configure(queue, base_old, 4, 0);
        fill(queue, 4);
        update_head(queue, base_old, 4, 5);
        kind = TOK_QUEUE_HEAD;
        token_words = words(base_new, 4, 9);
      end
      default: begin
        configure(queue, base_old, 4, 0);
        fill(queue, 4);
        kind = TOK_QUEUE_HEAD;
        token_words = words(base_new, 4, 5);
      end
    endcase
    settle(10);
    write_log.delete();

    // outcomes
    start = model[queue];
    before_send = start.configured && !full_of(start);
    before_data = channel_word('0, entry_of(start), start.phase);
    before_state = before_send ? advanced(start) : dropped(start, 1);
    before_state = kind == TOK_QUEUE_CONFIG ? configured_with(before_state, token_words)
                                            : with_words(before_state, token_words);
    dropped_late = dropped(configured_with(start, token_words), 1);
    after_state = kind == TOK_QUEUE_CONFIG ? configured_with(start, token_words) : with_words(start, token_words);
    after_send = after_state.configured && !full_of(after_state);
    after_data = channel_word('0, entry_of(after_state), after_state.phase);
    after_state = after_send ? advanced(after_state) : dropped(after_state, 1);

    fork
      begin
        if (offset > 0) tick(offset + 4);
        else tick(4);
        record = push_record(0, queue);
      end
      begin
        if (offset < 0) tick(4 - offset);
        else tick(4);
        run_token(kind, queue, token_words);
        accepted = token_accept;
        busy_end = token_busy_last;
      end
    join
    settle();
    snapshot(queue, word);

    arrive = taken_at(record);
    sent = write_log.size() > 0;
    first = sent ? write_log[0].first : -1;
    early = arrive + LOOKUP_MAX <= accepted - 2;
    matched = 0;
    if (sent) begin
      logic [191:0] seen = write_log[0].data;
      seen[191:64] = seen[191:64] ^ record;
      if (before_send && seen === before_data && first <= busy_end - (kind == TOK_QUEUE_CONFIG ? 2 : 1) &&
          word === word_of(before_state))
        matched = "B";
      if (after_send && seen === after_data && first >= accepted + 1 && !early && word === word_of(after_state))
        matched = "A";
    end else begin
      if (!before_send && (kind == TOK_QUEUE_CONFIG ? arrive + 2 <= accepted : arrive + 3 <= busy_end) &&
          word === word_of(before_state))
        matched = "B";
      if (!before_send && kind == TOK_QUEUE_CONFIG && arrive <= busy_end - 1 && arrive + LOOKUP_MAX >= accepted - 1 &&
          word === word_of(dropped_late)) matched = "b";
      if (!after_send && arrive + LOOKUP_MAX >= accepted && word === word_of(after_state)) matched = "A";
    end
    check_outcomes = {check_outcomes, matched == 0 ? "?" : string'(matched)};
    if (matched == 0)
      fail($sformatf("%s: record taken %0d, token accepted %0d busy to %0d; %s; reads %s",
        label, arrive, accepted, busy_end,
        sent ? $sformatf("written at %h phase %0d on the channel from %0d", write_log[0].data[63:0],
          write_log[0].data[172], first) : "dropped", describe(word)));
    if (write_log.size() > 1) fail($sformatf("%s: %0d writes", label, write_log.size()));
    write_log.delete();
  endtask

  // The summary gives one letter an offset: B checked before the token, b
  // dropped before it and counted after it, A checked after it.
  task automatic test_check();
    for (int variant = 0; variant < 4; variant++) begin
      check_outcomes = "";
      for (int offset = -20; offset <= 3; offset++) check_case(variant, offset);
      $display("check variant %0d, record from 20 cycles before the token to 3 after: %s", variant, check_outcomes);
    end
  endtask

  // Core reset with drop events in flight
  // Events of cycles up to the last reset cycle are lost with everything
  // else, and events after it count.
  task automatic reset_case(input int length, input int lead);
    logic [34:0] word;
    int start;
    int counted = 0;
    int first_reset, last_reset;
    write_t item;
    reset_router();
    configure(1, 64'h0000_0200_0000_0000, 6, 0);
    update_head(7, 64'h0000_0300_0000_0000, 4, 0);
    flt_ready = 1'b0;
    void'(push_record(0, 1));
    void'(push_record(1, 1));
    for (int index = 0; index < 6; index++) void'(push_record(index % 2, 7));
    wait_valid();
    tick(2);
    start = cycle;
    first_reset = start + 3 + lead;
    last_reset = first_reset + length - 1;
    while (cycle <= last_reset + 4) begin
      rst = cycle >= first_reset && cycle <= last_reset;
      if (cycle == first_reset) begin
        lane_fifo[0].delete();
        lane_fifo[1].delete();
      end
      if (cycle > first_reset && flt_valid)
        fail($sformatf("reset %0d lead %0d: record still on the channel", length, lead));
      if (cycle >= first_reset - 3) begin
        pulse_drop(0, 7);
        pulse_drop(1, 7);
        if (cycle > last_reset) counted += 2;
      end
      tick();
    end
    model_reset();
    model[7] = dropped(model[7], counted);
    flt_ready = 1'b1;
    settle();
    if (write_log.size() != 0) fail($sformatf("reset %0d lead %0d: %0d records written after reset", length, lead,
      write_log.size()));
    for (int queue = 0; queue < QUEUES; queue++)
      expect_model(queue, $sformatf("reset %0d lead %0d", length, lead));
    configure(1, 64'h0000_0200_0000_0000, 6, 0);
    fill(1, 2);
    expect_model(1, "reconfigured after reset");
  endtask

  task automatic test_reset();
    for (int length = 1; length <= 5; length += 2)
      for (int lead = 0; lead < 3; lead++) reset_case(length, lead);
  endtask

  // Status token around a handshake and a drop
  // The snapshot is the state during the cycle in which the token is applied,
  // somewhere from the accepting edge to the toggle's edge. The advance of a
  // handshake at edge h is written at edge h+1, and a drop of cycle d adds at
  // edge d+1, so each shows from two cycles after its event.
  task automatic status_case(input int queue, input int delta, input int drop_offset);
    logic [127:0] record;
    queue_t start;
    write_t item;
    int handshake, drop_cycle;
    bit matched = 0;
    string label = $sformatf("status %0d after the handshake, drop %0d after", delta, drop_offset);
    flt_ready = 1'b0;
    record = push_record(0, queue);
    wait_valid();
    start = model[queue];
    fork
      begin
        tick(5);
        flt_ready = 1'b1;
        handshake = cycle;
      end
      begin
        tick(5 + drop_offset);
        pulse_drop(1, queue);
        drop_cycle = cycle;
      end
      begin
        tick(5 + delta);
        run_token(TOK_QUEUE_STATUS, queue, '0);
      end
    join
    next_write(item);
    expect_write(item, record, entry_of(start), start.phase, label);
    if (item.cycle != handshake) fail($sformatf("%s: handshake at %0d, expected %0d", label, item.cycle, handshake));
    for (int apply = token_accept; apply <= token_flip; apply++) begin
      queue_t state = start;
      if (apply >= handshake + 2) state = advanced(state);
      if (apply >= drop_cycle + 2) state = dropped(state, 1);
      if (token_snap === word_of(state)) matched = 1;
    end
    if (!matched)
      fail($sformatf("%s: token accepted %0d, snapshot at edge %0d: reads %s, before %s", label, token_accept,
        token_flip, describe(token_snap), describe(word_of(start))));
    model[queue] = dropped(advanced(start), 1);
    settle();
    expect_model(queue, {label, ", afterwards"});
  endtask

  task automatic test_status();
    int queue = 9;
    reset_router();
    configure(queue, 64'h7000_0000, 6, 0);
    fill(queue, 12);
    repeat (16) begin
      lane_drop(0, queue);
      lane_drop(1, queue);
      tick();
    end
    lane_drop(0, queue);
    tick(4);
    expect_model(queue, "start");
    for (int drop_offset = -1; drop_offset <= 1; drop_offset++)
      for (int delta = -3; delta <= 3; delta++) status_case(queue, delta, drop_offset);
  endtask

  // Busy after each queue token kind
  int busy_worst [3];

  task automatic busy_round(input string label, input int first_kind = 0);
    for (int kind_index = first_kind; kind_index < 3; kind_index++) begin
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        logic [3:0] kind = kind_index == 0 ? TOK_QUEUE_CONFIG : kind_index == 1 ? TOK_QUEUE_HEAD : TOK_QUEUE_STATUS;
        int queue = 20 + repeat_index;
        int limit = kind == TOK_QUEUE_STATUS ? BUSY_STATUS : BUSY_WORDS;
        logic [127:0] payload = words(64'h0000_0500_0000_0000 + 64'(queue * 4096), 3, repeat_index);
        while (snap_ack !== snap_toggle) tick();
        tick(2);
        run_token(kind, queue, payload);
        if (kind == TOK_QUEUE_CONFIG) model[queue] = configured_with(model[queue], payload);
        if (kind == TOK_QUEUE_HEAD) model[queue] = with_words(model[queue], payload);
        if (token_busy_last - token_present + 1 > busy_worst[kind_index])
          busy_worst[kind_index] = token_busy_last - token_present + 1;
        if (token_busy_last >= token_present + limit)
          fail($sformatf("%s: kind %0d presented %0d, accepted %0d, busy until %0d, bound %0d", label, kind,
            token_present, token_accept, token_busy_last, token_present + limit - 1));
        if (kind == TOK_QUEUE_STATUS) begin
          if (token_flip > token_present + limit - 1)
            fail($sformatf("%s: snapshot at edge %0d for a status token presented %0d", label, token_flip,
              token_present));
          if (token_snap !== word_of(model[queue]))
            fail($sformatf("%s: queue %0d reads %s, expected %s", label, queue, describe(token_snap),
              describe(word_of(model[queue]))));
        end
        for (int index = 0; index < 4; index++) begin
          if (busy) fail($sformatf("%s: busy again after kind %0d", label, kind));
          tick();
        end
      end
    end
  endtask

  // Configure held by a record of queue owner on the channel
  // Lane drops of the configured queue start a few cycles before the token
  // and go on through the hold. Those before the router takes the token are
  // cleared and the later ones must still count once the configure is
  // applied. Its two follower records can only be checked after that, so they
  // go to entries 0 and 1 of the new ring.
  int held_worst = 0;

  task automatic held_configure(input int queue, input int owner);
    logic [127:0] payload = words(64'h0000_0510_0000_0000 + 64'(queue * 4096), 3, 4);
    logic [127:0] waiting;
    logic [127:0] followers [2];
    logic [191:0] waiting_data;
    int handshake, accepted;
    int lead = $urandom_range(2, 6);
    write_t item;
    string label = $sformatf("configure of queue %0d held by a record of queue %0d", queue, owner);

    settle();
    if (write_log.size() != 0) fail($sformatf("%s: %0d writes left from before", label, write_log.size()));
    flt_ready = 1'b0;
    waiting = push_record(0, owner);
    wait_valid();
    waiting_data = flt_data;
    followers[0] = push_record(0, queue);
    followers[1] = push_record(0, queue);
    while (lane_fifo[0].size() + lane_fifo[1].size() > 0) tick();
    tick(4);

    // drops from before the token, the hold, then one handshake
    held_reported = 0;
    drop_cycles.delete();
    drop_counts.delete();
    fork
      begin
        tick(lead);
        run_token(TOK_QUEUE_CONFIG, queue, payload);
        accepted = token_accept;
      end
      begin
        for (int index = 0; index < lead + HOLD_CYCLES; index++) begin
          if (index < lead + HOLD_CYCLES - 4) pulse_drops(queue, index % 3 == 0);
          @(negedge clk);
          if (index > lead) check_held(label, waiting_data);
          tick();
        end
        flt_ready = 1'b1;
        handshake = cycle;
        @(negedge clk);
        check_held(label, waiting_data);
        tick();
        flt_ready = 1'b0;
      end
    join
    if (token_busy_last >= handshake + BUSY_AFTER_HANDSHAKE)
      fail($sformatf("%s: handshake %0d, busy until %0d, bound %0d", label, handshake, token_busy_last,
        handshake + BUSY_AFTER_HANDSHAKE - 1));
    if (token_busy_last - handshake > held_worst) held_worst = token_busy_last - handshake;

    // waiting record, then the fresh queue
    next_write(item);
    if (item.cycle != handshake) fail($sformatf("%s: handshake at %0d, expected %0d", label, item.cycle, handshake));
    expect_write(item, waiting, entry_of(model[owner]), model[owner].phase, {label, ", waiting record"});
    model[owner] = advanced(model[owner]);
    expect_cleared_at_take(queue, payload, accepted, {label, ", applied"});

    // followers
    flt_ready = 1'b1;
    foreach (followers[index]) begin
      next_write(item);
      expect_write(item, followers[index], entry_of(model[queue]), model[queue].phase,
        $sformatf("%s, follower %0d", label, index));
      model[queue] = advanced(model[queue]);
    end
    settle();
    if (write_log.size() != 0) fail($sformatf("%s: %0d more writes", label, write_log.size()));
    expect_model(queue, {label, ", after its followers"});
    if (owner != queue) expect_model(owner, {label, ", owner"});
  endtask

  task automatic test_busy();
    int ack_seen, first_flip;
    int chosen_delay = ack_delay;
    reset_router();
    configure(1, 64'h0000_0400_0000_0000, 10, 0);
    busy_round("idle");

    for (int index = 0; index < 3; index++) held_configure(20 + index, index == 0 ? 20 : 1);

    // head updates and status tokens with records waiting
    flt_ready = 1'b0;
    repeat (3) void'(push_record(0, 1));
    wait_valid();
    tick(4);
    busy_round("records waiting", 1);
    settle();
    drain_writes(1, "records waiting");

    fork
      begin
        for (int index = 0; index < 150; index++) begin
          if (index % 3 == 0) void'(push_record((index / 3) % 2, 1));
          tick();
        end
      end
      busy_round("records streaming");
    join
    settle();
    drain_writes(1, "records streaming");
    $display("busy cycles from presentation: configure %0d, head update %0d, status %0d (bounds %0d, %0d, %0d)",
      busy_worst[0], busy_worst[1], busy_worst[2], BUSY_WORDS, BUSY_WORDS, BUSY_STATUS);
    $display("busy cycles after the handshake that frees a held configure: %0d (bound %0d)", held_worst,
      BUSY_AFTER_HANDSHAKE - 1);
    report_boundary("held configure");

    // slow acknowledge
    ack_delay = 40;
    expect_model(21, "first of two snapshots");
    first_flip = token_flip;
    tick(5);
    ack_seen = -1;
    fork
      begin
        while (ack_seen < 0) begin
          @(negedge clk);
          if (snap_ack === snap_toggle) ack_seen = cycle;
        end
      end
      expect_model(22, "second snapshot behind a slow acknowledge");
    join
    if (ack_seen < 0 || token_flip > ack_seen + BUSY_AFTER_ACK - 1 || token_busy_last >= ack_seen + BUSY_AFTER_ACK)
      fail($sformatf("slow acknowledge at %0d: snapshot at edge %0d, busy until %0d", ack_seen, token_flip,
        token_busy_last));
    $display("slow acknowledge: first snapshot at edge %0d, acknowledged in cycle %0d, second snapshot at edge %0d",
      first_flip, ack_seen, token_flip);
    ack_delay = chosen_delay;
    tick(45);
    expect_model(1, "streamed queue");
  endtask

  // Handshake and two drops of one queue together
  task automatic test_merge();
    int queue = 7;
    reset_router();
    configure(queue, 64'h0000_0600_0000_0000, 4, 0);
    fill(queue, 3);
    for (int offset = -2; offset <= 2; offset++) begin
      logic [127:0] record;
      write_t item;
      flt_ready = 1'b0;
      record = push_record(0, queue);
      wait_valid();
      fork
        begin
          tick(3);
          flt_ready = 1'b1;
        end
        begin
          tick(3 + offset);
          pulse_drop(0, queue);
          pulse_drop(1, queue);
        end
      join
      next_write(item);
      expect_write(item, record, entry_of(model[queue]), model[queue].phase, "merge");
      model[queue] = dropped(advanced(model[queue]), 2);
      settle();
      expect_model(queue, $sformatf("handshake with two drops %0d cycles after", offset));
    end
  endtask

  // Full fault buffer
  // With flt_ready low nothing leaves, so the first 128 records must all be
  // kept. A record may also leave the buffer for the word 0 read, the word 1
  // read, the check and the channel, which frees its entry, so up to 132 are
  // kept. Those past 128 may be any of the later records, in order.
  task automatic test_buffer();
    int queue = 1;
    int total = 150;
    int first_index, delivered;
    int previous = -1;
    reset_router();
    configure(queue, 64'h0000_0700_0000_0000, 8, 0);
    flt_ready = 1'b0;
    first_index = taken_log.size();
    for (int index = 0; index < total; index++) void'(push_record(index % 2, queue));
    while (lane_fifo[0].size() + lane_fifo[1].size() > 0) tick();
    tick(10);
    settle();
    delivered = write_log.size();
    $display("buffer: %0d of %0d records delivered", delivered, total);
    if (delivered < 128 || delivered > 132) fail($sformatf("buffer: %0d records delivered", delivered));
    for (int index = 0; index < delivered; index++) begin
      write_t item = write_log.pop_front();
      int position = -1;
      for (int search = first_index; search < taken_log.size(); search++)
        if (taken_log[search] == (item.data[191:64] & ~(128'h1 << 108))) position = search - first_index;
      if (position <= previous || (index < 128 && position != index))
        fail($sformatf("buffer: write %0d carries the record taken %0d", index, position));
      else if (item.data[63:0] !== entry_of(model[queue]) || item.data[172] !== model[queue].phase)
        fail($sformatf("buffer: write %0d at %h phase %0d, expected %h phase %0d", index, item.data[63:0],
          item.data[172], entry_of(model[queue]), model[queue].phase));
      previous = position;
      model[queue] = advanced(model[queue]);
    end
    model[queue] = dropped(model[queue], total - delivered);
    expect_model(queue, "buffer");
  endtask

  // Every record faults to an unconfigured queue, so each queue's count is
  // its records plus its lane drops
  task automatic test_sum();
    int total = 0;
    int taken_before [QUEUES];
    reset_router();
    configure(MARKER_QUEUE, 64'h0000_0800_0000_0000, 15, 0);
    foreach (taken_before[queue]) taken_before[queue] = taken_per_queue[queue];
    for (int index = 0; index < 800; index++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_fifo[lane].size() < 2) void'(push_record(lane, $urandom_range(0, MARKER_QUEUE - 1)));
        if ($urandom_range(0, 1)) lane_drop(lane, $urandom_range(0, QUEUES - 1));
      end
      tick();
    end
    flush(MARKER_QUEUE);
    drain_writes(MARKER_QUEUE, "sum");
    taken_before[MARKER_QUEUE] = taken_per_queue[MARKER_QUEUE];
    for (int queue = 0; queue < QUEUES; queue++) begin
      model[queue] = dropped(model[queue], taken_per_queue[queue] - taken_before[queue]);
      total += model[queue].drops;
      expect_model(queue, "sum");
    end
    $display("sum: %0d drops over all queues", total);
  endtask

  // Random traffic
  // A token for a queue is sent only while none of its records is in flight,
  // and no record or lane drop of that queue is made from three cycles before
  // the token until three cycles after it. The outcome of every record is then
  // fixed in buffer order, and the channel and the snapshots are compared with
  // the model exactly.
  bit blocked [QUEUES];
  int token_kinds [3];

  function automatic logic [63:0] random_base();
    case ($urandom_range(0, 3))
      0: return {$urandom(), $urandom()};
      1: return 64'hFFFF_FFFF_FFFF_F000 | 64'($urandom_range(0, 'hFFF));
      default: return {16'h0, 16'($urandom()), $urandom()};
    endcase
  endfunction

  function automatic int random_size();
    return $urandom_range(0, 1) == 0 ? $urandom_range(4, 15) : $urandom_range(1, 3);
  endfunction

  function automatic int random_head(input int size, input int tail);
    int entries = 1 << size;
    case ($urandom_range(0, 5))
      0: return (tail + 1) % entries;
      1: return (tail + 2) % entries;
      2: return $urandom_range(0, entries - 1);
      default: return tail % entries;
    endcase
  endfunction

  function automatic int pick_queue();
    for (int attempt = 0; attempt < 8; attempt++) begin
      int queue = $urandom_range(0, QUEUES - 1);
      if ($urandom_range(0, 3) != 0 && !model[queue].configured) continue;
      if (!blocked[queue] && queue != MARKER_QUEUE) return queue;
    end
    return -1;
  endfunction

  function automatic int in_flight();
    return expected.size() + lane_fifo[0].size() + lane_fifo[1].size();
  endfunction

  task automatic random_burst(input int cycles);
    int record_rate = $urandom_range(20, 100);
    int drop_rate = $urandom_range(0, 30);
    int stall_rate = $urandom_range(0, 30);
    int stall_left = 0;
    int token_state = 0;
    int token_timer = 0;
    int token_queue = -1;
    int accepts, flips;
    logic [3:0] token_kind;
    logic [127:0] token_words;
    for (int index = 0; index < cycles || token_state != 0; index++) begin
      // tokens
      case (token_state)
        0: if (index < cycles && $urandom_range(0, 99) < 8) begin
          for (int attempt = 0; attempt < 8 && token_state == 0; attempt++) begin
            int queue = $urandom_range(0, QUEUES - 1);
            if (!blocked[queue] && unresolved[queue] == 0 && queue != MARKER_QUEUE) begin
              int size;
              token_queue = queue;
              blocked[queue] = 1;
              token_state = 1;
              token_timer = 3;
              case ($urandom_range(0, 9))
                0, 1, 2: begin
                  token_kind = TOK_QUEUE_CONFIG;
                  size = random_size();
                  token_words = words(random_base(), size, random_head(size, 0));
                end
                3, 4, 5, 6: begin
                  token_kind = TOK_QUEUE_HEAD;
                  size = model[queue].configured ? model[queue].size : random_size();
                  token_words = words($urandom_range(0, 2) == 0 ? random_base() : model[queue].base, size,
                    random_head(size, model[queue].tail));
                end
                default: begin
                  token_kind = TOK_QUEUE_STATUS;
                  token_words = '0;
                end
              endcase
            end
          end
        end
        1: begin
          token_timer--;
          if (token_timer == 0) begin
            tok.kind = token_kind;
            tok.index = 12'(token_queue);
            tok.payload = token_words;
            tok_valid = 1'b1;
            accepts = accept_count;
            flips = flip_count;
            token_state = 2;
          end
        end
        2: if (accept_count != accepts) begin
          tok_valid = 1'b0;
          tok = '0;
          token_state = 3;
          token_timer = 0;
        end
        3: begin
          if (!busy && (token_kind != TOK_QUEUE_STATUS || flip_count != flips)) token_timer++;
          else token_timer = 0;
          if (token_timer >= 2) begin
            token_state = 4;
            token_timer = 3;
          end
        end
        default: begin
          token_timer--;
          if (token_timer == 0) begin
            case (token_kind)
              TOK_QUEUE_CONFIG: begin
                model[token_queue] = configured_with(model[token_queue], token_words);
                token_kinds[0]++;
              end
              TOK_QUEUE_HEAD: begin
                model[token_queue] = with_words(model[token_queue], token_words);
                token_kinds[1]++;
              end
              default: begin
                if (flip_data !== word_of(model[token_queue]))
                  fail($sformatf("random: queue %0d reads %s, expected %s", token_queue, describe(flip_data),
                    describe(word_of(model[token_queue]))));
                token_kinds[2]++;
              end
            endcase
            blocked[token_queue] = 0;
            token_state = 0;
          end
        end
      endcase

      // channel stalls
      if (stall_left > 0) begin
        stall_left--;
        flt_ready = 1'b0;
      end else if ($urandom_range(0, 99) < stall_rate) begin
        stall_left = $urandom_range(0, 12);
        flt_ready = 1'b0;
      end else begin
        flt_ready = 1'b1;
      end

      // records and lane drops
      for (int lane = 0; lane < 2; lane++) begin
        if (index < cycles && lane_fifo[lane].size() < 3 && in_flight() < IN_FLIGHT_MAX &&
            $urandom_range(0, 99) < record_rate) begin
          int queue = pick_queue();
          if (queue >= 0) void'(push_record(lane, queue));
        end
        if (index < cycles && $urandom_range(0, 99) < drop_rate) begin
          int queue = pick_queue();
          if (queue >= 0) lane_drop(lane, queue);
        end
      end
      tick();
    end
  endtask

  task automatic random_drain();
    flush(MARKER_QUEUE);
    write_log.delete();
    while (expected.size() > 0) begin
      if (expected[0].send)
        fail($sformatf("random: record for queue %0d, expected at %h, never written", expected[0].record[107:102],
          expected[0].data[63:0]));
      else random_dropped++;
      unresolved[expected[0].record[107:102]]--;
      void'(expected.pop_front());
    end
  endtask

  task automatic test_random();
    int bursts;
    if (!$value$plusargs("bursts=%d", bursts)) bursts = 6;
    reset_router();
    if (!$test$plusargs("ack=")) ack_delay = $urandom_range(2, 10);
    for (int queue = 0; queue < QUEUES; queue++) begin
      int size = random_size();
      case ($urandom_range(0, 3))
        0, 1: configure(queue, random_base(), size, random_head(size, 0));
        2: update_head(queue, random_base(), size, $urandom_range(0, (1 << size) - 1));
        default: ;
      endcase
    end
    configure(MARKER_QUEUE, 64'h0000_0900_0000_0000, 15, 0);
    random_mode = 1;
    for (int burst = 0; burst < bursts; burst++) begin
      random_burst($urandom_range(300, 800));
      random_drain();
      repeat (6) expect_model($urandom_range(0, QUEUES - 1), $sformatf("random, after burst %0d", burst));
    end
    for (int queue = 0; queue < QUEUES; queue++) expect_model(queue, "random, at the end");
    random_mode = 0;
    $display("random: %0d records taken, %0d written, %0d dropped; tokens: %0d configure, %0d head, %0d status",
      taken_log.size(), random_sent, random_dropped, token_kinds[0], token_kinds[1], token_kinds[2]);
  endtask

  // Test selection and watchdog
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 200000;
    if ($value$plusargs("trace=%d", trace_first)) trace_last = trace_first + 40;
    if (!$value$plusargs("ack=%d", ack_delay)) ack_delay = 3;
    if (ack_delay < 1 || ack_delay > 60) fail($sformatf("ack delay %0d outside 1 to 60", ack_delay));
    process::self().srandom(seed);
    $display("test %s, seed %0d", test_name, seed);
    case (test_name)
      "drop4": test_drop4();
      "saturate": test_saturate();
      "race": test_race();
      "stall": test_stall();
      "live": test_live();
      "check": test_check();
      "reset": test_reset();
      "status": test_status();
      "busy": test_busy();
      "merge": test_merge();
      "buffer": test_buffer();
      "sum": test_sum();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s finished in %0d cycles", test_name, cycle);
    finish_bench();
  end

  initial begin
    #1;
    while (cycle < watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_bench();
  end

endmodule
