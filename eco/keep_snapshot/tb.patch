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
@@ -2833,6 +2832,488 @@
     status_cases++;
   endtask
 
+  // Core resets over the return of a snapshot. The snapshot handshake inside
+  // the block is watched only to place the fall and to sort the outcomes.
+  int window_taken[3] = '{default: 0};
+  int window_dropped[3] = '{default: 0};
+  bit [3:0] window_quarters[3] = '{default: 0};
+  int window_both = 0;
+  int window_pairs = 0;
+  int window_cases = 0;
+  int window_unjudged = 0;
+  longint toggle_changes = 0;
+  realtime toggle_time = 0;
+  realtime hclk_rise_time = 0;
+
+  always @(dut.u_fault_router.snap_toggle_q) begin
+    toggle_changes++;
+    toggle_time = $realtime;
+  end
+
+  always @(posedge hclk) hclk_rise_time = $realtime;
+
+  // 0: toggle changed at the router, 1 and 2: in the slave's synchroniser,
+  // taken at the next hclk edge from stage 2. -1: none on its way back.
+  function automatic int snapshot_position();
+    logic stage1;
+    logic stage2;
+    stage1 = dut.u_ahb_slave.u_snap_toggle_sync.stage1_q;
+    stage2 = dut.u_ahb_slave.u_snap_toggle_sync.stage2_q;
+    if (dut.u_fault_router.snap_toggle_q !== stage1) return 0;
+    if (stage1 !== stage2) return 1;
+    if (stage2 !== dut.u_ahb_slave.snap_prev_q) return 2;
+    return -1;
+  endfunction
+
+  // Queue 9's snapshot is in place, then QSEL 7 (variant 0) or QSEL 20 and 7
+  // (1, 2), and core_rst_n falls offset ns after the router takes the first
+  // (1) or the last snapshot. Variants 3 to 5 add hresetn: with the fall,
+  // two cycles into the core reset, or just before the fall. A QSTAT read or
+  // a QSEL write (kind 1 or 2) goes in the first cycle after each reset.
+  task automatic window_case(int variant, realtime offset, int kind);
+    snapshot_t shapes[3];
+    int queues[$];
+    int hreset_id;
+    int after_id;
+    int after_kind;
+    int target;
+    int returned;
+    int position;
+    int quarter;
+    int loaded;
+    longint toggles;
+    realtime fall_time;
+    string written;
+    bit [31:0] value;
+    bit [31:0] qstat;
+    bit [31:0] qdrop;
+    bit error;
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
+    // Place the fall
+    written = "7";
+    if (variant == 1 || variant == 2) begin
+      queues.push_back(20);
+      written = "20, 7";
+    end
+    queues.push_back(7);
+    target = (variant == 1) ? 1 : queues.size();
+    toggles = toggle_changes;
+    hreset_id = -1;
+    foreach (queues[k]) post_write(ADDRESS_QSEL, 32'(queues[k]));
+    for (int cycles = 0; toggle_changes - toggles < target; cycles++) begin
+      if (cycles == 400) begin
+        fail($sformatf("the router took %0d of %0d snapshots", toggle_changes - toggles, target));
+        break;
+      end
+      @(posedge core_clk);
+      #(0.001);
+    end
+    if (toggle_changes - toggles < target) return;
+    #(toggle_time + offset - $realtime);
+    if (variant == 5) begin
+      hreset_request = HRESET_CYCLES;
+      hreset_id = ahb_next_id;
+      first_transfer(kind, 9);
+      wait (hresetn === 1'b0);
+      #(hclk_period * 0.5);
+    end
+    position = snapshot_position();
+    returned = int'(toggle_changes - toggles) - ((position >= 0) ? 1 : 0);
+    quarter = int'($floor(($realtime - hclk_rise_time) * 4.0 / hclk_period)) % 4;
+    label = $sformatf("core reset %0.3f ns after the router took snapshot %0d of QSEL %s%s",
+                      $realtime - toggle_time, toggle_changes - toggles, written,
+                      (variant >= 3) ? $sformatf(" with hresetn (%0d)", variant - 3) : "");
+    fall_time = $realtime;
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
+    // First cycle after the core reset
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
+    // A QSEL write accepted after a reset sends a snapshot of its own
+    if ((hreset_id >= 0 && kind == 2 && !result_error[hreset_id % 1024]) ||
+        (after_kind == 2 && !result_error[after_id % 1024])) begin
+      window_unjudged++;
+      return;
+    end
+
+    if (variant >= 3) begin
+      if (value[2] !== 1'b0 || qstat !== 0 || qdrop !== 0)
+        fail($sformatf("%s: STATUS[2] %b, QSTAT/QDROP %h/%0d, expected all clear", label, value[2], qstat, qdrop));
+      if (position >= 0) window_both++;
+      return;
+    end
+
+    // How many of the writes' snapshots were taken, from the values read
+    loaded = -1;
+    if (qstat === shapes[0].stat && qdrop === shapes[0].drop) loaded = 0;
+    foreach (queues[k])
+      if (qstat === shapes[(queues[k] == 20) ? 1 : 2].stat && qdrop === shapes[(queues[k] == 20) ? 1 : 2].drop)
+        loaded = k + 1;
+    if (loaded < returned || loaded > returned + ((position >= 0) ? 1 : 0) || value[2] !== (loaded == queues.size()))
+      fail($sformatf("%s (%s): STATUS[2] %b, QSTAT/QDROP %h/%0d, expected %s%s", label,
+                     (position < 0) ? "none on its way back" : $sformatf("position %0d", position), value[2], qstat,
+                     qdrop, snapshot_text(shapes[(returned == 0) ? 0 : (queues[returned - 1] == 20) ? 1 : 2]),
+                     (position < 0) ? "" : $sformatf(" or %s", snapshot_text(shapes[(queues[returned] == 20) ? 1 : 2]))));
+    if (after_kind == 1 && result_data[after_id % 1024] !== qstat)
+      fail($sformatf("%s: QSTAT read %h in the first cycle after the reset and %h later", label,
+                     result_data[after_id % 1024], qstat));
+    if (position < 0) return;
+
+    // The simulator has no metastability, so the first hclk edge after the
+    // fall always sees it and STATUS[1] falls at the second. The change then
+    // reaches the slave before that only from stage 1 or 2.
+    if (loaded > returned && position == 0)
+      fail($sformatf("%s (position 0): the snapshot was taken, expected dropped", label));
+    if (loaded == returned && position != 0)
+      fail($sformatf("%s (position %0d): the snapshot was dropped, expected taken", label, position));
+    if (queues.size() == 2) window_pairs++;
+    if (loaded > returned) window_taken[position]++;
+    else window_dropped[position]++;
+    window_quarters[position][quarter] = 1;
+  endtask
+
+  // Snapshots reaching the slave, sampled half a cycle before the hclk edge
+  // that takes them. Only the tests below use them, to place the writes and
+  // to tell which edge loaded what.
+  typedef struct {
+    longint cycle;
+    bit [34:0] data;
+  } arrival_t;
+
+  arrival_t arrivals[$];
+  bit watch_arrivals = 0;
+  int coincide_hits[2] = '{default: 0};
+  int coincide_steps[2] = '{default: 0};
+  int coincide_taken = 0;
+  int coincide_predicted = 0;
+  int stale_wait_worst = 0;
+  bit queues_lost = 0;
+  // The four tokens in the FIFO drain within one snapshot round trip (about
+  // four hclk cycles) each, so no write should wait longer than this
+  localparam int STALE_WAIT_CYCLES = 16;
+
+  always @(negedge hclk) begin
+    arrival_t arrival;
+    if (watch_arrivals && dut.u_ahb_slave.fifo_core_ready === 1'b1 &&
+        dut.u_ahb_slave.snap_seen !== dut.u_ahb_slave.snap_prev_q) begin
+      arrival.cycle = hclk_cycle + 1;
+      arrival.data = dut.u_ahb_slave.snap_data;
+      arrivals.push_back(arrival);
+    end
+  end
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
+  // core_rst_n falls one hclk cycle after that return, for its minimum
+  // length. Every read is judged against the state after the edge before
+  // its response, since the slave returns the registers' next values.
+  task automatic coincide_case(int step, bit core_reset);
+    snapshot_t shapes[3];
+    bit [31:0] addresses[$];
+    int ids[$];
+    longint probe_written;
+    longint written;
+    longint lag;
+    longint first_return;
+    longint second_return;
+    longint edge_number;
+    int probe_id;
+    int first_id;
+    int second_id;
+    int id;
+    int shape;
+    int last_shape;
+    bit second_accepted;
+    bit valid_expected;
+    bit valid_read;
+    bit reported;
+    bit rule_reported;
+    bit [31:0] value;
+    bit [31:0] wanted;
+    string label;
+    string outcome;
+
+    label = $sformatf("QSEL 7, QSEL 10 ending %0d cycles after queue 7's return", step);
+    if (core_reset) label = {label, ", core reset"};
+
+    // The return time of the QSEL 9 write repeats every 8 hclk cycles (29
+    // core cycles at the specified periods), so it predicts queue 7's.
+    arrivals.delete();
+    watch_arrivals = 1;
+    probe_id = ahb_next_id;
+    check_queue(9);
+    if (arrivals.size() != 1) begin
+      fail($sformatf("bench: %0d snapshots came back for one QSEL write", arrivals.size()));
+      watch_arrivals = 0;
+      return;
+    end
+    probe_written = result_cycle[probe_id % 1024];
+    lag = arrivals[0].cycle - probe_written;
+    shapes[0] = queue_snapshot(9);
+    shapes[1] = queue_snapshot(7);
+    shapes[2] = queue_snapshot(10);
+
+    arrivals.delete();
+    written = probe_written + 8 * ((hclk_cycle + 3 - probe_written) / 8 + 1);
+    until_hclk_cycle(written - 2);
+    first_id = ahb_next_id;
+    post_write(ADDRESS_QSEL, 32'd7);
+    until_hclk_cycle(written + lag + step - 2);
+    post_write(ADDRESS_QSEL, 32'd10);
+    second_id = ahb_next_id - 1;
+    for (int k = 0; k < 30; k++) begin
+      addresses.push_back((k % 3 == 0) ? ADDRESS_STATUS : (k % 3 == 1) ? ADDRESS_QSTAT : ADDRESS_QDROP);
+      ids.push_back(ahb_next_id);
+      post_read(addresses[k]);
+    end
+
+    if (core_reset) begin
+      for (int limit = 0; arrivals.size() == 0 && limit < 40; limit++) hclk_cycles(1);
+      if (arrivals.size() != 0) until_hclk_cycle(arrivals[0].cycle + 1);
+      core_reset_fall();
+      #(core_reset_length());
+      core_reset_rise();
+    end
+    ahb_drain();
+    if (core_reset) wait_core_ready();
+    wait_tables();
+    for (int k = 0; k < 3; k++) begin
+      addresses.push_back(addresses[k]);
+      ids.push_back(ahb_next_id);
+      post_read(addresses[k]);
+    end
+    ahb_drain();
+    watch_arrivals = 0;
+
+    if (arrivals.size() == 0) begin
+      fail($sformatf("%s: queue 7's snapshot never came back", label));
+      return;
+    end
+    first_return = arrivals[0].cycle;
+    second_accepted = !result_error[second_id % 1024];
+    outcome = second_accepted ? "OKAY" : "ERROR";
+    second_return = (arrivals.size() > 1) ? arrivals[1].cycle : -1;
+    if (arrivals.size() > 2 || (arrivals.size() > 1 && !second_accepted))
+      fail($sformatf("%s: %0d snapshots came back for %0d accepted writes", label, arrivals.size(),
+                     1 + second_accepted));
+    coincide_steps[core_reset]++;
+    if (result_cycle[first_id % 1024] == written && first_return == written + lag) coincide_predicted++;
+    if (second_accepted && result_cycle[second_id % 1024] == first_return) coincide_hits[core_reset]++;
+    if (second_return >= 0) coincide_taken++;
+
+    // Every read follows queue 10's write, so STATUS[2] is set only by a
+    // return after it, or by queue 7's when queue 10's write got ERROR
+    last_shape = second_accepted ? 2 : 1;
+    valid_read = 0;
+    reported = 0;
+    rule_reported = 0;
+    foreach (addresses[k]) begin
+      id = ids[k];
+      value = result_data[id % 1024];
+      edge_number = result_cycle[id % 1024] - 1;
+      shape = (second_return >= 0 && edge_number >= second_return) ? 2 : (edge_number >= first_return) ? 1 : 0;
+      valid_expected = second_accepted ? shape == 2 : shape == 1;
+      wanted = (addresses[k] == ADDRESS_QSTAT) ? shapes[shape].stat : shapes[shape].drop;
+      if (result_error[id % 1024]) continue;
+      if (!reported && addresses[k] == ADDRESS_STATUS && value[2] !== valid_expected) begin
+        fail($sformatf("%s: STATUS[2] read %b after edge %0d, expected %b (queue 7 back at %0d, QSEL 10 %s at %0d, queue 10 back at %0d)",
+                       label, value[2], edge_number, valid_expected, first_return, outcome,
+                       result_cycle[second_id % 1024], second_return));
+        reported = 1;
+      end else if (!reported && addresses[k] != ADDRESS_STATUS && value !== wanted) begin
+        fail($sformatf("%s: %s read %h after edge %0d, expected queue %0d's %h (queue 7 back at %0d, QSEL 10 written at %0d, queue 10 back at %0d)",
+                       label, (addresses[k] == ADDRESS_QSTAT) ? "QSTAT" : "QDROP", value, edge_number,
+                       (shape == 0) ? 9 : (shape == 1) ? 7 : 10, wanted, first_return, result_cycle[second_id % 1024],
+                       second_return));
+        reported = 1;
+      end
+      if (addresses[k] == ADDRESS_STATUS) valid_read = value[2] === 1'b1;
+      wanted = (addresses[k] == ADDRESS_QSTAT) ? shapes[last_shape].stat : shapes[last_shape].drop;
+      if (!rule_reported && valid_read && addresses[k] != ADDRESS_STATUS && value !== wanted) begin
+        fail($sformatf("%s: STATUS[2] read 1, then %s read %h, not the snapshot of QSEL %0d (%h)", label,
+                       (addresses[k] == ADDRESS_QSTAT) ? "QSTAT" : "QDROP", value, (last_shape == 2) ? 10 : 7, wanted));
+        rule_reported = 1;
+      end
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
+    arrivals.delete();
+    watch_arrivals = 1;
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
+    watch_arrivals = 0;
+
+    if (arrivals.size() != 3 || arrivals[0].cycle <= written + HRESET_CYCLES ||
+        arrivals[0].data !== {shapes[0].drop[15:0], shapes[0].stat[18:0]} ||
+        arrivals[1].data !== {shapes[1].drop[15:0], shapes[1].stat[18:0]} ||
+        arrivals[2].data !== {shapes[2].drop[15:0], shapes[2].stat[18:0]})
+      fail($sformatf("%s: %0d snapshots came back, the first at cycle %0d after the write at %0d, expected queues 7, 9 and 10 after the reset",
+                     label, arrivals.size(), (arrivals.size() != 0) ? arrivals[0].cycle : -1, written));
+    status_cases++;
+  endtask
+
   task automatic test_hstatus();
     int queues[$];
     int writes[$];
@@ -2847,6 +3328,22 @@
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
+    $display("stale snapshot case: worst wait %0d cycles; QSEL write ending at the return edge in %0d of %0d steps alone and %0d of %0d with a core reset, returns as predicted %0d, second snapshots taken %0d",
+             stale_wait_worst, coincide_hits[0], coincide_steps[0], coincide_hits[1], coincide_steps[1],
+             coincide_predicted, coincide_taken);
+    if (coincide_hits[0] == 0 || coincide_hits[1] == 0)
+      fail("QSEL sweep: no write ended at the edge of the earlier snapshot's return");
     shape_queues();
 
     // hresetn alone: one write before it, the reset starting at each cycle of
@@ -2885,10 +3382,30 @@
       shape_queues();
     end
 
+    // Core reset at each point of a snapshot's return, in steps of 0.31 ns
+    for (int step = 0; step < 80; step++) begin
+      window_case((step % 4 == 3) ? 3 + (step / 4) % 3 : (step % 4 == 1) ? 1 + (step / 4) % 2 : 0,
+                  0.013 + (step % 25) * 0.31, 1 + (step / 2) % 2);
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
+    $display("core reset sweep: %0d cases (%0d not judged behind an accepted QSEL write), %0d with hresetn during a return, snapshots on their way back %0d taken and %0d dropped (%0d behind two QSEL writes)",
+             window_cases, window_unjudged, window_both, window_taken[0] + window_taken[1] + window_taken[2],
+             window_dropped[0] + window_dropped[1] + window_dropped[2], window_pairs);
+    for (int position = 0; position < 3; position++)
+      $display("  %s: %0d taken, %0d dropped, hclk phase quarters %b", (position == 0) ? "toggle at the router" :
+               $sformatf("synchroniser stage %0d", position), window_taken[position], window_dropped[position],
+               window_quarters[position]);
+    if (window_taken[0] + window_taken[1] + window_taken[2] == 0)
+      fail("core reset sweep: no snapshot on its way back was taken");
+    for (int position = 0; position < 3; position++)
+      if (window_taken[position] + window_dropped[position] == 0 || $countones(window_quarters[position]) < 2)
+        fail($sformatf("core reset sweep: position %0d reached at fewer than two hclk phases", position));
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
