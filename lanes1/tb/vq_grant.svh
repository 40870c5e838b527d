// One-lane grant: the round-robin rule checked in every cycle, and its test

  typedef struct {
    longint cycle;
    bit [1:0] ready;
    bit [1:0] valid;
  } grant_cycle_t;

  int grant_slot = 0;
  bit grant_running = 0;
  bit [1:0] grant_last_ready = 0;
  bit [1:0] grant_last_valid = 0;
  bit [1:0] grant_earlier_valid = 0;
  bit [1:0] grant_first_valid = 0;
  longint grant_cycles = 0;
  longint grant_first = 0;
  longint grant_first_slot1 = 0;
  bit grant_logging = 0;
  grant_cycle_t grant_log[$];

  // Called from core_edge with the values sampled at the edge
  function automatic void grant_edge(bit [1:0] ready, bit [1:0] valid);
    grant_cycle_t entry;
    int first_slot;
    if (core_phase != CORE_RUNNING) begin
      grant_running = 0;
      grant_earlier_valid = grant_last_valid;
      grant_last_valid = valid;
      return;
    end

    // First grant after a core reset. Slot 0 has the turn two cycles before
    // req_ready comes up, and the turn moves on from there as in any cycle.
    if (!grant_running) begin
      first_slot = grant_earlier_valid[1];
      if (grant_last_valid[1 - first_slot]) first_slot = 1 - first_slot;
      if (ready != 2'(1 << first_slot))
        fail($sformatf("cycle %0d: first grant after core reset is req_ready %b with req_valid %b then %b before it, expected slot %0d",
                       core_cycle, ready, grant_earlier_valid, grant_last_valid, first_slot));
      if (ready == 2'b10) grant_first_slot1++;
      grant_slot = ready[1];
      grant_running = 1;
      grant_first_valid = grant_last_valid;
      grant_first++;
    end else if (ready != 2'b00 && ready != 2'(1 << grant_slot)) begin
      fail($sformatf("cycle %0d: req_ready %b, expected slot %0d after req_ready %b%s with req_valid %b",
                     core_cycle, ready, grant_slot, grant_last_ready,
                     (grant_last_ready == 2'b00) ? " (token cycle)" : "", grant_last_valid));
      // Follow the lane from here, so that one slip is reported once
      grant_slot = ready[1];
    end
    grant_cycles++;

    if (grant_logging) begin
      entry.cycle = core_cycle;
      entry.ready = ready;
      entry.valid = valid;
      grant_log.push_back(entry);
    end

    // A token cycle is a grant like any other, so the rule is the same
    if (valid[1 - grant_slot]) grant_slot = 1 - grant_slot;
    grant_last_ready = ready;
    grant_last_valid = valid;
  endfunction

  task automatic next_drive_point();
    @(posedge core_clk);
    #(core_period * 0.1);
  endtask

  // Lone requests one at a time, each put up in the cycle after the one before
  // was taken. The same slot again must be taken one edge later, the other
  // slot two edges later.
  task automatic grant_lone(int count, int percent_other, ref longint gaps[2]);
    int slot;
    int previous;
    longint previous_cycle;
    longint taken_before;
    longint gap;
    int wait_cycles;
    wait_responses();
    next_drive_point();
    slot = test_rng.below(2);
    previous = -1;
    previous_cycle = 0;
    for (int k = 0; k < count; k++) begin
      taken_before = accepted[slot];
      script[slot].push_back(make_request());
      wait_cycles = 0;
      while (accepted[slot] == taken_before && wait_cycles < 20) begin
        next_drive_point();
        wait_cycles++;
      end
      if (accepted[slot] == taken_before) begin
        fail($sformatf("cycle %0d: lone slot %0d request not taken in 20 cycles", core_cycle, slot));
        return;
      end
      if (previous >= 0) begin
        gap = last_accept_cycle - previous_cycle;
        if (gap != ((slot == previous) ? 1 : 2))
          fail($sformatf("cycle %0d: lone slot %0d request taken %0d cycles after slot %0d's, expected %0d",
                         last_accept_cycle, slot, gap, previous, (slot == previous) ? 1 : 2));
        gaps[slot != previous]++;
      end
      previous = slot;
      previous_cycle = last_accept_cycle;
      if (test_rng.chance(percent_other)) slot = 1 - slot;
    end
    wait_responses();
  endtask

  // Tokens that do not change the tables: a context or CTRL written again
  task automatic grant_token_writes(int count);
    int index;
    for (int k = 0; k < count; k++) begin
      if (test_rng.chance(25)) begin
        set_control(image_enable, image_depth);
      end else begin
        index = contexts_in_use[test_rng.below(contexts_in_use.size())];
        set_context(index, image_context[index]);
      end
    end
  endtask

  // Both slots busy. An isolated token cycle takes the turn of the slot not
  // taken just before it, so the slot taken before it is taken again after it.
  task automatic grant_tokens(int count, ref longint turns[2]);
    grant_cycle_t earlier;
    grant_cycle_t token;
    grant_cycle_t later;
    int taken;
    traffic_mode = TRAFFIC_FULL;
    core_cycles(20);
    grant_log.delete();
    grant_logging = 1;
    for (int k = 0; k < count; k++) begin
      grant_token_writes(test_rng.chance(20) ? 2 + test_rng.below(3) : 1);
      ahb_drain();
      hclk_cycles(2 + test_rng.below(6));
    end
    wait_tables();
    core_cycles(4);
    grant_logging = 0;
    stop_traffic();

    for (int i = 1; i + 1 < grant_log.size(); i++) begin
      earlier = grant_log[i - 1];
      token = grant_log[i];
      later = grant_log[i + 1];
      if (token.ready != 2'b00) continue;
      if (earlier.ready == 2'b00 || later.ready == 2'b00 || earlier.valid != 2'b11 || token.valid != 2'b11) continue;
      taken = earlier.ready[1];
      if (later.ready != earlier.ready)
        fail($sformatf("cycle %0d: slot %0d taken before the token cycle, slot %0d after it; the token should have taken slot %0d's turn",
                       token.cycle, taken, later.ready[1], 1 - taken));
      turns[1 - taken]++;
    end
  endtask

  // Core reset while slot 1 holds the grant. Slot 1 keeps a request up
  // through the reset (hold 0), slot 0 puts one up during it as well (hold 1),
  // or neither asks (hold 2). grant_edge judges the grants after it.
  task automatic grant_reset(int hold);
    bit [1:0] asking;
    longint first_before;
    stop_traffic();
    for (int k = 0; k < 40; k++) script[1].push_back(make_request());
    core_cycles(8 + test_rng.below(8));
    if (hold == 2) begin
      while (script[1].size() != 0 || presenting[1]) core_cycles(1);
      core_cycles(2 + test_rng.below(4));
    end
    if (grant_slot != 1 || !grant_running)
      fail($sformatf("cycle %0d: bench: slot 1 does not hold the grant before the core reset", core_cycle));

    first_before = grant_first;
    #(test_rng.below(2500) * 0.001);
    core_reset_fall();
    core_cycles(CORE_RESET_CYCLES / 2);
    if (hold == 1) script[0].push_back(make_request());
    #(core_reset_length());
    core_reset_rise();
    wait_core_ready();
    core_cycles(4);

    asking = (hold == 0) ? 2'b10 : (hold == 1) ? 2'b11 : 2'b00;
    if (grant_first != first_before + 1)
      fail($sformatf("cycle %0d: no grant after the core reset", core_cycle));
    else if (grant_first_valid != asking)
      fail($sformatf("cycle %0d: bench: req_valid %b as the core reset ended, meant %b", core_cycle,
                     grant_first_valid, asking));

    stop_traffic();
    reload_after_core_reset();
  endtask

  task automatic test_grant();
    longint gaps[2] = '{default: 0};
    longint turns[2] = '{default: 0};
    fault_queues.push_back(6);
    power_up();
    load_tables(6, 40, 5, 8);

    // Strict alternation, then random runs on either slot
    grant_lone(120, 100, gaps);
    grant_lone(240, 40, gaps);
    if (gaps[0] < 100 || gaps[1] < 100)
      fail($sformatf("lone requests: %0d on the same slot and %0d on the other, too few", gaps[0], gaps[1]));

    grant_tokens(60, turns);
    if (turns[0] < 5 || turns[1] < 5)
      fail($sformatf("token cycles with both slots busy: %0d in slot 0's turn and %0d in slot 1's, too few", turns[0],
                     turns[1]));

    // Tokens amid random traffic and a lone slot
    traffic_mode = TRAFFIC_RANDOM;
    traffic_percent = 50;
    grant_token_writes(30);
    wait_tables();
    stop_traffic();
    for (int k = 0; k < 200; k++) script[1].push_back(make_request());
    grant_token_writes(20);
    wait_tables();
    stop_traffic();

    for (int k = 0; k < 6; k++) grant_reset(k % 3);

    $display("grant: %0d cycles checked, lone requests %0d on the same slot and %0d on the other, token cycles in slot 0's turn %0d and slot 1's %0d, first grants after core reset %0d (%0d to slot 1)",
             grant_cycles, gaps[0], gaps[1], turns[0], turns[1], grant_first, grant_first_slot1);
    drain_faults();
    check_all_queues();
  endtask
