--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -10,6 +10,7 @@
 +test=race +seed=10
 +test=resets +seed=11 +verilator+rand+reset+1
 +test=faults +seed=12
++test=hstatus +seed=13
 # Random start states that tripped the completion queue checks before the first reset
 +test=resets +seed=22 +verilator+rand+reset+2 +verilator+seed+22
 +test=resets +seed=122 +verilator+rand+reset+2 +verilator+seed+122
--- a/tb/vq_bench.sv
+++ b/tb/vq_bench.sv
@@ -68,6 +68,15 @@
   localparam int BUSY_READS_LANE = 9;
   localparam int BUSY_READS_QUEUE = 5;
 
+  // A snapshot crosses the FIFO, is taken at the router and its toggle passes
+  // the slave's two-flop synchroniser and count register, so busy cannot read
+  // 0 earlier than this many hclk cycles after the QSEL write. The next
+  // snapshot waits for the acknowledge, which takes the synchroniser again.
+  localparam int SNAPSHOT_RETURN_CYCLES = 4;
+  localparam int SNAPSHOT_SPACING_CYCLES = 2;
+  // Router activity must have stopped this long before a snapshot can be predicted
+  localparam int QUIET_CORE_CYCLES = 600;
+
   localparam int CORE_RESET = 0;
   localparam int CORE_WAKING = 1;
   localparam int CORE_RUNNING = 2;
@@ -139,6 +148,7 @@
   vq_random ahb_rng;
   vq_tables model;
   vq_router router;
+  vq_status status;
 
   assign ahb_ready = ahb_readyout;
 
@@ -176,11 +186,8 @@
   bit [31:0] stage_intended[4] = '{default: 0};
   bit [31:0] ctrl_value = 0;
   bit [5:0] qsel_value = 0;
-  int status_pending = 0;
-  // STATUS[2]: 0 must read 0, 1 must read 1, 2 set by the snapshot in flight, 3 unknown
-  int status_valid_state = 0;
-  // QSTAT and QDROP: 0 cleared, 1 a snapshot, 3 unknown
-  int snapshot_state = 0;
+  // Snapshots dropped by a core reset can still arrive until STATUS[1] has fallen
+  realtime status_settle_time = 0;
 
   //--------------------------------------------------------------------------
   // Core side
@@ -203,6 +210,7 @@
   token_t recent_tokens[$];
   longint tokens_entered = 0;
   longint tokens_dropped = 0;
+  longint last_accept_cycle = 0;
 
   // Traffic
   int traffic_mode = 0;
@@ -257,11 +265,8 @@
     foreach (lane_tokens[k]) model.forget(lane_tokens[k]);
     tokens_dropped += lane_tokens.size();
     lane_tokens.delete();
-    if (status_pending != 0) begin
-      status_valid_state = 3;
-      snapshot_state = 3;
-      status_pending = 0;
-    end
+    status.core_reset();
+    status_settle_time = $realtime + (STATUS_AFTER_RESET + 2) * hclk_period;
     core_phase = CORE_RESET;
     core_fall_cycle = core_cycle;
     wake_reported = 0;
@@ -313,6 +318,8 @@
     expected[slot].push_back(entry);
     accepted[slot]++;
     presenting[slot] = 0;
+    last_accept_cycle = core_cycle;
+    status.blur();
   endfunction
 
   function automatic void respond(int slot, bit [31:0] data);
@@ -614,6 +621,8 @@
   bit result_error[1024] = '{default: 0};
   bit [31:0] result_data[1024] = '{default: 0};
   bit result_aborted[1024] = '{default: 0};
+  longint result_cycle[1024] = '{default: 0};
+  int cut_writes = 0;
   bit last_issued_token_write = 0;
   int hreset_request = 0;
   int hreset_left = 0;
@@ -700,19 +709,24 @@
         fail($sformatf("hclk cycle %0d: busy read as 0 while %0d tokens have not entered the lanes, the first of table %0d index %0d",
                        hclk_cycle, lane_tokens.size(), lane_tokens[0].kind, lane_tokens[0].index));
       router.settle();
