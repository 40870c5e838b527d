diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -14,3 +14,4 @@
 # Random start states that tripped the completion queue checks before the first reset
 +test=resets +seed=22 +verilator+rand+reset+2 +verilator+seed+22
 +test=resets +seed=122 +verilator+rand+reset+2 +verilator+seed+122
++test=hstatus +seed=14
diff -ruN a/tb/vq_bench.sv b/tb/vq_bench.sv
--- a/tb/vq_bench.sv
+++ b/tb/vq_bench.sv
@@ -2581,7 +2581,7 @@
 
   int status_cases = 0;
   int busy_clear_earliest = 1000;
-  int core_reset_snapshots[3] = '{default: 0};
+  int core_reset_snapshots[2] = '{default: 0};
 
   // Queues 7, 9 and 20 differ in every QSTAT field and in QDROP
   // The bench is built with every task inlined at each call, so the steps
@@ -2717,7 +2717,7 @@
   // Queue 7's snapshot is complete, then a QSEL write to queue 9 and a core
   // reset delay cycles later (none for a negative delay). QSTAT, QDROP and
   // STATUS[2] keep their values unless queue 9's snapshot came back first,
-  // or was on its way back and read as zeros.
+  // or was on its way back and was taken with queue 9's values.
   task automatic core_reset_case(int delay, int kind, int extra);
     longint written;
     bit [31:0] value;
@@ -2762,11 +2762,10 @@
       read_register(ADDRESS_STATUS, value, error);
       read_register(ADDRESS_QSTAT, qstat, error);
       read_register(ADDRESS_QDROP, qdrop, error);
-      if (value[2] === 1'b1 && delay >= 0) old_state = (qstat == 0 && qdrop == 0) ? unknown_snapshot() : new_state;
-      if (delay >= 0) core_reset_snapshots[old_state.stat_known ? value[2] : 2]++;
-      if (!old_state.stat_known) old_state = status.cleared_snapshot();
+      if (value[2] === 1'b1 && delay >= 0) old_state = new_state;
+      if (delay >= 0) core_reset_snapshots[value[2] === 1'b1]++;
       if (delay < 0 && value[2] !== 1'b1) fail($sformatf("%s: STATUS[2] cleared by a core reset alone", label));
-      if (qstat !== old_state.stat || qdrop !== old_state.drop)
+      if (!old_state.stat_known || !old_state.drop_known || qstat !== old_state.stat || qdrop !== old_state.drop)
         fail($sformatf("%s: QSTAT/QDROP read %h/%0d after it, expected %s", label, qstat, qdrop,
                        snapshot_text(old_state)));
     end
@@ -2833,12 +2832,564 @@
     status_cases++;
   endtask
 
+  // Core resets across the return of a snapshot. The fall is placed from the
+  // edge that ends a QSEL write, and back-to-back QSTAT reads show the edge,
+  // if any, at which each snapshot loaded.
+  int window_taken = 0;
+  int window_dropped = 0;
+  int window_before = 0;
+  bit [3:0] window_quarters[2] = '{default: 0};
+  int window_both = 0;
+  int window_pairs = 0;
+  int window_cases = 0;
+  int window_unjudged = 0;
+  // Return lags in hclk cycles: [0] for a lone or first QSEL write, [1] for
+  // the second of two written back to back
+  int lag_lowest[2] = '{1000, 1000};
+  int lag_highest[2] = '{0, 0};
+
+  // Eight write edges in a row meet 29 core cycles, so they cover every
+  // phase of the core clock to within 0.09 ns
+  task automatic measure_return_lags();
+    snapshot_t shapes[3];
+    int targets[3] = '{7, 9, 20};
+    int write_ids[2];
+    int picks[2];
+    int first_read;
+    int lag;
+    longint start;
+    longint loaded[2];
+    bit [31:0] value;
+    bit error;
+
+    for (int k = 0; k < 3; k++) shapes[k] = queue_snapshot(targets[k]);
+    for (int phase = 0; phase < 8; phase++) begin
+      wait_tables();
+      read_register(ADDRESS_QSTAT, value, error);
+      picks[0] = (value === shapes[0].stat) ? 1 : 0;
+      picks[1] = (value === shapes[0].stat || value === shapes[1].stat) ? 2 : 1;
+      start = hclk_cycle + 4;
+      start += (64 + phase - start % 8) % 8;
+      until_hclk_cycle(start - 2);
+      for (int k = 0; k < 2; k++) ahb_post(ADDRESS_QSEL, 1, 32'(targets[picks[k]]), write_ids[k]);
+      first_read = ahb_next_id;
+      for (int k = 0; k < 24; k++) post_read(ADDRESS_QSTAT);
+      ahb_drain();
+
+      loaded = '{-1, -1};
+      for (int id = first_read; id < first_read + 24; id++)
+        for (int k = 0; k < 2; k++)
+          if (loaded[k] < 0 && (k == 0 || loaded[0] >= 0) && !result_error[id % 1024] &&
+              result_data[id % 1024] === shapes[picks[k]].stat)
+            loaded[k] = result_cycle[id % 1024] - 1;
+      for (int k = 0; k < 2; k++) begin
+        lag = int'(loaded[k] - result_cycle[write_ids[k] % 1024]);
+        if (loaded[k] < 0 || result_error[write_ids[k] % 1024]) begin
+          fail($sformatf("bench: the snapshot of QSEL %0d never loaded within 24 reads", targets[picks[k]]));
+          continue;
+        end
+        if (lag < lag_lowest[k]) lag_lowest[k] = lag;
+        if (lag > lag_highest[k]) lag_highest[k] = lag;
+      end
+    end
+  endtask
+
+  // Queue 9's snapshot is in place, then QSEL 7 (variant 0) or QSEL 20 and 7
+  // (1, 2), and core_rst_n falls offset ns after the edge that ends the first
+  // (1) or the last write. Variants 3 to 5 add hresetn: with the fall, two
+  // cycles into the core reset, or just before the fall. A QSTAT read or a
+  // QSEL write (kind 1 or 2) follows each reset.
+  task automatic window_case(int variant, realtime offset, int kind);
+    snapshot_t shapes[3];
+    int queues[$];
+    int write_ids[$];
+    int polled[$];
+    int id;
+    int target;
+    int hreset_id;
+    int after_id;
+    int after_kind;
+    int judged_id;
+    int loaded;
+    int shape;
+    int quarter;
+    longint target_edge;
+    longint fall_cycle;
+    longint load_edge;
+    realtime fall_time;
+    string written;
+    bit [31:0] value;
+    bit [31:0] qstat;
+    bit [31:0] qdrop;
+    bit error;
+    bit reported;
+    string label;
+
+    check_queue(20);
+    check_queue(7);
+    check_queue(9);
+    shapes[0] = queue_snapshot(9);
+    shapes[1] = queue_snapshot(20);
+    shapes[2] = queue_snapshot(7);
+    if (!shapes[0].stat_known || !shapes[1].stat_known || !shapes[2].stat_known || shapes[2].stat[15:0] == 0 ||
+        shapes[2].stat[18:16] != 3'b111 || shapes[2].drop == 0)
+      fail($sformatf("bench: queue 7 has a zero field or the router is not idle (%s)", snapshot_text(shapes[2])));
+
+    // Writes and QSTAT reads until a few cycles after the core reset
+    written = "7";
+    if (variant == 1 || variant == 2) begin
+      queues.push_back(20);
+      written = "20, 7";
+    end
+    queues.push_back(7);
+    target = (variant == 1) ? 0 : queues.size() - 1;
+    hreset_id = -1;
+    @(posedge hclk);
+    #(hclk_period * 0.1);
+    foreach (queues[k]) begin
+      ahb_post(ADDRESS_QSEL, 1, 32'(queues[k]), id);
+      write_ids.push_back(id);
+    end
+    if (variant < 3)
+      for (int k = 0; k < int'((offset + core_reset_length()) / hclk_period) + 4; k++) begin
+        polled.push_back(ahb_next_id);
+        post_read(ADDRESS_QSTAT);
+      end
+    while (ahb_completed <= write_ids[target]) begin
+      @(posedge hclk);
+      #(hclk_period * 0.1);
+    end
+    target_edge = result_cycle[write_ids[target] % 1024];
+    if (result_error[write_ids[target] % 1024])
+      fail($sformatf("bench: QSEL %0d got ERROR before the core reset", queues[target]));
+
+    // Place the fall
+    #(offset - hclk_period * 0.1);
+    if (variant == 5) begin
+      hreset_request = HRESET_CYCLES;
+      hreset_id = ahb_next_id;
+      first_transfer(kind, 9);
+      wait (hresetn === 1'b0);
+      #(hclk_period * 0.5);
+    end
+    quarter = int'($floor(offset * 4.0 / hclk_period)) % 4;
+    label = $sformatf("core reset %0.3f ns after the edge %0d that ends QSEL %0d of QSEL %s%s", offset, target_edge,
+                      queues[target], written, (variant >= 3) ? $sformatf(" with hresetn (%0d)", variant - 3) : "");
+    fall_time = $realtime;
+    fall_cycle = hclk_cycle;
+    core_reset_fall();
+    if (variant == 3 || variant == 4) begin
+      if (variant == 4) hclk_cycles(2);
+      hreset_request = HRESET_CYCLES;
+      hreset_id = ahb_next_id;
+      first_transfer(kind, 9);
+    end
+    #(fall_time + core_reset_length() - $realtime);
+    core_reset_rise();
+
+    // Registers once the core reset is over, then one more transfer
+    judged_id = ahb_next_id;
+    if (variant < 3) begin
+      post_read(ADDRESS_STATUS);
+      post_read(ADDRESS_QSTAT);
+      post_read(ADDRESS_QDROP);
+    end
+    after_id = ahb_next_id;
+    after_kind = (variant >= 3) ? 3 - kind : kind;
+    first_transfer(after_kind, 9);
+    post_read(ADDRESS_STATUS);
+    post_read(ADDRESS_QSTAT);
+    post_read(ADDRESS_QDROP);
+    ahb_drain();
+    while (hreset_active || hreset_request != 0) hclk_cycles(1);
+    if (variant >= 3) for (int i = 0; i < 4; i++) stage_intended[i] = '0;
+    wait_core_ready();
+    read_register(ADDRESS_STATUS, value, error);
+    read_register(ADDRESS_QSTAT, qstat, error);
+    read_register(ADDRESS_QDROP, qdrop, error);
+    window_cases++;
+    status_cases++;
+
+    if (variant >= 3) begin
+      window_both++;
+      if ((hreset_id >= 0 && kind == 2 && !result_error[hreset_id % 1024]) ||
+          (after_kind == 2 && !result_error[after_id % 1024])) begin
+        window_unjudged++;
+        return;
+      end
+      if (value[2] !== 1'b0 || qstat !== 0 || qdrop !== 0)
+        fail($sformatf("%s: STATUS[2] %b, QSTAT/QDROP %h/%0d, expected all clear", label, value[2], qstat, qdrop));
+      return;
+    end
+
+    // Load edges, from the QSTAT reads. Each read shows the state after the
+    // edge that ends its address phase.
+    loaded = 0;
+    load_edge = -1;
+    reported = 0;
+    foreach (polled[k]) begin
+      id = polled[k];
+      if (result_error[id % 1024]) continue;
+      shape = -1;
+      for (int j = queues.size() - 1; j >= loaded; j--)
+        if (result_data[id % 1024] === shapes[(queues[j] == 20) ? 1 : 2].stat) shape = j + 1;
+      if (shape < 0 && result_data[id % 1024] === shapes[(loaded == 0) ? 0 : (queues[loaded - 1] == 20) ? 1 : 2].stat)
+        shape = loaded;
+      if (shape < 0) begin
+        if (!reported)
+          fail($sformatf("%s: QSTAT read %h after edge %0d, not a snapshot of the writes in turn", label,
+                         result_data[id % 1024], result_cycle[id % 1024] - 1));
+        reported = 1;
+        continue;
+      end
+      if (shape > target && loaded <= target) load_edge = result_cycle[id % 1024] - 1;
+      loaded = shape;
+    end
+
+    // Sort the outcome of the timed snapshot
+    if (load_edge >= 0 && load_edge <= fall_cycle) begin
+      window_before++;
+    end else if (load_edge > fall_cycle) begin
+      window_taken++;
+      window_quarters[0][quarter] = 1;
+      if (queues.size() == 2) window_pairs++;
+    end else begin
+      window_dropped++;
+      window_quarters[1][quarter] = 1;
+      if (queues.size() == 2) window_pairs++;
+    end
+
+    // The registers hold the last snapshot loaded, taken or not, exactly.
+    // They are read before the transfer after the reset, since a QSEL write
+    // there sends a snapshot of its own.
+    value = result_data[judged_id % 1024];
+    qstat = result_data[(judged_id + 1) % 1024];
+    qdrop = result_data[(judged_id + 2) % 1024];
+    shape = (loaded == 0) ? 0 : (queues[loaded - 1] == 20) ? 1 : 2;
+    if (qstat !== shapes[shape].stat || qdrop !== shapes[shape].drop || value[2] !== (loaded == queues.size()))
+      fail($sformatf("%s (%s): STATUS[2] %b, QSTAT/QDROP %h/%0d, expected STATUS[2] %b and %s", label,
+                     (load_edge < 0) ? "dropped" : $sformatf("loaded at edge %0d, fall after edge %0d", load_edge,
+                     fall_cycle), value[2], qstat, qdrop, loaded == queues.size(), snapshot_text(shapes[shape])));
+    if (after_kind == 1 && result_data[after_id % 1024] !== qstat)
+      fail($sformatf("%s: QSTAT read %h in the first free cycle after the reset and %h later", label,
+                     result_data[after_id % 1024], qstat));
+  endtask
+
+  int coincide_hits[2] = '{default: 0};
+  int coincide_steps[2] = '{default: 0};
+  int coincide_taken = 0;
+  int coincide_predicted = 0;
+  int coincide_seen = 0;
+  int stale_wait_worst = 0;
+  bit queues_lost = 0;
+  // The four tokens in the FIFO drain within one snapshot round trip (about
+  // four hclk cycles) each, so no write should wait longer than this
+  localparam int STALE_WAIT_CYCLES = 16;
+
+  // Queues 7, 9 and 10 with no zero field in QSTAT or QDROP, apart in tail and drops
+  task automatic shape_full_queues();
+    snapshot_t shapes[3];
+    int targets[3] = '{7, 9, 10};
+    int sizes[3] = '{3, 2, 4};
+    int denies[3] = '{10, 5, 19};
+    for (int k = 0; k < 3; k++) configure_queue(targets[k], 64'h0000_0003_0000_0000 + 64'(k) * 64'h1_0000, sizes[k]);
+    for (int k = 0; k < 3; k++) begin
+      point_contexts(targets[k], 0, targets[k]);
+      deny_burst(denies[k], 4);
+    end
+    drain_faults();
+    for (int k = 0; k < 3; k++) begin
+      check_queue(targets[k]);
+      shapes[k] = queue_snapshot(targets[k]);
+      if (!shapes[k].stat_known || !shapes[k].drop_known || shapes[k].stat[15:0] == 0 ||
+          shapes[k].stat[18:16] != 3'b111 || shapes[k].drop == 0)
+        fail($sformatf("bench: queue %0d has a zero field (%s)", targets[k], snapshot_text(shapes[k])));
+    end
+    if (shapes[0].stat == shapes[1].stat || shapes[0].stat == shapes[2].stat || shapes[1].stat == shapes[2].stat ||
+        shapes[0].drop == shapes[1].drop || shapes[0].drop == shapes[2].drop || shapes[1].drop == shapes[2].drop)
+      fail($sformatf("bench: queues 7, 9 and 10 were not shaped apart (%s, %s, %s)", snapshot_text(shapes[0]),
+                     snapshot_text(shapes[1]), snapshot_text(shapes[2])));
+  endtask
+
+  // QSEL 7, then QSEL 10 with its data phase ending step cycles after the
+  // edge at which queue 7's snapshot is expected back. With core_reset set,
+  // core_rst_n falls one hclk cycle after that edge, for its minimum length.
+  // Every read shows the state after the edge that ends its address phase,
+  // since the slave returns the registers' next values.
+  task automatic coincide_case(int step, bit core_reset);
+    snapshot_t shapes[3];
+    bit [31:0] addresses[$];
+    int ids[$];
+    longint probe_written;
+    longint written;
+    longint lag;
+    longint predicted;
+    longint before_edge;
+    longint after_edge;
+    longint edge_number;
+    int probe_id;
+    int first_id;
+    int second_id;
+    int id;
+    int shape;
+    int seen;
+    int last_shape;
+    bit second_accepted;
+    bit valid_read;
+    bit reported;
+    bit rule_reported;
+    bit [31:0] value;
+    bit [31:0] qstat;
+    bit [31:0] qdrop;
+    bit error;
+    string label;
+    string outcome;
+
+    label = $sformatf("QSEL 7, QSEL 10 ending %0d cycles after queue 7's return", step);
+    if (core_reset) label = {label, ", core reset"};
+
+    // Time a QSEL 9 write by its STATUS[2]. The lag repeats every 8 hclk
+    // cycles (29 core cycles at the specified periods), so it predicts queue 7's.
+    wait_tables();
+    probe_id = ahb_next_id;
+    post_write(ADDRESS_QSEL, 32'd9);
+    for (int k = 0; k < 20; k++) post_read(ADDRESS_STATUS);
+    ahb_drain();
+    probe_written = result_cycle[probe_id % 1024];
+    lag = -1;
+    for (id = probe_id + 20; id > probe_id; id--)
+      if (!result_error[id % 1024] && result_data[id % 1024][2] === 1'b1)
+        lag = result_cycle[id % 1024] - 1 - probe_written;
+    if (lag < 0 || result_error[probe_id % 1024]) begin
+      fail($sformatf("bench: queue 9's snapshot did not come back within 20 STATUS reads"));
+      return;
+    end
+    wait_tables();
+    read_register(ADDRESS_QSTAT, qstat, error);
+    read_register(ADDRESS_QDROP, qdrop, error);
+    router.check_snapshot(9, qstat, qdrop);
+    shapes[0] = queue_snapshot(9);
+    shapes[1] = queue_snapshot(7);
+    shapes[2] = queue_snapshot(10);
+
+    // QSTAT reads fill the bus between the two writes
+    written = probe_written + 8 * ((hclk_cycle + 3 - probe_written) / 8 + 1);
+    predicted = written + lag;
+    until_hclk_cycle(written - 2);
+    first_id = ahb_next_id;
+    post_write(ADDRESS_QSEL, 32'd7);
+    for (int k = 0; k < lag + step - 1; k++) begin
+      addresses.push_back(ADDRESS_QSTAT);
+      ids.push_back(ahb_next_id);
+      post_read(ADDRESS_QSTAT);
+    end
+    until_hclk_cycle(predicted + step - 2);
+    post_write(ADDRESS_QSEL, 32'd10);
+    second_id = ahb_next_id - 1;
+    for (int k = 0; k < 30; k++) begin
+      addresses.push_back((k % 3 == 0) ? ADDRESS_STATUS : (k % 3 == 1) ? ADDRESS_QSTAT : ADDRESS_QDROP);
+      ids.push_back(ahb_next_id);
+      post_read(addresses[addresses.size() - 1]);
+    end
+
+    if (core_reset) begin
+      until_hclk_cycle(predicted + 1);
+      core_reset_fall();
+      #(core_reset_length());
+      core_reset_rise();
+    end
+    ahb_drain();
+    if (core_reset) wait_core_ready();
+    wait_tables();
+    for (int k = 0; k < 3; k++) begin
+      addresses.push_back((k == 0) ? ADDRESS_STATUS : (k == 1) ? ADDRESS_QSTAT : ADDRESS_QDROP);
+      ids.push_back(ahb_next_id);
+      post_read(addresses[addresses.size() - 1]);
+    end
+    ahb_drain();
+
+    second_accepted = !result_error[second_id % 1024];
+    outcome = second_accepted ? "OKAY" : "ERROR";
+    coincide_steps[core_reset]++;
+
+    // Snapshots load in the order written, and once STATUS[2] reads 1 QSTAT
+    // and QDROP hold the last accepted write's snapshot
+    last_shape = second_accepted ? 2 : 1;
+    before_edge = written;
+    after_edge = -1;
+    seen = 0;
+    valid_read = 0;
+    reported = 0;
+    rule_reported = 0;
+    foreach (addresses[k]) begin
+      id = ids[k];
+      value = result_data[id % 1024];
+      edge_number = result_cycle[id % 1024] - 1;
+      if (result_error[id % 1024]) continue;
+      if (addresses[k] == ADDRESS_STATUS) begin
+        if (!reported && value[2] !== 1'b1 && seen == last_shape) begin
+          fail($sformatf("%s: STATUS[2] read %b after edge %0d, with the snapshot of QSEL %0d already in place", label,
+                         value[2], edge_number, (last_shape == 2) ? 10 : 7));
+          reported = 1;
+        end
+        valid_read = value[2] === 1'b1;
+        continue;
+      end
+      shape = -1;
+      for (int s = last_shape; s >= seen; s--)
+        if (value === ((addresses[k] == ADDRESS_QSTAT) ? shapes[s].stat : shapes[s].drop)) shape = s;
+      if (shape < 0) begin
+        if (!reported)
+          fail($sformatf("%s: %s read %h after edge %0d, expected queue %0d's or a later snapshot (QSEL 7 written at %0d, QSEL 10 %s at %0d)",
+                         label, (addresses[k] == ADDRESS_QSTAT) ? "QSTAT" : "QDROP", value, edge_number,
+                         (seen == 0) ? 9 : (seen == 1) ? 7 : 10, result_cycle[first_id % 1024], outcome,
+                         result_cycle[second_id % 1024]));
+        reported = 1;
+        continue;
+      end
+      if (shape == 0) before_edge = edge_number;
+      else if (after_edge < 0) after_edge = edge_number;
+      seen = shape;
+      if (!rule_reported && valid_read && shape != last_shape) begin
+        fail($sformatf("%s: STATUS[2] read 1, then %s read %h after edge %0d, not the snapshot of QSEL %0d", label,
+                       (addresses[k] == ADDRESS_QSTAT) ? "QSTAT" : "QDROP", value, edge_number,
+                       (last_shape == 2) ? 10 : 7));
+        rule_reported = 1;
+      end
+    end
+    if (valid_read !== (seen == last_shape))
+      fail($sformatf("%s: STATUS[2] read %b at the end, with queue %0d's snapshot in QSTAT and QDROP", label,
+                     valid_read, (seen == 0) ? 9 : (seen == 1) ? 7 : 10));
+
+    // Queue 7's return lies after the last read of queue 9's values and at
+    // or before the first read of a later snapshot. Next to QSEL 10's data
+    // phase that bracket is two edges wide, so a hit relies on the prediction.
+    if (seen == 2) coincide_taken++;
+    if (after_edge >= 0 && before_edge < predicted && predicted <= after_edge &&
+        result_cycle[first_id % 1024] == written) begin
+      coincide_predicted++;
+      if (after_edge == before_edge + 1) coincide_seen++;
+      if (second_accepted && result_cycle[second_id % 1024] == predicted) coincide_hits[core_reset]++;
+    end
+    status_cases++;
+  endtask
+
+  // QSEL 7, then hresetn low for two cycles before its snapshot is back, so
+  // the slave drops that snapshot. From the first cycle after the reset QSEL
+  // 9 and QSEL 10, QSTAT reads, then the staging words and four head updates
+  // of queue 10, each followed by a QSTAT read.
+  task automatic stale_ack_case();
+    snapshot_t shapes[3];
+    int queues[$];
+    bit [127:0] words;
+    longint written;
+    int first_id;
+    int last_id;
+    int qstat_ids[$];
+    int limit;
+    int waits;
+    int order;
+    int seen;
+    bit [31:0] value;
+    bit [31:0] qstat;
+    bit [31:0] qdrop;
+    bit [31:0] qsel;
+    bit error;
+    string label;
+
+    label = "QSEL 7, hresetn, QSEL 9, QSEL 10 and four commits";
+    shapes[0] = queue_snapshot(7);
+    shapes[1] = queue_snapshot(9);
+    shapes[2] = queue_snapshot(10);
+    words = pack_queue_words(image_queue[10]);
+    wait_tables();
+
+    queues.push_back(7);
+    qsel_writes(queues, 0, written);
+    hreset_request = HRESET_CYCLES;
+    first_id = ahb_next_id;
+    post_write(ADDRESS_QSEL, 32'd9);
+    post_write(ADDRESS_QSEL, 32'd10);
+    for (int k = 0; k < 12; k++) begin
+      qstat_ids.push_back(ahb_next_id);
+      post_read(ADDRESS_QSTAT);
+    end
+    for (int i = 0; i < 4; i++) begin
+      post_write(ADDRESS_STAGE + 32'(4 * i), words[32*i+:32]);
+      stage_intended[i] = words[32*i+:32];
+    end
+    for (int k = 0; k < 4; k++) begin
+      commit(TOKEN_QUEUE_HEAD, 10);
+      qstat_ids.push_back(ahb_next_id);
+      post_read(ADDRESS_QSTAT);
+    end
+    for (int k = 0; k < 8; k++) begin
+      qstat_ids.push_back(ahb_next_id);
+      post_read(ADDRESS_QSTAT);
+    end
+    last_id = ahb_next_id - 1;
+
+    // A write held past this has a token stuck behind the status token
+    for (limit = 0; ahb_completed <= last_id && limit < 200; limit++) hclk_cycles(1);
+    if (ahb_completed <= last_id) begin
+      fail($sformatf("%s: transfer %0d of %0d still waiting after %0d hclk cycles, ahb_readyout %b", label,
+                     ahb_completed - first_id + 1, last_id - first_id + 1, limit, ahb_readyout));
+      // A core reset empties the FIFO, so that the run can go on
+      core_reset_pulse();
+      ahb_drain();
+      wait_core_ready();
+      queues_lost = 1;
+    end
+
+    // Wait states, from the spacing of the responses
+    for (int id = first_id + 1; id <= last_id; id++) begin
+      waits = int'(result_cycle[id % 1024] - result_cycle[(id - 1) % 1024]) - 1;
+      if (waits > stale_wait_worst) stale_wait_worst = waits;
+      if (waits > STALE_WAIT_CYCLES)
+        fail($sformatf("%s: transfer %0d of %0d took %0d wait states, at most %0d allowed", label, id - first_id + 1,
+                       last_id - first_id + 1, waits, STALE_WAIT_CYCLES));
+    end
+
+    // QSTAT moves from cleared to queue 9 to queue 10
+    order = 0;
+    seen = 0;
+    foreach (qstat_ids[k]) begin
+      value = result_data[qstat_ids[k] % 1024];
+      if (value === shapes[1].stat && order <= 1) order = 1;
+      else if (value === shapes[2].stat) order = 2;
+      else if (value !== 0 || order != 0) begin
+        fail($sformatf("%s: QSTAT read %h at cycle %0d after %0d of queues 9 and 10 had loaded, expected cleared, %h or %h in turn",
+                       label, value, result_cycle[qstat_ids[k] % 1024], order, shapes[1].stat, shapes[2].stat));
+        break;
+      end
+      seen |= 1 << order;
+    end
+    if (seen[1] !== 1'b1)
+      fail($sformatf("%s: QSTAT never showed queue 9's %h", label, shapes[1].stat));
+
+    // Busy falls and queue 10's snapshot is in place
+    for (limit = 0; limit < 100; limit++) begin
+      read_register(ADDRESS_STATUS, value, error);
+      if (value[0] === 1'b0) break;
+    end
+    if (value[0] !== 1'b0) fail($sformatf("%s: busy still 1 after %0d STATUS reads", label, limit));
+    read_register(ADDRESS_QSTAT, qstat, error);
+    read_register(ADDRESS_QDROP, qdrop, error);
+    read_register(ADDRESS_QSEL, qsel, error);
+    if (value[2] !== 1'b1 || qstat !== shapes[2].stat || qdrop !== shapes[2].drop || qsel !== 10)
+      fail($sformatf("%s: STATUS %h, QSTAT/QDROP %h/%0d and QSEL %0d at the end, expected STATUS[2] 1, %s and 10", label,
+                     value, qstat, qdrop, qsel, snapshot_text(shapes[2])));
+    status_cases++;
+  endtask
+
   task automatic test_hstatus();
     int queues[$];
     int writes[$];
     int delays[$];
     int later[$];
     int pair_delays[6] = '{-1, 0, 1, 3, 6, 10};
+    realtime window_start;
+    int window_steps;
     fault_queues.push_back(7);
     fault_queues.push_back(9);
     power_up();
@@ -2847,6 +3398,22 @@
     write_contexts(12, 100);
     set_control(1, 1);
     wait_tables();
+
+    // A stale snapshot, then a QSEL write stepped across a snapshot's return,
+    // alone and with a core reset one cycle after the return
+    for (int step = -1; step < 19; step++) begin
+      if (step >= 10 || queues_lost) reload_after_core_reset();
+      if (step == 18) break;
+      if (step < 0 || step >= 10 || queues_lost) shape_full_queues();
+      queues_lost = 0;
+      if (step < 0) stale_ack_case();
+      else coincide_case(step % 9 - 4, step >= 9);
+    end
+    $display("stale snapshot case: worst wait %0d cycles; QSEL write ending at the return edge in %0d of %0d steps alone and %0d of %0d with a core reset, returns as predicted %0d (%0d seen to the edge), second snapshots taken %0d",
+             stale_wait_worst, coincide_hits[0], coincide_steps[0], coincide_hits[1], coincide_steps[1],
+             coincide_predicted, coincide_seen, coincide_taken);
+    if (coincide_hits[0] == 0 || coincide_hits[1] == 0)
+      fail("QSEL sweep: no write ended at the edge of the earlier snapshot's return");
     shape_queues();
 
     // hresetn alone: one write before it, the reset starting at each cycle of
@@ -2885,10 +3452,36 @@
       shape_queues();
     end
 
+    // Core reset at each point of a snapshot's return, in steps of 0.31 ns.
+    // The window starts one hclk cycle after the write, or four cycles before
+    // the earliest return if that is later, and ends one cycle after the
+    // latest return of either write. Every variant uses it.
+    measure_return_lags();
+    window_start = hclk_period * ((lag_lowest[0] > 5) ? lag_lowest[0] - 4 : 1);
+    window_steps = int'($ceil((hclk_period * ((lag_highest[1] > lag_highest[0]) ? lag_highest[1] + 1 :
+                                             lag_highest[0] + 1) - window_start) / 0.31)) + 1;
+    for (int step = 0; step < 2 * window_steps; step++) begin
+      window_case((step % 4 == 3) ? 3 + (step / 4) % 3 : (step % 4 == 1) ? 1 + (step / 4) % 2 : 0,
+                  window_start + 0.013 + (step / 2) * 0.31, 1 + (step / 2) % 2);
+      reload_after_core_reset();
+      shape_queues();
+    end
+
     $display("status cases %0d, QSEL writes cut by hresetn %0d, stale tokens %0d, busy first read 0 at %0d cycles after the write",
              status_cases, cut_writes, status.stale_seen, busy_clear_earliest);
-    $display("snapshots in flight at a core reset: %0d taken, %0d taken as zeros, %0d dropped",
-             core_reset_snapshots[1], core_reset_snapshots[2], core_reset_snapshots[0]);
+    $display("snapshots in flight at a core reset: %0d taken, %0d dropped", core_reset_snapshots[1],
+             core_reset_snapshots[0]);
+    $display("snapshot return: %0d to %0d hclk cycles after a lone QSEL write, %0d to %0d after the second of two",
+             lag_lowest[0], lag_highest[0], lag_lowest[1], lag_highest[1]);
+    $display("core reset sweep: %0d cases from %0.3f to %0.3f ns after the write (%0d not judged behind an accepted QSEL write), %0d with hresetn, timed snapshot loaded before the fall %0d, taken on its way back %0d, dropped %0d (%0d behind two QSEL writes)",
+             window_cases, window_start + 0.013, window_start + 0.013 + (window_steps - 1) * 0.31, window_unjudged,
+             window_both, window_before, window_taken, window_dropped, window_pairs);
+    $display("  hclk phase quarters of the fall: taken %b, dropped %b", window_quarters[0], window_quarters[1]);
+    if (window_taken == 0) fail("core reset sweep: no snapshot was taken on its way back");
+    if (window_dropped == 0) fail("core reset sweep: no snapshot was dropped");
+    if (window_before == 0) fail("core reset sweep: no fall came after the snapshot had loaded");
+    if ($countones(window_quarters[0]) < 2 || $countones(window_quarters[1]) < 2)
+      fail("core reset sweep: snapshots taken or dropped at fewer than two hclk phases");
   endtask
 
   //--------------------------------------------------------------------------
diff -ruN a/tb/vq_model_pkg.sv b/tb/vq_model_pkg.sv
--- a/tb/vq_model_pkg.sv
+++ b/tb/vq_model_pkg.sv
@@ -749,7 +749,8 @@
   // bounded from below by the crossing (return_cycles after the write, and
   // spacing_cycles after the previous one) and known to be complete when
   // busy reads 0 or when STATUS[2] rises. A snapshot on its way back when
-  // the core reset falls may still be taken, and may then read as zeros.
+  // the core reset falls may still be taken, and then holds the values that
+  // its token read.
   class vq_status;
     int return_cycles;
     int spacing_cycles;
@@ -863,7 +864,6 @@
       string text;
       text = "";
       foreach (held[k]) text = {text, (text == "") ? "" : ", ", snapshot_text(held[k])};
-      if (unsure.size() != 0) text = {text, (text == "") ? "" : ", ", snapshot_text(cleared_snapshot())};
       foreach (unsure[k]) text = {text, (text == "") ? "" : ", ", snapshot_text(unsure[k].snapshot)};
       foreach (fresh[k]) text = {text, (text == "") ? "" : ", ", snapshot_text(fresh[k].snapshot)};
       return text;
@@ -892,14 +892,12 @@
         all_returned();
       end
       if (flag == 3 && fresh.size() == 0 && settled) begin
-        // Only the last snapshot sets STATUS[2], with its own state or with zeros
+        // Only the last snapshot sets STATUS[2]
         if (value[2] === 1'b1 && unsure.size() != 0) begin
           held.delete();
           held.push_back(unsure[unsure.size() - 1].snapshot);
-          held.push_back(cleared_snapshot());
         end else if (value[2] === 1'b0) begin
           for (int k = 0; k + 1 < unsure.size(); k++) held.push_back(unsure[k].snapshot);
-          if (unsure.size() > 1) held.push_back(cleared_snapshot());
         end
         unsure.delete();
         flag = (value[2] === 1'b1) ? 1 : 0;
@@ -916,7 +914,6 @@
       snapshot_t candidates[$];
       snapshot_t candidate;
       foreach (held[k]) candidates.push_back(held[k]);
-      if (unsure.size() != 0) candidates.push_back(cleared_snapshot());
       foreach (unsure[k]) candidates.push_back(unsure[k].snapshot);
       foreach (fresh[k]) candidates.push_back(fresh[k].snapshot);
       for (int k = candidates.size() - 1; k >= 0; k--) begin