-      if (status_valid_state == 2) begin
-        if (value[2] !== 1'b1)
-          fail($sformatf("hclk cycle %0d: busy read as 0 but STATUS[2] is %b after a QSEL write", hclk_cycle,
-                         value[2]));
-        status_valid_state = 1;
-        snapshot_state = 1;
-      end
-      status_pending = 0;
-    end
-    if (status_valid_state == 0 && value[2] !== 1'b0)
-      fail($sformatf("hclk cycle %0d: STATUS[2] is %b with no snapshot taken", hclk_cycle, value[2]));
-    if (status_valid_state == 1 && value[2] !== 1'b1)
-      fail($sformatf("hclk cycle %0d: STATUS[2] is %b after a snapshot", hclk_cycle, value[2]));
+    end
+    status.read_status(value, hclk_cycle, knowledge == KNOWN_READY && core_phase == CORE_RUNNING,
+                       $realtime >= status_settle_time);
+  endfunction
+
+  // What a snapshot of queue q will show, when the router is known to be idle
+  function automatic snapshot_t queue_snapshot(int q);
+    snapshot_t snapshot;
+    bit quiet;
+    snapshot = unknown_snapshot();
+    quiet = core_phase == CORE_RUNNING && core_rst_n === 1'b1 && expected[0].size() == 0 &&
+            expected[1].size() == 0 && router.pending_records() == 0 && !fault_stalled &&
+            quiet_cycles >= QUIET_CORE_CYCLES && core_cycle - last_accept_cycle >= QUIET_CORE_CYCLES;
+    if (quiet && router.predict(q, snapshot.stat, snapshot.drop)) begin
+      snapshot.stat_known = 1;
+      snapshot.drop_known = 1;
+    end
+    return snapshot;
   endfunction
 
   function automatic void complete_transfer(ahb_transfer_t t, bit error, bit [31:0] rdata, int waits);
@@ -725,6 +739,7 @@
     result_error[t.id % 1024] = error;
     result_data[t.id % 1024] = rdata;
     result_aborted[t.id % 1024] = 0;
+    result_cycle[t.id % 1024] = hclk_cycle;
     transfers_done++;
     if (error) errors_seen++;
     if (wanted == RESPONSE_OKAY && error)
@@ -745,14 +760,7 @@
         end
         ADDRESS_QSEL: begin
           qsel_value = t.wdata[5:0];
-          if (core_rst_n === 1'b1) begin
-            status_pending++;
-            status_valid_state = 2;
-            snapshot_state = 3;
-          end else begin
-            status_valid_state = 3;
-            snapshot_state = 3;
-          end
+          status.write(hclk_cycle, queue_snapshot(t.wdata[5:0]), core_rst_n === 1'b1);
         end
         ADDRESS_STAGE, ADDRESS_STAGE + 4, ADDRESS_STAGE + 8, ADDRESS_STAGE + 12:
           stage_value[(t.address - ADDRESS_STAGE) / 4] = t.wdata;
@@ -771,29 +779,38 @@
         ADDRESS_STATUS: check_status(t, rdata, knowledge);
         ADDRESS_QSEL:
           if (rdata !== {26'd0, qsel_value}) fail($sformatf("QSEL reads %h, expected %h", rdata, qsel_value));
-        ADDRESS_QSTAT:
-          if (snapshot_state == 0 && rdata !== 0) fail($sformatf("QSTAT reads %h after hresetn", rdata));
-        ADDRESS_QDROP:
-          if (snapshot_state == 0 && rdata !== 0) fail($sformatf("QDROP reads %h after hresetn", rdata));
+        ADDRESS_QSTAT: status.read_state(0, rdata, hclk_cycle, $realtime >= status_settle_time);
+        ADDRESS_QDROP: status.read_state(1, rdata, hclk_cycle, $realtime >= status_settle_time);
         default: ;
       endcase
     end
   endfunction
 
-  function automatic void abort_transfer(ahb_transfer_t t);
+  // A QSEL write whose last data-phase cycle ends at the reset's first edge
+  // has sent its token. Other token writes are never cut by the tests.
+  function automatic void abort_transfer(ahb_transfer_t t, bit in_data_phase, bit readyout, bit response);
     result_error[t.id % 1024] = 1;
     result_aborted[t.id % 1024] = 1;
     result_data[t.id % 1024] = '0;
-    if (sends_token(t))
+    result_cycle[t.id % 1024] = hclk_cycle;
+    if (!sends_token(t)) return;
+    if (t.address != ADDRESS_QSEL) begin
       fail("bench: a token write was cut by hresetn, so its token cannot be predicted");
+      return;
+    end
+    if (!in_data_phase || t.answer == RESPONSE_ERROR) return;
+    if (readyout && !response && t.answer == RESPONSE_OKAY && core_ready_knowledge() == KNOWN_READY)
+      status.write(hclk_cycle, unknown_snapshot(), 1);
+    else if (readyout)
+      status.write(hclk_cycle, unknown_snapshot(), 0);
+    cut_writes++;
   endfunction
 
   function automatic void ahb_reset_model();
     for (int i = 0; i < 4; i++) stage_value[i] = '0;
     ctrl_value = 32'h10;
     qsel_value = '0;
-    status_valid_state = (status_pending != 0) ? 3 : 0;
-    snapshot_state = (status_pending != 0) ? 3 : 0;
+    status.hreset();
     last_issued_token_write = 0;
   endfunction
 
@@ -808,11 +825,11 @@
 
     if (hresetn !== 1'b1) begin
       if (data_busy) begin
-        abort_transfer(data_phase);
+        abort_transfer(data_phase, 1, readyout, response);
         ahb_completed++;
       end
       if (address_busy) begin
-        abort_transfer(address_phase);
+        abort_transfer(address_phase, 0, readyout, response);
         ahb_completed++;
       end
       data_busy = 0;
@@ -2559,6 +2576,322 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Status snapshots across resets
+  //--------------------------------------------------------------------------
+
+  int status_cases = 0;
+  int busy_clear_earliest = 1000;
+  int core_reset_snapshots[3] = '{default: 0};
+
+  // Queues 7, 9 and 20 differ in every QSTAT field and in QDROP
+  // The bench is built with every task inlined at each call, so the steps
+  // run in loops to keep the build time down.
+  task automatic shape_queues();
+    queue_words_t words;
+    snapshot_t shapes[3];
+    int targets[4] = '{7, 9, 9, 20};
+    int denies[4] = '{10, 3, 2, 2};
+    configure_queue(7, 64'h0000_0000_8000_0000, 3);
+    configure_queue(9, 64'h0000_0004_0000_0100, 2);
+
+    // Queue 7 overflows, queue 9 wraps after a head update, queue 20 only drops
+    for (int step = 0; step < 4; step++) begin
+      if (step != 2) point_contexts(targets[step], 0, targets[step]);
+      deny_burst(denies[step], 4);
+      if (step % 2 == 1) drain_faults();
+      if (step == 1) begin
+        words = image_queue[9];
+        words.head = 16'd3;
+        set_queue(9, words, 0);
+        wait_tables();
+      end
+    end
+    for (int k = 0; k < 3; k++) check_queue((k == 0) ? 7 : (k == 1) ? 9 : 20);
+    shapes[0] = queue_snapshot(7);
+    shapes[1] = queue_snapshot(9);
+    shapes[2] = queue_snapshot(20);
+    if (!shapes[0].stat_known || shapes[0].stat == shapes[1].stat || shapes[0].drop == shapes[1].drop ||
+        shapes[0].stat == shapes[2].stat || shapes[1].stat == shapes[2].stat || shapes[1].stat == 0)
+      fail($sformatf("bench: queues 7, 9 and 20 were not shaped apart (%s, %s, %s)", snapshot_text(shapes[0]),
+                     snapshot_text(shapes[1]), snapshot_text(shapes[2])));
+  endtask
+
+  task automatic until_hclk_cycle(longint cycle);
+    while (hclk_cycle < cycle) begin
+      @(posedge hclk);
+      #(hclk_period * 0.1);
+    end
+  endtask
+
+  // Returns just after the edge that ends the last write's data phase, or
+  // with in_data_phase set just after the edge that starts it
+  task automatic qsel_writes(int queues[$], bit in_data_phase, output longint written);
+    int id;
+    foreach (queues[k]) ahb_post(ADDRESS_QSEL, 1, 32'(queues[k]), id);
+    do begin
+      @(posedge hclk);
+      #(hclk_period * 0.1);
+    end while (in_data_phase ? !(data_busy && data_phase.id == id) : ahb_completed <= id);
+    written = hclk_cycle;
+  endtask
+
+  // The first transfer after a reset: 0 a STATUS read, 1 a QSTAT read, 2 a QSEL write
+  task automatic first_transfer(int kind, int q);
+    case (kind)
+      0: post_read(ADDRESS_STATUS);
+      1: post_read(ADDRESS_QSTAT);
+      default: post_write(ADDRESS_QSEL, 32'(q));
+    endcase
+  endtask
+
+  // Once busy is clear: all clear (q < 0), or the snapshot of queue q
+  task automatic expect_registers(int q, snapshot_t wanted, string label);
+    bit [31:0] value;
+    bit [31:0] qstat;
+    bit [31:0] qdrop;
+    bit [31:0] qsel;
+    bit error;
+    wait_tables();
+    read_register(ADDRESS_STATUS, value, error);
+    read_register(ADDRESS_QSTAT, qstat, error);
+    read_register(ADDRESS_QDROP, qdrop, error);
+    read_register(ADDRESS_QSEL, qsel, error);
+    if (q < 0) begin
+      wanted.stat_known = 1;
+      wanted.stat = 0;
+      wanted.drop_known = 1;
+      wanted.drop = 0;
+    end
+    if (value[2] !== (q >= 0))
+      fail($sformatf("%s: STATUS[2] is %b once busy is clear, expected %b", label, value[2], q >= 0));
+    if ((wanted.stat_known && qstat !== wanted.stat) || (wanted.drop_known && qdrop !== wanted.drop))
+      fail($sformatf("%s: QSTAT/QDROP read %h/%0d, expected %s", label, qstat, qdrop, snapshot_text(wanted)));
+    if (qsel !== ((q < 0) ? 0 : q)) fail($sformatf("%s: QSEL reads %0d, expected %0d", label, qsel, (q < 0) ? 0 : q));
+  endtask
+
+  // QSEL writes to the queues in earlier, an hclk reset whose first low edge
+  // comes delay cycles after the last write's data phase (-1: that edge ends
+  // it), and from the first cycle after the reset a QSEL write to later (if
+  // not negative) and STATUS, QSTAT and QDROP reads back to back.
+  task automatic hreset_case(int earlier[$], int delay, int later);
+    longint written;
+    int first;
+    int cycles;
+    string label;
+    snapshot_t wanted;
+    label = "QSEL";
+    foreach (earlier[k]) label = $sformatf("%s %0d", label, earlier[k]);
+    label = (delay < 0) ? {label, ", hresetn cutting the last data phase"} :
+            $sformatf("%s, hresetn %0d cycles later", label, delay);
+    if (later >= 0) label = $sformatf("%s, then QSEL %0d", label, later);
+    wanted = (later >= 0) ? queue_snapshot(later) : unknown_snapshot();
+    wait_tables();
+    hclk_cycles(test_rng.below(3));
+    qsel_writes(earlier, delay < 0, written);
+    until_hclk_cycle(written + delay);
+    hreset_request = HRESET_CYCLES;
+    if (delay < 0) written++;
+    if (later >= 0) post_write(ADDRESS_QSEL, 32'(later));
+    first = ahb_next_id;
+    for (int k = 0; k < 8; k++) post_read(ADDRESS_STATUS);
+    for (int k = 0; k < 6; k++) begin
+      post_read(ADDRESS_STATUS);
+      post_read(ADDRESS_QSTAT);
+      post_read(ADDRESS_QDROP);
+    end
+    ahb_drain();
+    for (int i = 0; i < 4; i++) stage_intended[i] = '0;
+
+    // A lone stale snapshot is back, and busy clear, as soon as on an idle block
+    for (int k = 0; k < 8; k++) begin
+      cycles = int'(result_cycle[(first + k) % 1024] - written);
+      if (result_data[(first + k) % 1024][0] === 1'b0 && cycles < busy_clear_earliest) busy_clear_earliest = cycles;
+      if (earlier.size() == 1 && later < 0 && busy_bounds_apply() && cycles > BUSY_READS_QUEUE &&
+          result_data[(first + k) % 1024][0] !== 1'b0)
+        fail($sformatf("%s: busy still reads 1 %0d cycles after the QSEL write", label, cycles));
+    end
+    expect_registers(later, wanted, label);
+    status_cases++;
+  endtask
+
+  // Queue 7's snapshot is complete, then a QSEL write to queue 9 and a core
+  // reset delay cycles later (none for a negative delay). QSTAT, QDROP and
+  // STATUS[2] keep their values unless queue 9's snapshot came back first,
+  // or was on its way back and read as zeros.
+  task automatic core_reset_case(int delay, int kind, int extra);
+    longint written;
+    bit [31:0] value;
+    bit [31:0] qstat;
+    bit [31:0] qdrop;
+    bit error;
+    snapshot_t old_state;
+    snapshot_t new_state;
+    string label;
+    int queues[$];
+    int id;
+    label = $sformatf("core reset %0d cycles after QSEL 9", delay);
+    for (int k = 0; k < extra; k++) queues.push_back(20);
+    queues.push_back(7);
+    if (delay < 0) queues.push_back(9);
+    foreach (queues[k]) check_queue(queues[k]);
+    queues.delete();
+    old_state = queue_snapshot(7);
+    new_state = queue_snapshot(9);
+    if (delay < 0) begin
+      old_state = new_state;
+      label = "core reset after QSEL 9 completed";
+      hclk_cycles(test_rng.below(3));
+      @(posedge hclk);
+      #(hclk_period * 0.1);
+    end else begin
+      queues.push_back(9);
+      qsel_writes(queues, 0, written);
+      until_hclk_cycle(written + delay);
+    end
+    core_reset_fall();
+    #(core_reset_length());
+    core_reset_rise();
+    id = ahb_next_id;
+    first_transfer(kind, 9);
+    for (int k = 0; k < 3; k++) post_read(ADDRESS_STATUS);
+    post_read(ADDRESS_QSTAT);
+    post_read(ADDRESS_QDROP);
+    ahb_drain();
+    wait_core_ready();
+    if (kind != 2 || result_error[id % 1024]) begin
+      read_register(ADDRESS_STATUS, value, error);
+      read_register(ADDRESS_QSTAT, qstat, error);
+      read_register(ADDRESS_QDROP, qdrop, error);
+      if (value[2] === 1'b1 && delay >= 0) old_state = (qstat == 0 && qdrop == 0) ? unknown_snapshot() : new_state;
+      if (delay >= 0) core_reset_snapshots[old_state.stat_known ? value[2] : 2]++;
+      if (!old_state.stat_known) old_state = status.cleared_snapshot();
+      if (delay < 0 && value[2] !== 1'b1) fail($sformatf("%s: STATUS[2] cleared by a core reset alone", label));
+      if (qstat !== old_state.stat || qdrop !== old_state.drop)
+        fail($sformatf("%s: QSTAT/QDROP read %h/%0d after it, expected %s", label, qstat, qdrop,
+                       snapshot_text(old_state)));
+    end
+    status_cases++;
+  endtask
+
+  // Queue 7's snapshot in flight when both resets come. order 0: together,
+  // 1: hresetn first and core_rst_n while it is low, 2: core_rst_n first and
+  // hresetn within it, 3: hresetn across the rise of core_rst_n.
+  task automatic both_resets_case(int order, int kind);
+    longint written;
+    int queues[$];
+    int id;
+    int first_id;
+    snapshot_t none;
+    string label;
+    label = $sformatf("both resets, order %0d", order);
+    none = unknown_snapshot();
+    check_queue(9);
+    queues.push_back(7);
+    qsel_writes(queues, 0, written);
+    first_id = ahb_next_id;
+    case (order)
+      0: begin
+        hreset_request = HRESET_CYCLES;
+        core_reset_fall();
+        first_transfer(kind, 9);
+        #(core_reset_length());
+      end
+      1: begin
+        hreset_request = HRESET_CYCLES;
+        first_transfer(kind, 9);
+        hclk_cycles(1);
+        core_reset_fall();
+        #(core_reset_length());
+      end
+      2: begin
+        core_reset_fall();
+        hclk_cycles(3);
+        hreset_request = HRESET_CYCLES;
+        first_transfer(kind, 9);
+        #(core_reset_length() - 3 * hclk_period);
+      end
+      default: begin
+        core_reset_fall();
+        #(core_reset_length() - 2 * hclk_period);
+        hreset_request = 5;
+        first_transfer(kind, 9);
+        #(2 * hclk_period);
+      end
+    endcase
+    core_reset_rise();
+    id = ahb_next_id;
+    first_transfer((kind + 1) % 3, 9);
+    post_read(ADDRESS_STATUS);
+    post_read(ADDRESS_QSTAT);
+    ahb_drain();
+    while (hreset_active || hreset_request != 0) hclk_cycles(1);
+    for (int i = 0; i < 4; i++) stage_intended[i] = '0;
+    wait_core_ready();
+    // Skipped when a QSEL write after the resets was accepted
+    if ((kind != 2 || result_error[first_id % 1024]) && ((kind + 1) % 3 != 2 || result_error[id % 1024]))
+      expect_registers(-1, none, label);
+    status_cases++;
+  endtask
+
+  task automatic test_hstatus();
+    int queues[$];
+    int writes[$];
+    int delays[$];
+    int later[$];
+    int pair_delays[6] = '{-1, 0, 1, 3, 6, 10};
+    fault_queues.push_back(7);
+    fault_queues.push_back(9);
+    power_up();
+    choose_pairs();
+    make_ranges(20);
+    write_contexts(12, 100);
+    set_control(1, 1);
+    wait_tables();
+    shape_queues();
+
+    // hresetn alone: one write before it, the reset starting at each cycle of
+    // the token's path and after its return, then two writes and five
+    for (int delay = -1; delay <= 14; delay++) begin
+      writes = {writes, 1, 1};
+      delays = {delays, delay, delay};
+      later = {later, -1, 9};
+    end
+    foreach (pair_delays[k]) begin
+      writes = {writes, 2, 2};
+      delays = {delays, pair_delays[k], pair_delays[k]};
+      later = {later, -1, 20};
+    end
+    for (int delay = -1; delay <= 8; delay += 3) begin
+      writes = {writes, 5, 5};
+      delays = {delays, delay, delay};
+      later = {later, -1, 9};
+    end
+    foreach (writes[k]) begin
+      case (writes[k])
+        1: queues = '{7};
+        2: queues = '{7, 9};
+        default: queues = '{9, 20, 9, 20, 7};
+      endcase
+      hreset_case(queues, delays[k], later[k]);
+    end
+
+    // Core reset alone, after a completed snapshot and with one in flight,
+    // then both resets, together and overlapping each way
+    for (int step = 0; step < 12; step++) begin
+      if (step < 2) core_reset_case(-1, step, step);
+      else if (step < 8) core_reset_case(step - 2, (step - 2) % 3, step % 2);
+      else both_resets_case(step - 8, (step - 8) % 3);
+      reload_after_core_reset();
+      shape_queues();
+    end
+
+    $display("status cases %0d, QSEL writes cut by hresetn %0d, stale tokens %0d, busy first read 0 at %0d cycles after the write",
+             status_cases, cut_writes, status.stale_seen, busy_clear_earliest);
+    $display("snapshots in flight at a core reset: %0d taken, %0d taken as zeros, %0d dropped",
+             core_reset_snapshots[1], core_reset_snapshots[2], core_reset_snapshots[0]);
+  endtask
+
+  //--------------------------------------------------------------------------
   // Run
   //--------------------------------------------------------------------------
 
@@ -2598,6 +2931,7 @@
     hclk_phase = test_rng.below(2500) * 0.001;
     model = new();
     router = new(LANES);
+    status = new(SNAPSHOT_RETURN_CYCLES, SNAPSHOT_SPACING_CYCLES);
 
     core_rst_n = 1'b0;
     hresetn = 1'b0;
@@ -2641,6 +2975,7 @@
       "early": test_early();
       "resets": test_resets();
       "ahb": test_ahb();
+      "hstatus": test_hstatus();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/vq_model_pkg.sv
+++ b/tb/vq_model_pkg.sv
@@ -83,6 +83,20 @@
     longint made_cycle;
   } made_record_t;
 
+  // A QSTAT and QDROP pair, either half of which may be unknown
+  typedef struct {
+    bit stat_known;
+    bit [31:0] stat;
+    bit drop_known;
+    bit [31:0] drop;
+  } snapshot_t;
+
+  typedef struct {
+    longint cycle;
+    bit certain;
+    snapshot_t snapshot;
+  } status_token_t;
+
   // Error count of model and bench
   int unsigned error_count = 0;
   int unsigned error_limit = 30;
@@ -625,7 +639,7 @@
           report_error($sformatf("cycle %0d: fault write %h to %h while lane %0d has no record pending",
                                  cycle, bits, address, lane));
         else
-          report_error($sformatf("cycle %0d: fault write %h to %h matches no record of lane %0d, the oldest is %h",
+          report_error($sformatf("cycle %0d: fault write %h to %h candidates no record of lane %0d, the oldest is %h",
                                  cycle, bits, address, lane, lane_records[lane][0].bits));
         return;
       end
@@ -671,6 +685,34 @@
       end
     endfunction
 
+    // The state that a snapshot of queue q would show once the queue tokens posted so far are applied
+    function bit predict(int q, output bit [31:0] stat, output bit [31:0] drop);
+      bit [15:0] tail_next;
+      bit phase_next;
+      bit overflow_next;
+      bit configured_next;
+      bit [15:0] drops_next;
+      stat = '0;
+      drop = '0;
+      if (!state_known[q]) return 0;
+      tail_next = tail[q];
+      phase_next = phase[q];
+      overflow_next = overflow[q];
+      configured_next = configured[q];
+      drops_next = drops[q];
+      for (int k = 0; k < pending[q].size(); k++)
+        if (pending[q][k].configure) begin
+          configured_next = 1;
+          tail_next = 0;
+          phase_next = 1;
+          overflow_next = 0;
+          drops_next = 0;
+        end
+      stat = {13'd0, configured_next, overflow_next, phase_next, tail_next};
+      drop = {16'd0, drops_next};
+      return 1;
+    endfunction
+
     // Compares a QSTAT and QDROP snapshot with the model
     function void check_snapshot(int q, bit [31:0] qstat, bit [31:0] qdrop);
       bit [31:0] expected_stat;
@@ -687,4 +729,220 @@
     endfunction
   endclass
 
+  function automatic snapshot_t unknown_snapshot();
+    snapshot_t snapshot;
+    snapshot.stat_known = 0;
+    snapshot.stat = '0;
+    snapshot.drop_known = 0;
+    snapshot.drop = '0;
+    return snapshot;
+  endfunction
+
+  function automatic string snapshot_text(snapshot_t snapshot);
+    return $sformatf("%s/%s", snapshot.stat_known ? $sformatf("%h", snapshot.stat) : "?",
+                     snapshot.drop_known ? $sformatf("%0d", snapshot.drop) : "?");
+  endfunction
+
+  // Status side of the slave: the snapshots still to come and the values
+  // that STATUS[2], QSTAT and QDROP may hold. Cycles are hclk cycles at the
+  // end of a data phase. A snapshot is never seen to return, so returns are
+  // bounded from below by the crossing (return_cycles after the write, and
+  // spacing_cycles after the previous one) and known to be complete when
+  // busy reads 0 or when STATUS[2] rises. A snapshot on its way back when
+  // the core reset falls may still be taken, and may then read as zeros.
+  class vq_status;
+    int return_cycles;
+    int spacing_cycles;
+    // QSEL writes since the last hresetn, not yet known to be back
+    status_token_t fresh[$];
+    // Tokens of QSEL writes from before the last hresetn
+    status_token_t stale[$];
+    // Writes that a core reset either let return or dropped
+    status_token_t unsure[$];
+    // What QSTAT and QDROP held before the fresh and unsure writes
+    snapshot_t held[$];
+    // STATUS[2]: 0 must read 0, 1 must read 1, 2 set by the snapshots in flight, 3 unknown
+    int flag;
+    int loads_seen;
+    int stale_seen;
+
+    function new(int return_after, int spacing);
+      return_cycles = return_after;
+      spacing_cycles = spacing;
+      held.push_back(cleared_snapshot());
+      flag = 0;
+      loads_seen = 0;
+      stale_seen = 0;
+    endfunction
+
+    function int outstanding();
+      return stale.size() + fresh.size();
+    endfunction
+
+    // hresetn clears the registers, and every token sent so far becomes stale
+    function void hreset();
+      foreach (fresh[k]) stale.push_back(fresh[k]);
+      stale_seen += fresh.size();
+      fresh.delete();
+      unsure.delete();
+      held.delete();
+      held.push_back(cleared_snapshot());
+      flag = 0;
+    endfunction
+
+    // A QSEL write answered OKAY. Uncertain when the core side was going into reset.
+    function void write(longint cycle, snapshot_t snapshot, bit certain);
+      status_token_t token;
+      token.cycle = cycle;
+      token.certain = certain;
+      token.snapshot = snapshot;
+      fresh.push_back(token);
+      flag = certain ? 2 : 3;
+    endfunction
+
+    // Activity at the router that the predictions of writes in flight did not foresee
+    function void blur();
+      foreach (fresh[k]) fresh[k].snapshot = unknown_snapshot();
+    endfunction
+
+    // Every token not yet back is dropped, or returned just before the reset
+    function void core_reset();
+      if (fresh.size() != 0) begin
+        foreach (fresh[k]) unsure.push_back(fresh[k]);
+        fresh.delete();
+        flag = 3;
+      end
+      stale.delete();
+    endfunction
+
+    function void all_returned();
+      stale.delete();
+      if (fresh.size() == 0) return;
+      if (fresh[fresh.size() - 1].certain) begin
+        held.delete();
+        held.push_back(fresh[fresh.size() - 1].snapshot);
+        unsure.delete();
+        flag = 1;
+        loads_seen++;
+      end else begin
+        foreach (fresh[k]) unsure.push_back(fresh[k]);
+        flag = 3;
+      end
+      fresh.delete();
+    endfunction
+
+    // The earliest hclk cycle at which the last outstanding snapshot can be back
+    function longint earliest_return(output longint written);
+      longint earliest;
+      earliest = -1;
+      written = -1;
+      foreach (stale[k])
+        if (stale[k].certain) begin
+          earliest = (earliest + spacing_cycles > stale[k].cycle + return_cycles) ?
+                     earliest + spacing_cycles : stale[k].cycle + return_cycles;
+          written = stale[k].cycle;
+        end
+      foreach (fresh[k])
+        if (fresh[k].certain) begin
+          earliest = (earliest + spacing_cycles > fresh[k].cycle + return_cycles) ?
+                     earliest + spacing_cycles : fresh[k].cycle + return_cycles;
+          written = fresh[k].cycle;
+        end
+      return earliest;
+    endfunction
+
+    function snapshot_t cleared_snapshot();
+      snapshot_t cleared;
+      cleared = unknown_snapshot();
+      cleared.stat_known = 1;
+      cleared.drop_known = 1;
+      return cleared;
+    endfunction
+
+    function string candidates_text();
+      string text;
+      text = "";
+      foreach (held[k]) text = {text, (text == "") ? "" : ", ", snapshot_text(held[k])};
+      if (unsure.size() != 0) text = {text, (text == "") ? "" : ", ", snapshot_text(cleared_snapshot())};
+      foreach (unsure[k]) text = {text, (text == "") ? "" : ", ", snapshot_text(unsure[k].snapshot)};
+      foreach (fresh[k]) text = {text, (text == "") ? "" : ", ", snapshot_text(fresh[k].snapshot)};
+      return text;
+    endfunction
+
+    // STATUS read. Busy is judged only while the core side is known to run.
+    // Settled means no snapshot dropped by a core reset can still arrive.
+    function void read_status(bit [31:0] value, longint cycle, bit judged, bit settled);
+      longint earliest;
+      longint written;
+      if (judged && value[0] === 1'b0) begin
+        earliest = earliest_return(written);
+        if (cycle < earliest)
+          report_error($sformatf("hclk cycle %0d: busy read as 0, but the snapshot of the QSEL write at cycle %0d (%0d stale, %0d since hresetn) cannot be back before cycle %0d",
+                                 cycle, written, stale.size(), fresh.size(), earliest));
+        if (flag == 2 && value[2] !== 1'b1)
+          report_error($sformatf("hclk cycle %0d: busy read as 0 but STATUS[2] is %b after a QSEL write", cycle,
+                                 value[2]));
+        all_returned();
+      end
+      if (flag == 2 && value[2] === 1'b1) begin
+        earliest = earliest_return(written);
+        if (cycle < earliest)
+          report_error($sformatf("hclk cycle %0d: STATUS[2] rose before the snapshot of the QSEL write at cycle %0d could be back (cycle %0d)",
+                                 cycle, written, earliest));
+        all_returned();
+      end
+      if (flag == 3 && fresh.size() == 0 && settled) begin
+        // Only the last snapshot sets STATUS[2], with its own state or with zeros
+        if (value[2] === 1'b1 && unsure.size() != 0) begin
+          held.delete();
+          held.push_back(unsure[unsure.size() - 1].snapshot);
+          held.push_back(cleared_snapshot());
+        end else if (value[2] === 1'b0) begin
+          for (int k = 0; k + 1 < unsure.size(); k++) held.push_back(unsure[k].snapshot);
+          if (unsure.size() > 1) held.push_back(cleared_snapshot());
+        end
+        unsure.delete();
+        flag = (value[2] === 1'b1) ? 1 : 0;
+      end
+      if (flag == 0 && value[2] !== 1'b0)
+        report_error($sformatf("hclk cycle %0d: STATUS[2] is %b with no snapshot taken since hresetn or the last QSEL write",
+                               cycle, value[2]));
+      if (flag == 1 && value[2] !== 1'b1)
+        report_error($sformatf("hclk cycle %0d: STATUS[2] is %b after the last snapshot returned", cycle, value[2]));
+    endfunction
+
+    // QSTAT (drop 0) or QDROP (drop 1) read
+    function void read_state(bit drop, bit [31:0] value, longint cycle, bit settled);
+      snapshot_t candidates[$];
+      snapshot_t candidate;
+      foreach (held[k]) candidates.push_back(held[k]);
+      if (unsure.size() != 0) candidates.push_back(cleared_snapshot());
+      foreach (unsure[k]) candidates.push_back(unsure[k].snapshot);
+      foreach (fresh[k]) candidates.push_back(fresh[k].snapshot);
+      for (int k = candidates.size() - 1; k >= 0; k--) begin
+        candidate = candidates[k];
+        if ((drop ? candidate.drop_known : candidate.stat_known) && (drop ? candidate.drop : candidate.stat) != value)
+          candidates.delete(k);
+      end
+      if (candidates.size() == 0) begin
+        report_error($sformatf("hclk cycle %0d: %s reads %h, but QSTAT/QDROP may hold only %s", cycle,
+                               drop ? "QDROP" : "QSTAT", value, candidates_text()));
+        candidate = unknown_snapshot();
+        candidates.push_back(candidate);
+      end
+      if (fresh.size() != 0 || !settled) return;
+      // Nothing can load the registers now, so they keep the value read
+      for (int k = 0; k < candidates.size(); k++)
+        if (drop) begin
+          candidates[k].drop_known = 1;
+          candidates[k].drop = value;
+        end else begin
+          candidates[k].stat_known = 1;
+          candidates[k].stat = value;
+        end
+      held = candidates;
+      unsure.delete();
+    endfunction
+  endclass
+
 endpackage
