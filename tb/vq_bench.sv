// Bench body of vieques_iommu: stimulus, scoreboard and tests for either lane count
module vq_bench
  import vq_model_pkg::*;
#(
  parameter int LANES = 2
) (
  output logic core_clk,
  output logic hclk,
  output logic core_rst_n,
  output logic hresetn,
  output logic [1:0] req_valid,
  input logic [1:0] req_ready,
  output logic [255:0] req_data,
  input logic [1:0] rsp_valid,
  input logic [63:0] rsp_data,
  input logic flt_valid,
  input logic [191:0] flt_data,
  output logic flt_ready,
  output logic ahb_sel,
  output logic [31:0] ahb_addr,
  output logic [1:0] ahb_trans,
  output logic ahb_write,
  output logic [2:0] ahb_size,
  output logic [2:0] ahb_burst,
  output logic [3:0] ahb_prot,
  output logic [31:0] ahb_wdata,
  output logic ahb_ready,
  input logic ahb_readyout,
  input logic ahb_resp,
  input logic [31:0] ahb_rdata,
  output logic scan_en,
  output logic [15:0] scan_in,
  input logic [15:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam bit [31:0] ADDRESS_INFO = 32'h000;
  localparam bit [31:0] ADDRESS_CTRL = 32'h004;
  localparam bit [31:0] ADDRESS_STATUS = 32'h008;
  localparam bit [31:0] ADDRESS_QSEL = 32'h00C;
  localparam bit [31:0] ADDRESS_QSTAT = 32'h010;
  localparam bit [31:0] ADDRESS_QDROP = 32'h014;
  localparam bit [31:0] ADDRESS_STAGE = 32'h100;
  localparam bit [31:0] ADDRESS_COMMIT = 32'h110;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_EITHER = 2;

  localparam bit [1:0] TRANS_IDLE = 2'b00;
  localparam bit [1:0] TRANS_BUSY = 2'b01;
  localparam bit [1:0] TRANS_NONSEQ = 2'b10;

  // Latencies and reset lengths
  localparam int HIT_LATENCY = 6;
  localparam int MISS_LATENCY = 17;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int CORE_RESET_HCLK_CYCLES = 8;
  localparam int HRESET_CYCLES = 2;
  localparam int READY_AFTER_RESET = 8;
  localparam int STATUS_AFTER_RESET = 4;

  // Busy after one token write, as STATUS reads in a row, at the specified core period
  localparam real SPECIFIED_PERIOD_NS = 0.6896;
  localparam int BUSY_READS = 24;
  localparam int BUSY_READS_LANE = 9;
  localparam int BUSY_READS_QUEUE = 5;

  localparam int CORE_RESET = 0;
  localparam int CORE_WAKING = 1;
  localparam int CORE_RUNNING = 2;

  localparam int KNOWN_READY = 0;
  localparam int KNOWN_NOT_READY = 1;
  localparam int KNOWN_UNSURE = 2;

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_FULL = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int TRAFFIC_ISOLATED = 3;

  localparam int SOURCE_POOL = 0;
  localparam int SOURCE_ANY = 1;

  localparam int FAULT_READY_ALWAYS = 0;
  localparam int FAULT_READY_RANDOM = 1;
  localparam int FAULT_READY_LOW = 2;

  typedef struct {
    bit [3:0] view;
    bit [11:0] domain;
  } pair_t;

  typedef struct {
    bit [3:0] view;
    bit [11:0] domain;
    bit [43:0] base;
    bit [43:0] limit;
  } region_t;

  typedef struct {
    request_t request;
    int slot;
    longint cycle;
    outcome_t outcome;
    bit lenient;
    bit isolated;
  } pending_t;

  typedef struct {
    bit [31:0] address;
    bit write;
    bit [2:0] size;
    bit [1:0] trans;
    bit select;
    bit [31:0] wdata;
    bit [2:0] burst;
    bit [3:0] prot;
    int id;
    int answer;
    int knowledge;
    bit behind_token_write;
  } ahb_transfer_t;

  // Run settings
  string test_name;
  int unsigned seed = 0;
  real period_ns = 0;
  realtime core_period = 0;
  realtime hclk_period = 0;
  realtime hclk_phase = 0;
  bit bench_started = 0;
  realtime watchdog_ns = 0;

  vq_random test_rng;
  vq_random traffic_rng;
  vq_random ahb_rng;
  vq_tables model;
  vq_router router;

  assign ahb_ready = ahb_readyout;

  // Clocks
  initial begin
    realtime next_edge;
    core_clk = 0;
    wait (bench_started);
    next_edge = $realtime;
    forever begin
      next_edge += core_period / 2.0;
      #(next_edge - $realtime);
      core_clk = !core_clk;
    end
  end

  initial begin
    realtime next_edge;
    hclk = 0;
    wait (bench_started);
    next_edge = $realtime + hclk_phase;
    forever begin
      next_edge += hclk_period / 2.0;
      #(next_edge - $realtime);
      hclk = !hclk;
    end
  end

  function automatic void fail(string message);
    report_error(message);
  endfunction

  // Register model of the slave
  bit [31:0] stage_value[4] = '{default: 0};
  bit [31:0] stage_intended[4] = '{default: 0};
  bit [31:0] ctrl_value = 0;
  bit [5:0] qsel_value = 0;
  int status_pending = 0;
  // STATUS[2]: 0 must read 0, 1 must read 1, 2 set by the snapshot in flight, 3 unknown
  int status_valid_state = 0;
  // QSTAT and QDROP: 0 cleared, 1 a snapshot, 3 unknown
  int snapshot_state = 0;

  //--------------------------------------------------------------------------
  // Core side
  //--------------------------------------------------------------------------

  longint core_cycle = 0;
  int core_phase = 0;
  longint core_fall_cycle = 0;
  longint core_rise_cycle = 0;
  realtime ready_unsure_until = 0;
  bit wake_reported = 0;
  bit reset_lenient = 0;
  bit faults_lenient = 0;
  bit forbid_faults = 0;
  // Outputs mean nothing until the power-up reset has acted
  bit powering_up = 1;

  pending_t expected[2][$];
  token_t lane_tokens[$];
  token_t recent_tokens[$];
  longint tokens_entered = 0;
  longint tokens_dropped = 0;

  // Traffic
  int traffic_mode = 0;
  int traffic_percent = 0;
  int isolated_gap = 0;
  int request_source = 0;
  int percent_high_bits = 0;
  int percent_own_pair = 0;
  request_t script[2][$];
  bit presenting[2] = '{default: 0};
  bit [127:0] presented[2] = '{default: 0};
  int gap_left[2] = '{default: 0};
  int isolated_turn = 0;
  bit [7:0] next_tag[2] = '{default: 0};
  region_t regions[$];
  int contexts_in_use[$];

  // Fault channel
  int fault_ready_mode = 0;
  int fault_ready_percent = 0;
  bit fault_stalled = 0;
  bit [191:0] fault_data_held = 0;
  longint faults_written = 0;
  longint quiet_cycles = 0;

  // Statistics
  longint accepted[2] = '{default: 0};
  longint answered[2] = '{default: 0};
  longint dropped_in_reset[2] = '{default: 0};
  int hit_latency_worst = 0;
  int miss_latency_worst = 0;
  longint hit_measured = 0;
  longint miss_measured = 0;
  longint cause_seen[8] = '{default: 0};
  longint allow_seen = 0;
  int lone_loser = 0;
  bit [1:0] ready_mid = 0;
  bit [1:0] response_mid = 0;
  bit fault_mid = 0;
  logic [63:0] response_data_mid = 0;
  logic [191:0] fault_data_mid = 0;
  bit mid_valid = 0;

  function automatic void enter_core_reset();
    bit lost;
    lost = lane_tokens.size() != 0;
    foreach (recent_tokens[k])
      if (recent_tokens[k].cycle + 40 >= core_cycle) begin
        lost = 1;
        model.forget(recent_tokens[k]);
      end
    foreach (lane_tokens[k]) model.forget(lane_tokens[k]);
    tokens_dropped += lane_tokens.size();
    lane_tokens.delete();
    if (status_pending != 0) begin
      status_valid_state = 3;
      snapshot_state = 3;
      status_pending = 0;
    end
    core_phase = CORE_RESET;
    core_fall_cycle = core_cycle;
    wake_reported = 0;
    faults_lenient = 1;
    reset_lenient = lost;
    if (lost)
      for (int s = 0; s < 2; s++)
        for (int k = 0; k < expected[s].size(); k++) expected[s][k].lenient = 1;
  endfunction

  function automatic void leave_core_reset();
    for (int s = 0; s < 2; s++) begin
      dropped_in_reset[s] += expected[s].size();
      expected[s].delete();
    end
    model.core_reset();
    router.core_reset();
    faults_lenient = 0;
    reset_lenient = 0;
    fault_stalled = 0;
    lone_loser = -1;
    powering_up = 0;
    core_phase = CORE_RUNNING;
  endfunction

  function automatic int lane_of(int slot);
    return (LANES == 2) ? slot : 0;
  endfunction

  function automatic int in_flight(int slot);
    return (LANES == 2) ? expected[slot].size() : expected[0].size() + expected[1].size();
  endfunction

  function automatic void accept(int slot, bit [127:0] data);
    pending_t entry;
    entry.request.address = data[63:0];
    entry.request.requester = data[79:64];
    entry.request.context_index = data[88:80];
    entry.request.tag = data[96:89];
    entry.request.write = data[97];
    entry.slot = slot;
    entry.cycle = core_cycle;
    entry.outcome = model.lookup(entry.request);
    entry.lenient = (core_phase != CORE_RUNNING) && reset_lenient;
    entry.isolated = in_flight(slot) == 0;
    if (!entry.outcome.known && !entry.lenient)
      fail($sformatf("cycle %0d: the model cannot predict slot %0d request %h (tables the bench never wrote)",
                     core_cycle, slot, data[97:0]));
    expected[slot].push_back(entry);
    accepted[slot]++;
    presenting[slot] = 0;
  endfunction

  function automatic void respond(int slot, bit [31:0] data);
    pending_t entry;
    bit [31:0] wanted;
    int latency;
    if (expected[slot].size() == 0) begin
      fail($sformatf("cycle %0d: slot %0d response %h with no request in flight", core_cycle, slot, data));
      return;
    end
    entry = expected[slot].pop_front();
    answered[slot]++;
    latency = int'(core_cycle - 1 - entry.cycle);
    if (latency < HIT_LATENCY || latency > MISS_LATENCY)
      fail($sformatf("cycle %0d: slot %0d tag %h answered at E%0d", core_cycle, slot, entry.request.tag, latency));
    if (entry.lenient || !entry.outcome.known) begin
      if (data[7:0] !== entry.request.tag)
        fail($sformatf("cycle %0d: slot %0d response tag %h, expected %h", core_cycle, slot, data[7:0],
                       entry.request.tag));
      return;
    end
    wanted = pack_response(entry.request.tag, entry.outcome);
    if (data !== wanted)
      fail($sformatf("cycle %0d: slot %0d response %h, expected %h for ctx %0d address %h %s (accepted at %0d)",
                     core_cycle, slot, data, wanted, entry.request.context_index, entry.request.address,
                     entry.request.write ? "write" : "read", entry.cycle));
    if (entry.outcome.allow) allow_seen++;
    else cause_seen[entry.outcome.cause]++;

    if (entry.isolated) begin
      if (entry.outcome.decided == DECIDED_CACHE) begin
        if (latency != HIT_LATENCY)
          fail($sformatf("cycle %0d: slot %0d cache-decided request without contention answered at E%0d",
                         core_cycle, slot, latency));
        hit_measured++;
        if (latency > hit_latency_worst) hit_latency_worst = latency;
      end else if (entry.outcome.cause == CAUSE_NO_RANGE || entry.outcome.decided == DECIDED_TREE ||
                   entry.outcome.cache_cover == 0) begin
        if (latency != MISS_LATENCY)
          fail($sformatf("cycle %0d: slot %0d request not decided by the cache, without contention, answered at E%0d",
                         core_cycle, slot, latency));
        miss_measured++;
        if (latency > miss_latency_worst) miss_latency_worst = latency;
      end
    end

    if (!entry.outcome.allow && entry.outcome.record && entry.outcome.record_known)
      router.make(lane_of(slot), pack_record(entry.request, entry.outcome.cause, 1'(slot), entry.outcome.queue, 0),
                  entry.outcome.queue, core_cycle);
  endfunction

  function automatic void token_cycle();
    token_t token;
    if (lane_tokens.size() == 0) begin
      fail($sformatf("cycle %0d: req_ready low with no table token sent", core_cycle));
      return;
    end
    token = lane_tokens.pop_front();
    token.cycle = core_cycle;
    model.apply(token);
    recent_tokens.push_back(token);
    if (recent_tokens.size() > 16) void'(recent_tokens.pop_front());
    tokens_entered++;
  endfunction

  function automatic void core_edge();
    bit [1:0] ready;
    bit [1:0] valid;
    bit [1:0] response_valid;
    bit reset_level;
    bit fault_valid;
    bit fault_ready;
    core_cycle++;
    ready = req_ready;
    valid = req_valid;
    response_valid = rsp_valid;
    reset_level = core_rst_n;
    fault_valid = flt_valid;
    fault_ready = flt_ready;

    // Reset phases
    if (!reset_level && core_phase != CORE_RESET) enter_core_reset();
    else if (reset_level && core_phase == CORE_RESET) begin
      core_phase = CORE_WAKING;
      core_rise_cycle = core_cycle;
    end
    if (powering_up && core_phase == CORE_RESET && core_cycle <= CORE_RESET_CYCLES) return;
    if (core_phase == CORE_RESET && core_cycle - core_fall_cycle > CORE_RESET_CYCLES) begin
      if (req_ready !== 2'b00 || rsp_valid !== 2'b00 || flt_valid !== 1'b0)
        fail($sformatf("cycle %0d: core reset held %0d cycles, req_ready %b rsp_valid %b flt_valid %b",
                       core_cycle, core_cycle - core_fall_cycle, req_ready, rsp_valid, flt_valid));
    end
    if (core_phase == CORE_WAKING) begin
      if (rsp_valid !== 2'b00 || flt_valid !== 1'b0)
        fail($sformatf("cycle %0d: rsp_valid %b flt_valid %b after core reset", core_cycle, rsp_valid, flt_valid));
      if (req_ready === 2'b00) begin
        if (core_cycle - core_rise_cycle >= READY_AFTER_RESET && !wake_reported) begin
          fail($sformatf("cycle %0d: req_ready still low %0d cycles after core_rst_n rose", core_cycle,
                         core_cycle - core_rise_cycle + 1));
          wake_reported = 1;
        end
      end else begin
        if (core_cycle - core_rise_cycle > READY_AFTER_RESET)
          fail($sformatf("cycle %0d: req_ready rose %0d cycles after core_rst_n", core_cycle,
                         core_cycle - core_rise_cycle));
        if ((LANES == 2 && req_ready !== 2'b11) || (LANES == 1 && req_ready === 2'b11) || $isunknown(req_ready))
          fail($sformatf("cycle %0d: req_ready %b after core reset", core_cycle, req_ready));
        leave_core_reset();
      end
    end

    if (core_phase == CORE_RUNNING) begin
      if ($isunknown({req_ready, rsp_valid, flt_valid}))
        fail($sformatf("cycle %0d: unknown control output, req_ready %b rsp_valid %b flt_valid %b", core_cycle,
                       req_ready, rsp_valid, flt_valid));
      if (mid_valid && reset_level && (ready !== ready_mid || response_valid !== response_mid ||
                                       fault_valid !== fault_mid))
        fail($sformatf("cycle %0d: a register output changed between clock edges", core_cycle));
      if (mid_valid && reset_level && rsp_data !== response_data_mid)
        fail($sformatf("cycle %0d: rsp_data changed from %h to %h between clock edges", core_cycle,
                       response_data_mid, rsp_data));
      if (mid_valid && reset_level && flt_data !== fault_data_mid)
        fail($sformatf("cycle %0d: flt_data changed from %h to %h between clock edges", core_cycle,
                       fault_data_mid, flt_data));
    end

    // Responses
    for (int s = 0; s < 2; s++)
      if (response_valid[s] === 1'b1) respond(s, rsp_data[32*s+:32]);

    // Fault write channel
    if (fault_valid === 1'b1) begin
      if (forbid_faults) fail($sformatf("cycle %0d: flt_valid while no fault record may be made", core_cycle));
      if (fault_stalled && flt_data !== fault_data_held)
        fail($sformatf("cycle %0d: flt_data changed while flt_ready was low", core_cycle));
      if (fault_ready) begin
        router.observe_write(flt_data[63:0], flt_data[191:64], core_cycle, faults_lenient);
        faults_written++;
        fault_stalled = 0;
      end else begin
        fault_stalled = 1;
        fault_data_held = flt_data;
        router.hold(flt_data[63:0], flt_data[191:64], core_cycle);
      end
      quiet_cycles = 0;
    end else begin
      if (fault_stalled && core_phase == CORE_RUNNING)
        fail($sformatf("cycle %0d: flt_valid fell before flt_ready was high", core_cycle));
      fault_stalled = 0;
      router.release_channel();
      quiet_cycles++;
    end

    // Token cycles and ready rules
    if (core_phase == CORE_RUNNING) begin
      if (ready == 2'b00) begin
        token_cycle();
        // both slots were refused here, so neither has a claim on the next grant
        lone_loser = -1;
      end else if (LANES == 2) begin
        if (ready != 2'b11) fail($sformatf("cycle %0d: req_ready %b with two lanes", core_cycle, ready));
      end else begin
        if (ready == 2'b11) fail($sformatf("cycle %0d: both req_ready bits high with one lane", core_cycle));
        if (lone_loser >= 0 && !ready[lone_loser])
          fail($sformatf("cycle %0d: slot %0d was refused and did not get the next grant", core_cycle, lone_loser));
        lone_loser = -1;
        for (int s = 0; s < 2; s++) if (valid[s] && !ready[s]) lone_loser = s;
      end
    end

    // Acceptance
    for (int s = 0; s < 2; s++)
      if (valid[s] && ready[s] === 1'b1) accept(s, req_data[128*s+:128]);
  endfunction

  // Request generation

  function automatic bit [43:0] pick_page(region_t region);
    bit [43:0] span;
    case (traffic_rng.below(9))
      0: return region.base;
      1: return region.limit;
      2: return region.base - 1;
      3: return region.limit + 1;
      4: return 44'(traffic_rng.next());
      default: begin
        span = region.limit - region.base;
        if (region.limit < region.base || span == '1) return region.base;
        return region.base + 44'(traffic_rng.next() % (64'(span) + 1));
      end
    endcase
  endfunction

  function automatic request_t make_request();
    request_t request;
    int index;
    bit [31:0] word;
    region_t region;
    request.requester = 16'(traffic_rng.next());
    request.write = traffic_rng.chance(50);
    request.tag = '0;
    if (request_source == SOURCE_ANY || contexts_in_use.size() == 0 || regions.size() == 0) begin
      request.context_index = 9'(traffic_rng.next());
      request.address = traffic_rng.next();
      if (!traffic_rng.chance(30)) request.address[63:56] = '0;
      return request;
    end
    index = contexts_in_use[traffic_rng.below(contexts_in_use.size())];
    for (int attempt = 0; attempt < 8 && !model.context_known[index]; attempt++)
      index = contexts_in_use[traffic_rng.below(contexts_in_use.size())];
    word = model.context_word[index];
    region = regions[traffic_rng.below(regions.size())];
    if (traffic_rng.chance(percent_own_pair))
      for (int attempt = 0; attempt < 12; attempt++) begin
        if (region.view == word[4:1] && region.domain == word[16:5]) break;
        region = regions[traffic_rng.below(regions.size())];
      end
    request.context_index = 9'(index);
    request.address = {8'h00, pick_page(region), 12'(traffic_rng.next())};
    if (traffic_rng.chance(percent_high_bits)) request.address[56+traffic_rng.below(8)] = 1'b1;
    return request;
  endfunction

  function automatic void present(int slot, request_t request);
    request.tag = next_tag[slot];
    next_tag[slot]++;
    presented[slot] = pack_request(request, 30'(traffic_rng.next()));
    presenting[slot] = 1;
  endfunction

  function automatic void choose_request(int slot);
    if (presenting[slot]) return;
    if (script[slot].size() != 0) begin
      present(slot, script[slot].pop_front());
      return;
    end
    case (traffic_mode)
      TRAFFIC_FULL: present(slot, make_request());
      TRAFFIC_RANDOM: if (traffic_rng.chance(traffic_percent)) present(slot, make_request());
      TRAFFIC_ISOLATED: begin
        if (in_flight(slot) != 0 || (LANES == 1 && (presenting[0] || presenting[1]))) return;
        if (LANES == 1 && slot != isolated_turn) return;
        if (gap_left[slot] > 0) begin
          gap_left[slot]--;
          return;
        end
        present(slot, make_request());
        gap_left[slot] = traffic_rng.below(isolated_gap + 1);
        isolated_turn = traffic_rng.below(2);
      end
      default: ;
    endcase
  endfunction

  function automatic void core_drive();
    case (fault_ready_mode)
      FAULT_READY_ALWAYS: flt_ready = 1'b1;
      FAULT_READY_RANDOM: flt_ready = !traffic_rng.chance(fault_ready_percent);
      default: flt_ready = 1'b0;
    endcase
    for (int s = 0; s < 2; s++) begin
      choose_request(s);
      req_valid[s] = presenting[s];
      if (presenting[s]) req_data[128*s+:128] = presented[s];
    end
  endfunction

  initial begin : core_thread
    wait (bench_started);
    forever begin
      @(posedge core_clk);
      core_edge();
      #(core_period * 0.2);
      core_drive();
      #(core_period * 0.25);
      ready_mid = req_ready;
      response_mid = rsp_valid;
      fault_mid = flt_valid;
      response_data_mid = rsp_data;
      fault_data_mid = flt_data;
      mid_valid = core_rst_n === 1'b1 && core_phase == CORE_RUNNING;
    end
  end

  //--------------------------------------------------------------------------
  // AHB side
  //--------------------------------------------------------------------------

  longint hclk_cycle = 0;
  ahb_transfer_t ahb_queue[$];
  ahb_transfer_t address_phase;
  ahb_transfer_t data_phase;
  bit address_busy = 0;
  bit data_busy = 0;
  bit error_first_cycle = 0;
  int data_waits = 0;
  int ahb_next_id = 0;
  int ahb_completed = 0;
  bit result_error[1024] = '{default: 0};
  bit [31:0] result_data[1024] = '{default: 0};
  bit result_aborted[1024] = '{default: 0};
  bit last_issued_token_write = 0;
  int hreset_request = 0;
  int hreset_left = 0;
  bit hreset_active = 0;
  longint wait_states_seen = 0;
  longint transfers_done = 0;
  longint errors_seen = 0;
  int busy_reads_worst[8] = '{default: 0};


  function automatic int core_ready_knowledge();
    if ($realtime < ready_unsure_until) return KNOWN_UNSURE;
    return (core_rst_n === 1'b1) ? KNOWN_READY : KNOWN_NOT_READY;
  endfunction

  function automatic bit sends_token(ahb_transfer_t t);
    return t.select && t.trans == TRANS_NONSEQ && t.write && t.size == 3'd2 &&
           (t.address == ADDRESS_CTRL || t.address == ADDRESS_QSEL || t.address == ADDRESS_COMMIT);
  endfunction

  function automatic int expected_response(ahb_transfer_t t, int knowledge);
    int gated;
    bit [3:0] table_id;
    int index;
    if (!t.select || t.trans != TRANS_NONSEQ) return RESPONSE_OKAY;
    if (t.size != 3'd2 || t.address[1:0] != 2'b00) return RESPONSE_ERROR;
    gated = (knowledge == KNOWN_READY) ? RESPONSE_OKAY :
            (knowledge == KNOWN_NOT_READY) ? RESPONSE_ERROR : RESPONSE_EITHER;
    case (t.address)
      ADDRESS_INFO, ADDRESS_STATUS, ADDRESS_QSTAT, ADDRESS_QDROP:
        return t.write ? RESPONSE_EITHER : RESPONSE_OKAY;
      ADDRESS_CTRL: begin
        if (!t.write) return RESPONSE_OKAY;
        if (t.wdata[7:4] == 0 || t.wdata[7:4] > MAX_DEPTH) return RESPONSE_ERROR;
        return gated;
      end
      ADDRESS_QSEL: return t.write ? gated : RESPONSE_OKAY;
      ADDRESS_STAGE, ADDRESS_STAGE + 4, ADDRESS_STAGE + 8, ADDRESS_STAGE + 12:
        return t.write ? RESPONSE_OKAY : RESPONSE_ERROR;
      ADDRESS_COMMIT: begin
        if (!t.write) return RESPONSE_ERROR;
        table_id = t.wdata[3:0];
        index = int'(t.wdata[27:16]);
        case (table_id)
          4'd1: if (index > 511) return RESPONSE_ERROR;
          4'd2: if (index > 15) return RESPONSE_ERROR;
          4'd3: if (index < 1 || index > 2047) return RESPONSE_ERROR;
          4'd4, 4'd5: if (index > 63) return RESPONSE_ERROR;
          default: return RESPONSE_ERROR;
        endcase
        return gated;
      end
      default: return RESPONSE_ERROR;
    endcase
  endfunction

  function automatic void send_token(int kind, int index, bit [127:0] payload);
    token_t token;
    token.kind = kind;
    token.index = index;
    token.payload = payload;
    token.cycle = 0;
    if (core_rst_n !== 1'b1) begin
      // Committed as the core side goes into reset, so it is dropped or written just before
      if (kind == TOKEN_QUEUE_CONFIG || kind == TOKEN_QUEUE_HEAD) router.words_known[index] = 0;
      else model.forget(token);
      tokens_dropped++;
      return;
    end
    if (kind == TOKEN_QUEUE_CONFIG || kind == TOKEN_QUEUE_HEAD) router.post(kind, index, payload);
    else lane_tokens.push_back(token);
  endfunction

  function automatic void check_status(ahb_transfer_t t, bit [31:0] value, int knowledge);
    if (value[31:3] !== 0) fail($sformatf("STATUS %h has reserved bits set", value));
    if (knowledge == KNOWN_READY && value[1] !== 1'b1)
      fail($sformatf("hclk cycle %0d: STATUS[1] is %b although the core is out of reset", hclk_cycle, value[1]));
    if (knowledge == KNOWN_NOT_READY && value[1] !== 1'b0)
      fail($sformatf("hclk cycle %0d: STATUS[1] is %b during core reset", hclk_cycle, value[1]));
    if (t.behind_token_write && !result_error[(t.id - 1) % 1024] && value[0] !== 1'b1)
      fail($sformatf("hclk cycle %0d: STATUS read right behind a token write shows busy %b", hclk_cycle, value[0]));
    if (value[0] === 1'b0 && knowledge == KNOWN_READY && core_phase == CORE_RUNNING) begin
      if (lane_tokens.size() != 0)
        fail($sformatf("hclk cycle %0d: busy read as 0 while %0d tokens have not entered the lanes, the first of table %0d index %0d",
                       hclk_cycle, lane_tokens.size(), lane_tokens[0].kind, lane_tokens[0].index));
      router.settle();
      if (status_valid_state == 2) begin
        if (value[2] !== 1'b1)
          fail($sformatf("hclk cycle %0d: busy read as 0 but STATUS[2] is %b after a QSEL write", hclk_cycle,
                         value[2]));
        status_valid_state = 1;
        snapshot_state = 1;
      end
      status_pending = 0;
    end
    if (status_valid_state == 0 && value[2] !== 1'b0)
      fail($sformatf("hclk cycle %0d: STATUS[2] is %b with no snapshot taken", hclk_cycle, value[2]));
    if (status_valid_state == 1 && value[2] !== 1'b1)
      fail($sformatf("hclk cycle %0d: STATUS[2] is %b after a snapshot", hclk_cycle, value[2]));
  endfunction

  function automatic void complete_transfer(ahb_transfer_t t, bit error, bit [31:0] rdata, int waits);
    int knowledge;
    int wanted;
    knowledge = core_ready_knowledge();
    if (knowledge != t.knowledge) knowledge = KNOWN_UNSURE;
    wanted = t.answer;
    if (wanted != RESPONSE_EITHER && expected_response(t, knowledge) != wanted) wanted = RESPONSE_EITHER;
    result_error[t.id % 1024] = error;
    result_data[t.id % 1024] = rdata;
    result_aborted[t.id % 1024] = 0;
    transfers_done++;
    if (error) errors_seen++;
    if (wanted == RESPONSE_OKAY && error)
      fail($sformatf("hclk cycle %0d: %s of %h (data %h size %0d) got ERROR, expected OKAY", hclk_cycle,
                     t.write ? "write" : "read", t.address, t.wdata, t.size));
    if (wanted == RESPONSE_ERROR && !error)
      fail($sformatf("hclk cycle %0d: %s of %h (data %h size %0d) got OKAY, expected ERROR", hclk_cycle,
                     t.write ? "write" : "read", t.address, t.wdata, t.size));
    if ((!t.select || t.trans != TRANS_NONSEQ) && waits != 0)
      fail($sformatf("hclk cycle %0d: an IDLE, BUSY or unselected transfer got %0d wait states", hclk_cycle, waits));
    if (error || !t.select || t.trans != TRANS_NONSEQ) return;

    if (t.write) begin
      case (t.address)
        ADDRESS_CTRL: begin
          ctrl_value = t.wdata;
          send_token(TOKEN_CONTROL, 0, {96'd0, t.wdata});
        end
        ADDRESS_QSEL: begin
          qsel_value = t.wdata[5:0];
          if (core_rst_n === 1'b1) begin
            status_pending++;
            status_valid_state = 2;
            snapshot_state = 3;
          end else begin
            status_valid_state = 3;
            snapshot_state = 3;
          end
        end
        ADDRESS_STAGE, ADDRESS_STAGE + 4, ADDRESS_STAGE + 8, ADDRESS_STAGE + 12:
          stage_value[(t.address - ADDRESS_STAGE) / 4] = t.wdata;
        ADDRESS_COMMIT:
          send_token(int'(t.wdata[3:0]), int'(t.wdata[27:16]),
                     {stage_value[3], stage_value[2], stage_value[1], stage_value[0]});
        default: ;
      endcase
    end else begin
      case (t.address)
        ADDRESS_INFO:
          if (rdata !== {20'd0, 4'd11, 4'd0, 4'(LANES)})
            fail($sformatf("INFO reads %h, expected %h", rdata, {20'd0, 4'd11, 4'd0, 4'(LANES)}));
        ADDRESS_CTRL:
          if (rdata !== ctrl_value) fail($sformatf("CTRL reads %h, expected %h", rdata, ctrl_value));
        ADDRESS_STATUS: check_status(t, rdata, knowledge);
        ADDRESS_QSEL:
          if (rdata !== {26'd0, qsel_value}) fail($sformatf("QSEL reads %h, expected %h", rdata, qsel_value));
        ADDRESS_QSTAT:
          if (snapshot_state == 0 && rdata !== 0) fail($sformatf("QSTAT reads %h after hresetn", rdata));
        ADDRESS_QDROP:
          if (snapshot_state == 0 && rdata !== 0) fail($sformatf("QDROP reads %h after hresetn", rdata));
        default: ;
      endcase
    end
  endfunction

  function automatic void abort_transfer(ahb_transfer_t t);
    result_error[t.id % 1024] = 1;
    result_aborted[t.id % 1024] = 1;
    result_data[t.id % 1024] = '0;
    if (sends_token(t))
      fail("bench: a token write was cut by hresetn, so its token cannot be predicted");
  endfunction

  function automatic void ahb_reset_model();
    for (int i = 0; i < 4; i++) stage_value[i] = '0;
    ctrl_value = 32'h10;
    qsel_value = '0;
    status_valid_state = (status_pending != 0) ? 3 : 0;
    snapshot_state = (status_pending != 0) ? 3 : 0;
    last_issued_token_write = 0;
  endfunction

  function automatic void ahb_edge();
    bit readyout;
    bit response;
    bit [31:0] rdata;
    hclk_cycle++;
    readyout = ahb_readyout;
    response = ahb_resp;
    rdata = ahb_rdata;

    if (hresetn !== 1'b1) begin
      if (data_busy) begin
        abort_transfer(data_phase);
        ahb_completed++;
      end
      if (address_busy) begin
        abort_transfer(address_phase);
        ahb_completed++;
      end
      data_busy = 0;
      address_busy = 0;
      error_first_cycle = 0;
      data_waits = 0;
      ahb_reset_model();
      return;
    end

    if ($isunknown({readyout, response}))
      fail($sformatf("hclk cycle %0d: ahb_readyout %b ahb_resp %b", hclk_cycle, readyout, response));

    if (data_busy) begin
      if (readyout) begin
        if (response && !error_first_cycle)
          fail($sformatf("hclk cycle %0d: ERROR response without its first cycle", hclk_cycle));
        if (!response && error_first_cycle)
          fail($sformatf("hclk cycle %0d: first ERROR cycle followed by OKAY", hclk_cycle));
        complete_transfer(data_phase, response, rdata, data_waits);
        ahb_completed++;
        data_busy = 0;
        error_first_cycle = 0;
        data_waits = 0;
      end else begin
        if (error_first_cycle)
          fail($sformatf("hclk cycle %0d: ERROR response longer than two cycles", hclk_cycle));
        if (response) error_first_cycle = 1;
        else begin
          data_waits++;
          wait_states_seen++;
        end
      end
    end else if (!readyout || response) begin
      fail($sformatf("hclk cycle %0d: ahb_readyout %b ahb_resp %b with no transfer in its data phase", hclk_cycle,
                     readyout, response));
    end

    if (readyout && address_busy) begin
      data_phase = address_phase;
      data_busy = 1;
      address_busy = 0;
    end
  endfunction

  function automatic void ahb_drive();
    ahb_transfer_t t;
    if (hreset_request > 0 && !hreset_active) begin
      hreset_active = 1;
      hreset_left = hreset_request;
      hreset_request = 0;
    end
    if (hreset_active) begin
      if (hreset_left == 0) begin
        hresetn = 1'b1;
        hreset_active = 0;
      end else begin
        hresetn = 1'b0;
        hreset_left--;
      end
    end

    if (hresetn === 1'b1 && !address_busy && ahb_queue.size() != 0) begin
      t = ahb_queue.pop_front();
      t.knowledge = core_ready_knowledge();
      t.answer = expected_response(t, t.knowledge);
      t.behind_token_write = last_issued_token_write;
      last_issued_token_write = sends_token(t) && t.answer != RESPONSE_ERROR;
      address_phase = t;
      address_busy = 1;
    end else if (!address_busy) begin
      last_issued_token_write = 0;
    end

    if (address_busy) begin
      ahb_sel = address_phase.select;
      ahb_addr = address_phase.address;
      ahb_trans = address_phase.trans;
      ahb_write = address_phase.write;
      ahb_size = address_phase.size;
      ahb_burst = address_phase.burst;
      ahb_prot = address_phase.prot;
    end else begin
      ahb_sel = ahb_rng.chance(50);
      ahb_addr = ahb_rng.chance(50) ? ADDRESS_COMMIT : {ahb_rng.next()} & 32'h0000_011C;
      ahb_trans = TRANS_IDLE;
      ahb_write = ahb_rng.chance(50);
      ahb_size = 3'd2;
      ahb_burst = 3'(ahb_rng.next());
      ahb_prot = 4'(ahb_rng.next());
    end
    if (data_busy && data_phase.write) ahb_wdata = data_phase.wdata;
    else ahb_wdata = 32'(ahb_rng.next());
  endfunction

  initial begin : ahb_thread
    wait (bench_started);
    forever begin
      @(posedge hclk);
      ahb_edge();
      #(hclk_period * 0.2);
      ahb_drive();
    end
  end

  //--------------------------------------------------------------------------
  // Register and table tasks
  //--------------------------------------------------------------------------

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic ahb_post(bit [31:0] address, bit write, bit [31:0] data, output int id);
    ahb_transfer_t t;
    while (ahb_queue.size() > 48) @(posedge hclk);
    t.address = address;
    t.write = write;
    t.wdata = data;
    t.size = 3'd2;
    t.trans = TRANS_NONSEQ;
    t.select = 1;
    t.burst = 3'(test_rng.next());
    t.prot = 4'(test_rng.next());
    t.id = ahb_next_id++;
    t.answer = RESPONSE_EITHER;
    t.behind_token_write = 0;
    id = t.id;
    ahb_queue.push_back(t);
  endtask

  task automatic ahb_post_raw(ahb_transfer_t t, output int id);
    while (ahb_queue.size() > 48) @(posedge hclk);
    t.id = ahb_next_id++;
    t.burst = 3'(test_rng.next());
    t.prot = 4'(test_rng.next());
    id = t.id;
    ahb_queue.push_back(t);
  endtask

  task automatic ahb_wait(int id);
    int limit;
    limit = 0;
    while (ahb_completed <= id) begin
      @(posedge hclk);
      limit++;
      if (limit > 20000) begin
        fail($sformatf("AHB transfer %0d never completed", id));
        return;
      end
    end
  endtask

  task automatic ahb_drain();
    if (ahb_next_id > 0) ahb_wait(ahb_next_id - 1);
  endtask

  task automatic write_register(bit [31:0] address, bit [31:0] data);
    int id;
    ahb_post(address, 1, data, id);
    id = ahb_next_id - 1;
    ahb_wait(id);
  endtask

  task automatic write_result(bit [31:0] address, bit [31:0] data, output bit error);
    int id;
    ahb_post(address, 1, data, id);
    id = ahb_next_id - 1;
    ahb_wait(id);
    error = result_error[id % 1024];
  endtask

  task automatic read_register(bit [31:0] address, output bit [31:0] data, output bit error);
    int id;
    ahb_post(address, 0, 0, id);
    id = ahb_next_id - 1;
    ahb_wait(id);
    data = result_data[id % 1024];
    error = result_error[id % 1024];
  endtask

  task automatic post_write(bit [31:0] address, bit [31:0] data);
    int id;
    ahb_post(address, 1, data, id);
  endtask

  task automatic post_read(bit [31:0] address);
    int id;
    ahb_post(address, 0, 0, id);
  endtask

  task automatic stage(bit [127:0] payload, int words);
    for (int i = 0; i < words; i++)
      if (stage_intended[i] != payload[32*i+:32]) begin
        post_write(ADDRESS_STAGE + 32'(4 * i), payload[32*i+:32]);
        stage_intended[i] = payload[32*i+:32];
      end
  endtask

  task automatic commit(int table_id, int index);
    post_write(ADDRESS_COMMIT, {4'd0, 12'(index), 12'd0, 4'(table_id)});
  endtask

  // Software image of the tables, kept to reload them after a core reset
  bit [31:0] image_context[512] = '{default: 0};
  bit image_context_set[512] = '{default: 0};
  cache_entry_t image_cache[16];
  bit [60:0] image_key[2048] = '{default: 0};
  bit [63:0] image_descriptor[2048] = '{default: 0};
  bit image_node_set[2048] = '{default: 0};
  queue_words_t image_queue[64];
  bit image_queue_set[64] = '{default: 0};
  int image_depth = 0;
  bit image_enable = 0;

  task automatic set_context(int index, bit [31:0] word);
    image_context[index] = word;
    image_context_set[index] = 1;
    stage({96'd0, word}, 1);
    commit(TOKEN_CONTEXT, index);
  endtask

  task automatic set_cache(int index, cache_entry_t entry);
    image_cache[index] = entry;
    stage(pack_cache_entry(entry), 4);
    commit(TOKEN_CACHE, index);
  endtask

  task automatic set_node(int index, bit [60:0] key, bit [63:0] descriptor);
    image_key[index] = key;
    image_descriptor[index] = descriptor;
    image_node_set[index] = 1;
    stage({descriptor, 3'd0, key}, 4);
    commit(TOKEN_NODE, index);
  endtask

  task automatic set_queue(int q, queue_words_t words, bit configure);
    image_queue[q] = words;
    image_queue_set[q] = 1;
    stage(pack_queue_words(words), 4);
    commit(configure ? TOKEN_QUEUE_CONFIG : TOKEN_QUEUE_HEAD, q);
  endtask

  task automatic set_control(bit enable, int depth);
    image_enable = enable;
    image_depth = depth;
    post_write(ADDRESS_CTRL, {24'd0, 4'(depth), 3'd0, enable});
  endtask

  task automatic wait_tables();
    bit [31:0] value;
    bit error;
    ahb_drain();
    for (int attempt = 0; attempt < 400; attempt++) begin
      read_register(ADDRESS_STATUS, value, error);
      if (!error && value[0] === 1'b0) return;
    end
    fail("STATUS busy never cleared");
  endtask

  task automatic wait_core_ready();
    bit [31:0] value;
    bit error;
    for (int attempt = 0; attempt < 400; attempt++) begin
      if (core_phase == CORE_RUNNING && core_ready_knowledge() == KNOWN_READY) begin
        read_register(ADDRESS_STATUS, value, error);
        if (value[1] === 1'b1) return;
      end else begin
        hclk_cycles(1);
      end
    end
    fail("the core side never became ready after reset");
  endtask

  task automatic wait_responses();
    int limit;
    limit = 0;
    while (expected[0].size() != 0 || expected[1].size() != 0 || presenting[0] || presenting[1] ||
           script[0].size() != 0 || script[1].size() != 0) begin
      core_cycles(1);
      limit++;
      if (limit > 50000) begin
        fail($sformatf("responses still missing: slot 0 %0d, slot 1 %0d", expected[0].size(), expected[1].size()));
        return;
      end
    end
  endtask

  task automatic stop_traffic();
    traffic_mode = TRAFFIC_OFF;
    wait_responses();
  endtask

  // Every record has been written or dropped once the channel has been quiet this long
  task automatic drain_faults();
    int limit;
    fault_ready_mode = FAULT_READY_ALWAYS;
    stop_traffic();
    core_cycles(4);
    quiet_cycles = 0;
    limit = 0;
    while (quiet_cycles < 700 && limit < 20000) begin
      core_cycles(1);
      limit++;
    end
    router.finalize();
  endtask

  task automatic check_queue(int q);
    bit [31:0] qstat;
    bit [31:0] qdrop;
    bit error;
    write_register(ADDRESS_QSEL, 32'(q));
    wait_tables();
    read_register(ADDRESS_QSTAT, qstat, error);
    read_register(ADDRESS_QDROP, qdrop, error);
    router.check_snapshot(q, qstat, qdrop);
  endtask

  // QSTAT and QDROP of all 64 queues
  task automatic check_all_queues();
    for (int q = 0; q < 64; q++) check_queue(q);
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  function automatic realtime core_reset_length();
    realtime by_core;
    realtime by_hclk;
    by_core = CORE_RESET_CYCLES * core_period;
    by_hclk = CORE_RESET_HCLK_CYCLES * hclk_period;
    return (by_core > by_hclk) ? by_core : by_hclk;
  endfunction

  task automatic core_reset_fall();
    core_rst_n = 1'b0;
    ready_unsure_until = $realtime + CORE_RESET_HCLK_CYCLES * hclk_period;
  endtask

  task automatic core_reset_rise();
    core_rst_n = 1'b1;
    ready_unsure_until = $realtime + (STATUS_AFTER_RESET + 1) * hclk_period;
  endtask

  // Core reset at the minimum length, starting at a random phase of both clocks
  task automatic core_reset_pulse();
    #(test_rng.below(2500) * 0.001);
    core_reset_fall();
    #(core_reset_length());
    core_reset_rise();
  endtask

  // Clears the slave and the staging words. With with_write set, a write goes in the first cycle after release
  task automatic hclk_reset(int cycles, bit with_write, bit [31:0] address, bit [31:0] data);
    int id;
    ahb_drain();
    hreset_request = cycles;
    if (with_write) ahb_post(address, 1, data, id);
    @(posedge hclk);
    while (hreset_active || hreset_request != 0) @(posedge hclk);
    for (int i = 0; i < 4; i++) stage_intended[i] = '0;
    if (with_write) ahb_wait(id);
  endtask

  // Both resets from time zero, with the core released after the hclk side
  task automatic power_up();
    core_rst_n = 1'b0;
    ready_unsure_until = 1.0e9;
    hreset_request = 4 + test_rng.below(6);
    hclk_cycles(2);
    #(core_reset_length() + test_rng.below(20) * core_period);
    core_reset_rise();
    wait_core_ready();
  endtask

  //--------------------------------------------------------------------------
  // Table content
  //--------------------------------------------------------------------------

  pair_t pairs[$];
  region_t tree_ranges[$];
  int inorder[$];
  int tree_node_of_range[$];
  // Read and write bits forced on a tree range under a cache entry, or -1
  int range_permission[$];
  int fault_queues[$];

  function automatic void choose_pairs();
    pair_t pair;
    pairs.delete();
    pair.view = 4'd0; pair.domain = 12'h0AB; pairs.push_back(pair);
    pair.view = 4'd1; pair.domain = 12'h005; pairs.push_back(pair);
    pair.view = 4'd1; pair.domain = 12'h006; pairs.push_back(pair);
    pair.view = 4'd2; pair.domain = 12'h005; pairs.push_back(pair);
    pair.view = 4'd9; pair.domain = 12'h7FF; pairs.push_back(pair);
    pair.view = 4'd15; pair.domain = 12'hFFF; pairs.push_back(pair);
  endfunction

  // Iterative, because the sign-off build of the bench rejects recursive functions
  function automatic void collect_inorder(int root, int depth);
    int stack[$];
    int node;
    node = (level_of(root) < depth) ? root : 0;
    while (node != 0 || stack.size() > 0) begin
      while (node != 0) begin
        stack.push_back(node);
        node = (level_of(2 * node) < depth) ? 2 * node : 0;
      end
      node = stack.pop_back();
      inorder.push_back(node);
      node = (level_of(2 * node + 1) < depth) ? 2 * node + 1 : 0;
    end
  endfunction

  // Sorted, non-overlapping ranges spread over the pairs, some of them adjacent
  function automatic void make_ranges(int count);
    region_t range;
    bit [43:0] cursor;
    bit [43:0] length;
    int share;
    tree_ranges.delete();
    range_permission.delete();
    for (int p = 0; p < pairs.size(); p++) begin
      range.view = pairs[p].view;
      range.domain = pairs[p].domain;
      if (p == 1) begin
        // View 1 domain 5 holds one range, 0x100 to 0x1FF, and domain 6 starts above it
        range.base = 44'h100;
        range.limit = 44'h1FF;
        tree_ranges.push_back(range);
        continue;
      end
      share = (p == pairs.size() - 1) ? count - tree_ranges.size() : (count - 1) / (pairs.size() - 1);
      cursor = (p == 2) ? 44'h800 : 44'(test_rng.below(4096));
      for (int k = 0; k < share; k++) begin
        range.base = cursor + (test_rng.chance(20) ? 44'd0 : 44'(1) << test_rng.below(18)) + 44'(test_rng.below(64));
        length = test_rng.chance(25) ? 44'd0 : (44'(1) << test_rng.below(16)) + 44'(test_rng.below(16));
        range.limit = range.base + length;
        tree_ranges.push_back(range);
        cursor = range.limit + 1;
      end
      if (p == pairs.size() - 1 && share > 0) begin
        // The greatest key of all ends below the top page
        tree_ranges[tree_ranges.size() - 1].base = 44'hFFF_FFF0_0000;
        tree_ranges[tree_ranges.size() - 1].limit = 44'hFFF_FFF8_0000;
      end
    end
  endfunction

  function automatic bit [63:0] random_descriptor(bit [43:0] limit);
    int permission;
    permission = test_rng.below(8);
    return pack_descriptor(limit, permission != 1 && permission != 2, permission != 1 && permission != 3,
                           12'(test_rng.next()), 4'(test_rng.next()));
  endfunction

  // Writes every node of the levels in use: ranges in order, then invalid nodes,
  // a few holes among the ranges, and junk keys in some invalid nodes
  task automatic write_tree(int depth, int hole_percent);
    int node;
    bit [60:0] key;
    inorder.delete();
    collect_inorder(1, depth);
    tree_node_of_range.delete();
    while (range_permission.size() < tree_ranges.size()) range_permission.push_back(-1);
    for (int k = 0; k < inorder.size(); k++) begin
      node = inorder[k];
      if (k < tree_ranges.size() && !test_rng.chance(hole_percent)) begin
        key = pack_node_key(1, tree_ranges[k].view, tree_ranges[k].domain, tree_ranges[k].base);
        tree_node_of_range.push_back(node);
        image_key[node] = key;
        image_descriptor[node] = random_descriptor(tree_ranges[k].limit);
        if (range_permission[k] >= 0) begin
          image_descriptor[node][44] = range_permission[k][0];
          image_descriptor[node][45] = range_permission[k][1];
        end
      end else begin
        if (k < tree_ranges.size()) tree_node_of_range.push_back(0);
        image_key[node] = test_rng.chance(30) ? {1'b0, 60'(test_rng.next())} : '0;
        image_descriptor[node] = test_rng.chance(30) ? test_rng.next() : '0;
      end
    end
    for (node = 1; node < (1 << depth); node++)
      if (node >= 32 || image_key[node][60] || test_rng.chance(10))
        set_node(node, image_key[node], image_descriptor[node]);
  endtask

  // Exceptions and grants over each other and over tree ranges, plus noise
  task automatic write_cache();
    cache_entry_t entry;
    region_t range;
    int k;
    while (range_permission.size() < tree_ranges.size()) range_permission.push_back(-1);
    for (int i = 0; i < 16; i++) begin
      if (i % 8 != 2) k = test_rng.below(tree_ranges.size());
      range = tree_ranges[k];
      entry.view = range.view;
      entry.domain = range.domain;
      entry.read = test_rng.chance(70);
      entry.write = test_rng.chance(50);
      entry.key_id = 12'(test_rng.next());
      entry.attributes = 4'(test_rng.next());
      entry.valid = 1;
      entry.base = range.base;
      entry.limit = range.limit;
      case (i % 8)
        0: begin
          // exception inside a tree grant
          entry.base = range.base + (range.limit - range.base) / 2;
          entry.limit = entry.base;
          entry.write = 0;
          range_permission[k] = 3;
        end
        1: begin
          // exception inside the cached grant of the next entry
          entry.base = range.base + 1;
          entry.limit = range.base + 1;
          entry.read = 1;
          entry.write = 0;
        end
        2: begin
          // the grant that holds the exception above
          entry.base = range.base;
          entry.limit = range.limit + 44'h40;
          entry.read = 1;
          entry.write = 1;
        end
        3: entry.valid = 0;
        4: begin
          // grant over a tree exception: the cache decides
          entry.base = range.base - 44'd3;
          entry.limit = range.limit + 44'd3;
          entry.read = 1;
          entry.write = 1;
          range_permission[k] = 1;
        end
        5: begin
          entry.base = range.limit;
          entry.limit = range.base - 1;
        end
        6: entry.domain = range.domain ^ 12'h001;
        default: begin
          entry.base = 44'(test_rng.next());
          entry.limit = entry.base + 44'(test_rng.below(4096));
        end
      endcase
      set_cache(i, entry);
    end
  endtask

  function automatic void collect_regions();
    region_t region;
    regions.delete();
    foreach (tree_ranges[k]) regions.push_back(tree_ranges[k]);
    for (int i = 0; i < 16; i++) begin
      region.view = image_cache[i].view;
      region.domain = image_cache[i].domain;
      region.base = image_cache[i].base;
      region.limit = image_cache[i].limit;
      regions.push_back(region);
    end
  endfunction

  // Contexts over the pairs, a few invalid, a few with fault records
  task automatic write_contexts(int count, int fault_percent);
    int index;
    pair_t pair;
    bit [5:0] q;
    contexts_in_use.delete();
    for (int k = 0; k < count; k++) begin
      index = (k == 0) ? 0 : (k == 1) ? 511 : test_rng.below(512);
      if (image_context_set[index]) continue;
      pair = pairs[test_rng.below(pairs.size())];
      if (k % 9 == 4) begin
        pair.view = 4'd0;
        pair.domain = 12'h001;
      end
      q = (fault_queues.size() != 0) ? 6'(fault_queues[test_rng.below(fault_queues.size())]) : 6'(test_rng.next());
      set_context(index, pack_context(!test_rng.chance(8), pair.view, pair.domain, q,
                                      fault_queues.size() != 0 && test_rng.chance(fault_percent)));
      contexts_in_use.push_back(index);
    end
  endtask

  task automatic configure_queue(int q, bit [63:0] base, int size);
    queue_words_t words;
    words.base = base;
    words.head = '0;
    words.size = 4'(size);
    set_queue(q, words, 1);
  endtask

  // Contexts, queues, cache and tree, then the enable bit
  task automatic load_tables(int depth, int range_count, int fault_percent, int queue_size);
    choose_pairs();
    make_ranges(range_count);
    write_contexts(48, fault_percent);
    foreach (fault_queues[k]) configure_queue(fault_queues[k], {test_rng.next()} & ~64'hF | 64'(k), queue_size);
    write_cache();
    write_tree(depth, 3);
    collect_regions();
    set_control(1, depth);
    wait_tables();
  endtask

  // Flop tables, queues and control again after a core reset, plus any table
  // entry that a lost token left unknown
  task automatic reload_after_core_reset();
    for (int i = 0; i < 512; i++)
      if (image_context_set[i] && !model.context_known[i]) set_context(i, image_context[i]);
    for (int node = 1; node < 2048; node++)
      if (image_node_set[node] && (node < 32 || !model.node_known[node]))
        set_node(node, image_key[node], image_descriptor[node]);
    for (int i = 0; i < 16; i++) set_cache(i, image_cache[i]);
    for (int q = 0; q < 64; q++) if (image_queue_set[q]) set_queue(q, image_queue[q], 1);
    set_control(image_enable, image_depth);
    wait_tables();
  endtask

  // Requests of one kind taken from the pool, as the tables stand now
  task automatic find_requests(bit cache_decided, int count, ref request_t found[$]);
    request_t request;
    outcome_t outcome;
    int tries;
    tries = 0;
    while (found.size() < count && tries < 20000) begin
      request = make_request();
      outcome = model.lookup(request);
      tries++;
      if (!outcome.known) continue;
      if (cache_decided && outcome.decided == DECIDED_CACHE) found.push_back(request);
      if (!cache_decided && outcome.decided != DECIDED_CACHE && outcome.cache_cover == 0) found.push_back(request);
    end
    if (found.size() < count) fail("bench: the pool has too few requests of the kind asked for");
  endtask

  function automatic request_t probe(int context_index, bit [43:0] page, bit write);
    request_t request;
    request.address = {8'h00, page, 12'(test_rng.next())};
    request.requester = 16'(test_rng.next());
    request.context_index = 9'(context_index);
    request.tag = '0;
    request.write = write;
    return request;
  endfunction

  task automatic send_probes(ref request_t probes[$]);
    foreach (probes[k]) script[k % 2].push_back(probes[k]);
    wait_responses();
    probes.delete();
  endtask

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------

  task automatic test_workload();
    longint start_cycle;
    longint start_accepted;
    longint window;
    real rate;
    cache_entry_t entry;
    fault_queues.push_back(10);
    power_up();
    load_tables(11, 1200, 3, 12);
    percent_high_bits = 3;
    traffic_mode = TRAFFIC_FULL;
    core_cycles(300);

    start_cycle = core_cycle;
    start_accepted = accepted[0] + accepted[1];
    for (int step = 0; step < 8; step++) begin
      core_cycles(2000);
      if (step % 2 == 0) begin
        set_control(0, 11);
        core_cycles(40);
        set_control(1, 11);
      end else begin
        entry = image_cache[test_rng.below(16)];
        entry.key_id = 12'(test_rng.next());
        set_cache(test_rng.below(16), entry);
      end
    end
    core_cycles(2000);
    window = core_cycle - start_cycle;
    rate = 1000.0 * real'(accepted[0] + accepted[1] - start_accepted) / real'(LANES) / real'(window);
    $display("FIGURE lookups_per_lane_kcycle %0.1f", rate);
    stop_traffic();
    drain_faults();
    check_all_queues();
  endtask

  task automatic test_latency();
    request_t found[$];
    fault_queues.push_back(4);
    power_up();
    load_tables(9, 300, 10, 10);
    traffic_mode = TRAFFIC_ISOLATED;
    isolated_gap = 4;
    core_cycles(6000);
    isolated_gap = 0;
    core_cycles(2000);
    stop_traffic();

    // 17 misses then 17 hits at full rate
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < 2; s++) begin
        find_requests(0, 17, found);
        foreach (found[k]) script[s].push_back(found[k]);
        found.delete();
        find_requests(1, 17, found);
        foreach (found[k]) script[s].push_back(found[k]);
        found.delete();
      end
      wait_responses();
    end

    if (hit_measured == 0 || miss_measured == 0) fail("no request was measured without contention");
    $display("FIGURE hit_latency_cycles %0d", hit_latency_worst);
    $display("FIGURE miss_latency_cycles %0d", miss_latency_worst);
    drain_faults();
    check_all_queues();
  endtask

  task automatic test_order();
    request_t found[$];
    request_t request;
    fault_queues.push_back(7);
    power_up();
    load_tables(8, 200, 8, 10);

    // 17 misses then 17 hits, in one slot and mirrored in the other
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < 2; s++) begin
        find_requests((round + s) % 2 == 1, 17, found);
        foreach (found[k]) script[s].push_back(found[k]);
        found.delete();
        find_requests((round + s) % 2 == 0, 17, found);
        foreach (found[k]) script[s].push_back(found[k]);
        found.delete();
      end
      wait_responses();
    end

    // A write miss and a write hit one cycle later
    for (int round = 0; round < 20; round++) begin
      for (int s = 0; s < 2; s++) begin
        find_requests(0, 1, found);
        request = found.pop_front();
        request.write = 1;
        script[s].push_back(request);
        find_requests(1, 1, found);
        request = found.pop_front();
        request.write = 1;
        script[s].push_back(request);
      end
      wait_responses();
    end

    // Runs of hits and misses of random length
    for (int round = 0; round < 60; round++) begin
      for (int s = 0; s < 2; s++) begin
        find_requests(test_rng.chance(50), 1 + test_rng.below(20), found);
        foreach (found[k]) script[s].push_back(found[k]);
        found.delete();
      end
      if (round % 8 == 7) wait_responses();
    end
    traffic_mode = TRAFFIC_FULL;
    core_cycles(3000);
    drain_faults();
    check_all_queues();
  endtask

  // Register reads, then disabled lookups while every table is loaded
  task automatic test_early();
    bit [31:0] value;
    bit error;
    forbid_faults = 1;
    request_source = SOURCE_ANY;
    traffic_mode = TRAFFIC_FULL;
    fault_queues.push_back(3);
    power_up();
    read_register(ADDRESS_INFO, value, error);
    read_register(ADDRESS_CTRL, value, error);
    read_register(ADDRESS_STATUS, value, error);
    read_register(ADDRESS_QSEL, value, error);
    read_register(ADDRESS_QSTAT, value, error);
    read_register(ADDRESS_QDROP, value, error);
    core_cycles(500);
    traffic_mode = TRAFFIC_ISOLATED;
    isolated_gap = 2;
    core_cycles(600);
    traffic_mode = TRAFFIC_FULL;

    // Tables loaded, still disabled: contexts with fault records enabled
    choose_pairs();
    make_ranges(40);
    write_contexts(40, 100);
    configure_queue(3, 64'h0000_0040_0000_0000, 6);
    write_cache();
    write_tree(6, 5);
    collect_regions();
    set_control(0, 6);
    wait_tables();
    core_cycles(1500);

    // Enable: the same lookups now make records
    stop_traffic();
    forbid_faults = 0;
    request_source = SOURCE_POOL;
    set_control(1, 6);
    wait_tables();
    traffic_mode = TRAFFIC_RANDOM;
    traffic_percent = 40;
    core_cycles(1500);
    drain_faults();
    check_all_queues();
  endtask

  task automatic outcome_probes(int depth);
    request_t probes[$];
    bit [31:0] word;
    int context_of_pair[$];
    int low_context;
    region_t range;
    // one context for each pair, and one below every pair
    foreach (pairs[p]) begin
      context_of_pair.push_back(-1);
      foreach (contexts_in_use[k]) begin
        word = image_context[contexts_in_use[k]];
        if (word[0] && word[4:1] == pairs[p].view && word[16:5] == pairs[p].domain)
          context_of_pair[p] = contexts_in_use[k];
      end
    end
    low_context = -1;
    foreach (contexts_in_use[k]) begin
      word = image_context[contexts_in_use[k]];
      if (word[0] && word[4:1] == 0 && word[16:5] == 12'h001) low_context = contexts_in_use[k];
    end

    // Keys below every base, and in the gap below each pair's first range
    if (low_context >= 0) begin
      probes.push_back(probe(low_context, 44'h0, 0));
      probes.push_back(probe(low_context, 44'h150, 1));
      probes.push_back(probe(low_context, '1, 0));
    end
    foreach (pairs[p]) begin
      if (context_of_pair[p] < 0) continue;
      probes.push_back(probe(context_of_pair[p], 44'h0, 0));
      probes.push_back(probe(context_of_pair[p], 44'h150, 0));
      probes.push_back(probe(context_of_pair[p], '1, 1));
      foreach (tree_ranges[k]) begin
        range = tree_ranges[k];
        if (range.view != pairs[p].view || range.domain != pairs[p].domain) continue;
        if (k % 7 != 0 && k != tree_ranges.size() - 1 && !(k > 0 && tree_ranges[k - 1].domain != range.domain))
          continue;
        probes.push_back(probe(context_of_pair[p], range.base, 0));
        probes.push_back(probe(context_of_pair[p], range.base, 1));
        probes.push_back(probe(context_of_pair[p], range.limit, 1));
        probes.push_back(probe(context_of_pair[p], range.limit + 1, 0));
        probes.push_back(probe(context_of_pair[p], range.base - 1, 0));
        // the same page from the neighbouring pairs
        if (p > 0 && context_of_pair[p - 1] >= 0) probes.push_back(probe(context_of_pair[p - 1], range.base, 0));
        if (p + 1 < pairs.size() && context_of_pair[p + 1] >= 0)
          probes.push_back(probe(context_of_pair[p + 1], range.base + 1, 0));
      end
    end

    // Cache entries at both ends and just outside, with reads and writes, from a valid context
    for (int i = 0; i < 16; i++) begin
      foreach (contexts_in_use[k]) begin
        word = image_context[contexts_in_use[k]];
        if (!word[0] || word[4:1] != image_cache[i].view || word[16:5] != image_cache[i].domain) continue;
        probes.push_back(probe(contexts_in_use[k], image_cache[i].base, 0));
        probes.push_back(probe(contexts_in_use[k], image_cache[i].base, 1));
        probes.push_back(probe(contexts_in_use[k], image_cache[i].limit, 1));
        probes.push_back(probe(contexts_in_use[k], image_cache[i].limit, 0));
        probes.push_back(probe(contexts_in_use[k], image_cache[i].limit + 1, 0));
        probes.push_back(probe(contexts_in_use[k], image_cache[i].base - 1, 1));
        break;
      end
    end

    // Every address bit above the page, and every context
    for (int bit_index = 56; bit_index < 64; bit_index++) begin
      probes.push_back(probe(contexts_in_use[test_rng.below(contexts_in_use.size())], 44'h100, bit_index % 2));
      probes[probes.size() - 1].address[bit_index] = 1'b1;
    end
    foreach (contexts_in_use[k]) probes.push_back(probe(contexts_in_use[k], tree_ranges[k % tree_ranges.size()].base, k % 2));
    send_probes(probes);
  endtask

  // Half the traffic goes to ranges on the levels in use, the rest anywhere
  function automatic void aim_at_levels(int depth);
    collect_regions();
    for (int k = 0; k < tree_node_of_range.size(); k++)
      if (tree_node_of_range[k] != 0 && level_of(tree_node_of_range[k]) < depth)
        for (int copy = 0; copy < 1 + 256 / (1 << depth); copy++) regions.push_back(tree_ranges[k]);
  endfunction

  task automatic test_outcome();
    int depths[$];
    int swap;
    int other;
    fault_queues.push_back(12);
    power_up();

    // Cache only, no node written: every miss is denied whatever the depth of the flop levels
    choose_pairs();
    make_ranges(1100);
    write_contexts(64, 15);
    configure_queue(12, 64'hFFFF_FFFF_FFFF_FE0C, 5);
    write_cache();
    collect_regions();
    set_control(1, 1);
    wait_tables();
    for (int depth = 1; depth <= 5; depth++) begin
      set_control(1, depth);
      wait_tables();
      outcome_probes(depth);
      traffic_mode = TRAFFIC_FULL;
      core_cycles(300);
      stop_traffic();
    end

    // Full tree of eleven levels, with holes and junk in invalid nodes
    write_tree(11, 3);
    set_control(1, 11);
    wait_tables();
    outcome_probes(11);

    for (int depth = 1; depth <= 11; depth++) depths.push_back(depth);
    for (int k = 0; k < depths.size(); k++) begin
      other = test_rng.below(depths.size());
      swap = depths[k];
      depths[k] = depths[other];
      depths[other] = swap;
    end
    foreach (depths[k]) begin
      set_control(1, depths[k]);
      wait_tables();
      aim_at_levels(depths[k]);
      traffic_mode = TRAFFIC_FULL;
      core_cycles(350);
      traffic_mode = TRAFFIC_ISOLATED;
      isolated_gap = 1;
      core_cycles(300);
      stop_traffic();
      if (depths[k] == 11 || depths[k] == 6) outcome_probes(depths[k]);
    end
    collect_regions();
    drain_faults();
    check_all_queues();
  endtask

  // Tables rewritten while both slots look up the same ranges every cycle
  task automatic test_race();
    cache_entry_t entry;
    int node;
    int k;
    int index;
    bit [31:0] word;
    region_t hot[$];
    fault_queues.push_back(20);
    power_up();
    load_tables(8, 150, 0, 10);

    // Aim the traffic at a few ranges and every cache entry
    for (int i = 0; i < 12; i++) hot.push_back(tree_ranges[test_rng.below(tree_ranges.size())]);
    regions.delete();
    foreach (hot[i]) regions.push_back(hot[i]);
    collect_regions();
    for (int i = 0; i < 40; i++) regions.push_back(hot[i % hot.size()]);
    percent_own_pair = 90;
    traffic_mode = TRAFFIC_FULL;

    for (int step = 0; step < 1200; step++) begin
      case (test_rng.below(10))
        0, 1, 2: begin
          entry = image_cache[test_rng.below(16)];
          entry.read = test_rng.chance(50);
          entry.write = test_rng.chance(50);
          entry.key_id = 12'(test_rng.next());
          entry.attributes = 4'(test_rng.next());
          if (test_rng.chance(20)) entry.valid = !entry.valid;
          if (test_rng.chance(20)) entry.domain = hot[test_rng.below(hot.size())].domain;
          if (test_rng.chance(30)) begin
            entry.base = hot[test_rng.below(hot.size())].base;
            entry.limit = entry.base + 44'(test_rng.below(64));
          end
          set_cache(test_rng.below(16), entry);
        end
        3, 4, 5: begin
          k = test_rng.below(tree_ranges.size());
          for (int attempt = 0; attempt < 4 && tree_node_of_range[k] == 0; attempt++)
            k = test_rng.below(tree_ranges.size());
          node = tree_node_of_range[k];
          if (node != 0) begin
            image_key[node][60] = test_rng.chance(85);
            set_node(node, image_key[node], random_descriptor(tree_ranges[k].limit - 44'(test_rng.below(2))));
          end
        end
        6, 7: begin
          index = contexts_in_use[test_rng.below(contexts_in_use.size())];
          word = image_context[index];
          if (test_rng.chance(30)) word[0] = !word[0];
          if (test_rng.chance(50)) word[16:5] = hot[test_rng.below(hot.size())].domain;
          if (test_rng.chance(30)) word[4:1] = hot[test_rng.below(hot.size())].view;
          word[23] = test_rng.chance(5);
          word[22:17] = 6'd20;
          set_context(index, word);
        end
        8: set_control(test_rng.chance(90), 5 + test_rng.below(4));
        default: core_cycles(test_rng.below(30));
      endcase
      if (test_rng.chance(10)) wait_tables();
    end
    set_control(1, 8);
    wait_tables();
    core_cycles(200);
    drain_faults();
    check_all_queues();
  endtask

  task automatic deny_burst(int count, int spacing);
    request_t probes[$];
    for (int i = 0; i < count; i++) begin
      probes.push_back(probe(contexts_in_use[test_rng.below(contexts_in_use.size())],
                             44'hC00_0000_0000 + 44'(test_rng.below(1 << 20)), test_rng.chance(50)));
      if (test_rng.chance(15)) probes[probes.size() - 1].address[56 + test_rng.below(8)] = 1'b1;
    end
    foreach (probes[k]) begin
      script[test_rng.below(2)].push_back(probes[k]);
      core_cycles(spacing);
    end
    wait_responses();
  endtask

  task automatic point_contexts(int q, int percent_other, int other_queue);
    bit [31:0] word;
    foreach (contexts_in_use[k]) begin
      word = image_context[contexts_in_use[k]];
      word[22:17] = test_rng.chance(percent_other) ? 6'(other_queue) : 6'(q);
      word[23] = 1;
      set_context(contexts_in_use[k], word);
    end
    wait_tables();
  endtask

  // One context for each queue, with fault records, from the contexts in use and new ones
  task automatic spread_contexts();
    int index;
    bit [31:0] word;
    pair_t pair;
    for (int q = 0; q < 64; q++) begin
      if (q < contexts_in_use.size()) begin
        index = contexts_in_use[q];
        word = image_context[index];
      end else begin
        index = test_rng.below(512);
        while (image_context_set[index]) index = (index + 1) % 512;
        pair = pairs[test_rng.below(pairs.size())];
        word = pack_context(!test_rng.chance(8), pair.view, pair.domain, 0, 1);
        contexts_in_use.push_back(index);
      end
      word[22:17] = 6'(q);
      word[23] = 1;
      set_context(index, word);
    end
    wait_tables();
  endtask

  task automatic wait_fault_writes();
    for (int limit = 0; limit < 3000 && router.pending_records() != 0; limit++) core_cycles(1);
    if (router.pending_records() != 0)
      fail($sformatf("%0d fault records still unwritten", router.pending_records()));
  endtask

  // Queue q is configured again while one of its records waits on the write
  // channel. The channel is freed at each offset in turn from the COMMIT's
  // address phase, so that some handshakes fall in the cycle in which the
  // router applies the token.
  task automatic configure_under_stall(int q, int passes);
    bit [63:0] bases[2];
    int offset;
    bases[0] = 64'h0000_0000_4000_0000;
    bases[1] = 64'h0000_0001_2345_6780;
    point_contexts(q, 0, q);
    configure_queue(q, bases[0], 4);
    wait_tables();
    deny_burst(3, 4);
    wait_fault_writes();
    for (int k = 0; k < 2 + passes * 12; k++) begin
      fault_ready_mode = FAULT_READY_LOW;
      deny_burst(1, 1);
      for (int limit = 0; limit < 400 && !fault_stalled; limit++) core_cycles(1);
      if (!fault_stalled) fail($sformatf("no record for queue %0d reached the write channel", q));
      configure_queue(q, bases[(k + 1) % 2], 4);

      // the first two wait until busy clears, so the token is applied before the handshake
      if (k < 2) begin
        wait_tables();
      end else begin
        for (int limit = 0; limit < 400 && !(address_busy && address_phase.address == ADDRESS_COMMIT); limit++)
          core_cycles(1);
        offset = 6 + (k - 2) % 12;
        core_cycles(offset);
      end
      fault_ready_mode = FAULT_READY_ALWAYS;
      wait_fault_writes();
      deny_burst(1 + k % 2, 4);
      wait_fault_writes();
    end
    wait_tables();
    check_queue(q);
  endtask

  task automatic test_faults();
    queue_words_t words;
    fault_queues.push_back(3);
    power_up();
    choose_pairs();
    make_ranges(60);
    write_contexts(24, 100);
    configure_queue(3, 64'h0000_1234_5678_9AB7, 12);
    configure_queue(20, 64'hFFFF_FFFF_FFFF_FF08, 5);
    configure_queue(63, 64'h0, 15);
    configure_queue(7, 64'h0000_0000_8000_0000, 3);
    write_cache();
    write_tree(7, 0);
    collect_regions();
    set_control(1, 7);
    wait_tables();

    // Sparse denies: every record written, entries in order, wrapping past 2**64
    router.strict = 1;
    point_contexts(20, 30, 63);
    deny_burst(120, 3);
    fault_ready_mode = FAULT_READY_RANDOM;
    fault_ready_percent = 60;
    point_contexts(3, 0, 3);
    deny_burst(60, 2);
    drain_faults();
    check_queue(3);
    check_queue(20);
    check_queue(63);

    // Small queue fills, then a head update makes room and the tail wraps
    point_contexts(7, 0, 7);
    deny_burst(12, 4);
    drain_faults();
    check_queue(7);
    words.base = 64'h0000_0000_8000_0000;
    words.head = 16'd5;
    words.size = 4'd3;
    set_queue(7, words, 0);
    wait_tables();
    deny_burst(8, 4);
    drain_faults();
    check_queue(7);
    configure_queue(7, 64'h0000_0000_8000_0000, 3);
    wait_tables();
    check_queue(7);

    // A queue never configured drops every record
    check_queue(9);
    point_contexts(9, 0, 9);
    deny_burst(6, 4);
    drain_faults();
    check_queue(9);

    // Long stall on the write channel
    point_contexts(3, 0, 3);
    fault_ready_mode = FAULT_READY_LOW;
    deny_burst(40, 3);
    core_cycles(200);
    fault_ready_mode = FAULT_READY_ALWAYS;
    drain_faults();
    check_queue(3);

    // A record on the write channel keeps the entry it was given when its
    // queue is configured again
    configure_under_stall(5, 4);

    // Flood: both slots deny every cycle for 1,000 cycles into three queues
    router.strict = 0;
    point_contexts(3, 40, 7);
    foreach (contexts_in_use[k])
      if (k % 5 == 0) set_context(contexts_in_use[k], image_context[contexts_in_use[k]] & ~32'h7E_0000 | 32'(9 << 17));
    wait_tables();
    regions.delete();
    begin
      region_t nothing;
      nothing.view = 4'd3;
      nothing.domain = 12'h333;
      nothing.base = 44'hC00_0000_0000;
      nothing.limit = 44'hC00_0010_0000;
      regions.push_back(nothing);
    end
    fault_ready_mode = FAULT_READY_RANDOM;
    fault_ready_percent = 35;
    traffic_mode = TRAFFIC_FULL;
    words.base = 64'h0000_0000_8000_0000;
    words.size = 4'd3;
    for (int step = 0; step < 20; step++) begin
      core_cycles(50);
      // the guest consumes entries while records for its queue arrive
      words.head = 16'(test_rng.below(8));
      set_queue(7, words, 0);
    end
    traffic_mode = TRAFFIC_OFF;
    drain_faults();
    wait_tables();
    check_queue(3);
    check_queue(7);
    check_queue(9);

    // Flood into all 64 queues, some of them configured, each at a different base
    spread_contexts();
    for (int q = 0; q < 64; q++)
      if (!router.configured[q] && test_rng.chance(40))
        configure_queue(q, test_rng.next(), 1 + test_rng.below(6));
    wait_tables();
    traffic_mode = TRAFFIC_FULL;
    for (int step = 0; step < 12; step++) begin
      core_cycles(50);
      // head updates make the router reread the words of records in flight
      for (int attempt = 0; attempt < 8; attempt++) begin
        int q;
        q = test_rng.below(64);
        if (!router.configured[q] || router.words[q].size == 0) continue;
        words = router.words[q];
        words.head = 16'(test_rng.below(1 << words.size));
        set_queue(q, words, 0);
        break;
      end
    end
    traffic_mode = TRAFFIC_OFF;
    drain_faults();
    wait_tables();
    check_all_queues();
    begin
      int unsigned made;
      int unsigned written;
      int unsigned dropped;
      made = 0;
      written = 0;
      dropped = 0;
      for (int q = 0; q < 64; q++) begin
        made += router.made_count[q];
        written += router.written_count[q];
        dropped += router.dropped_count[q];
      end
      $display("fault records: made %0d, written %0d, dropped %0d", made, written, dropped);
    end
  endtask

  function automatic bit busy_bounds_apply();
    return period_ns > SPECIFIED_PERIOD_NS * 0.99 && period_ns < SPECIFIED_PERIOD_NS * 1.01;
  endfunction

  // One token of the given kind into an empty FIFO, rewriting what the tables
  // hold, then STATUS read back to back on an idle block. Kind 0 is a QSEL
  // write. The bounds are those of the interface at the specified clocks.
  task automatic busy_reads(int kind);
    bit [31:0] address;
    bit [31:0] data;
    int index;
    int id;
    int count;
    int limit;
    address = ADDRESS_COMMIT;
    limit = BUSY_READS_LANE;
    case (kind)
      TOKEN_CONTEXT: begin
        index = contexts_in_use[test_rng.below(contexts_in_use.size())];
        stage({96'd0, image_context[index]}, 1);
      end
      TOKEN_CACHE: begin
        index = test_rng.below(16);
        stage(pack_cache_entry(image_cache[index]), 4);
      end
      TOKEN_NODE: begin
        index = 64 + test_rng.below(64);
        stage({image_descriptor[index], 3'd0, image_key[index]}, 4);
      end
      TOKEN_QUEUE_HEAD: begin
        index = fault_queues[0];
        stage(pack_queue_words(image_queue[index]), 4);
        limit = BUSY_READS_QUEUE;
      end
      TOKEN_CONTROL: begin
        address = ADDRESS_CTRL;
        data = {24'd0, 4'(image_depth), 3'd0, image_enable};
      end
      default: begin
        address = ADDRESS_QSEL;
        data = 32'(fault_queues[0]);
        limit = BUSY_READS_QUEUE;
      end
    endcase
    if (address == ADDRESS_COMMIT) data = {4'd0, 12'(index), 12'd0, 4'(kind)};
    wait_tables();
    hclk_cycles(test_rng.below(8));

    ahb_post(address, 1, data, id);
    for (int i = 0; i < BUSY_READS; i++) post_read(ADDRESS_STATUS);
    ahb_drain();
    count = BUSY_READS;
    for (int i = BUSY_READS - 1; i >= 0; i--)
      if (!result_error[(id + 1 + i) % 1024] && result_data[(id + 1 + i) % 1024][0] === 1'b0) count = i;
    if (count > busy_reads_worst[kind]) busy_reads_worst[kind] = count;
    if (!busy_bounds_apply()) return;
    if (count > limit)
      fail($sformatf("%0d STATUS reads in a row showed busy after a write to %h with data %h, at most %0d allowed",
                     count, address, data, limit));
  endtask

  // Register map, ERROR cases, IDLE and BUSY, wait states and busy
  task automatic test_ahb();
    bit [31:0] value;
    bit error;
    ahb_transfer_t t;
    int id;
    int first_id;
    longint waits_before;
    bit [31:0] unmapped[$];
    fault_queues.push_back(5);
    power_up();
    read_register(ADDRESS_INFO, value, error);
    read_register(ADDRESS_CTRL, value, error);
    read_register(ADDRESS_STATUS, value, error);
    read_register(ADDRESS_QSEL, value, error);
    read_register(ADDRESS_QSTAT, value, error);
    read_register(ADDRESS_QDROP, value, error);

    // CTRL: every depth, and the illegal ones
    for (int depth = 0; depth < 16; depth++) begin
      write_register(ADDRESS_CTRL, {24'd0, 4'(depth), 3'd0, 1'b0});
      read_register(ADDRESS_CTRL, value, error);
    end
    write_register(ADDRESS_CTRL, 32'h0000_0050);
    write_register(ADDRESS_CTRL, 32'h0000_00C1);
    write_register(ADDRESS_CTRL, 32'h0000_0001);
    read_register(ADDRESS_CTRL, value, error);

    // QSEL and the snapshot flag
    for (int q = 0; q < 64; q += 9) begin
      write_register(ADDRESS_QSEL, 32'(q));
      read_register(ADDRESS_QSEL, value, error);
      wait_tables();
      read_register(ADDRESS_STATUS, value, error);
    end

    // ERROR cases
    for (int i = 0; i < 5; i++) read_register(ADDRESS_STAGE + 32'(4 * i), value, error);
    unmapped = '{32'h018, 32'h01C, 32'h020, 32'h0FC, 32'h114, 32'h118, 32'h200, 32'h1000, 32'h1004,
                 32'h8000_0004, 32'hFFFF_FFFC};
    foreach (unmapped[k]) begin
      read_register(unmapped[k], value, error);
      write_register(unmapped[k], 32'h0000_0051);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      t.address = ADDRESS_CTRL;
      t.write = 1;
      t.size = 3'(size);
      t.trans = TRANS_NONSEQ;
      t.select = 1;
      t.wdata = 32'h0000_0031;
      t.answer = RESPONSE_EITHER;
      t.behind_token_write = 0;
      ahb_post_raw(t, id);
      t.address = ADDRESS_COMMIT;
      t.wdata = {4'd0, 12'd3, 12'd0, 4'd1};
      ahb_post_raw(t, id);
      t.address = ADDRESS_STAGE;
      ahb_post_raw(t, id);
      t.write = 0;
      t.address = ADDRESS_INFO;
      ahb_post_raw(t, id);
      t.address = ADDRESS_STATUS;
      ahb_post_raw(t, id);
    end
    foreach (unmapped[k]) begin
      t.address = 32'h001 + 32'(k % 3);
      t.size = 3'd2;
      t.write = k % 2;
      ahb_post_raw(t, id);
      t.address = ADDRESS_COMMIT + 32'(1 + k % 3);
      ahb_post_raw(t, id);
    end
    ahb_drain();
    read_register(ADDRESS_CTRL, value, error);

    // COMMIT: tables outside 1 to 5 and indices out of range send nothing
    foreach (unmapped[k]) post_write(ADDRESS_COMMIT, {4'd0, 12'(k), 12'd0, 4'd0});
    for (int table_id = 6; table_id < 16; table_id++) post_write(ADDRESS_COMMIT, {4'd0, 12'd1, 12'd0, 4'(table_id)});
    post_write(ADDRESS_COMMIT, {4'd0, 12'd512, 12'd0, 4'd1});
    post_write(ADDRESS_COMMIT, {4'd0, 12'd4095, 12'd0, 4'd1});
    post_write(ADDRESS_COMMIT, {4'd0, 12'd16, 12'd0, 4'd2});
    post_write(ADDRESS_COMMIT, {4'd0, 12'd0, 12'd0, 4'd3});
    post_write(ADDRESS_COMMIT, {4'd0, 12'd2048, 12'd0, 4'd3});
    post_write(ADDRESS_COMMIT, {4'd0, 12'd64, 12'd0, 4'd4});
    post_write(ADDRESS_COMMIT, {4'd0, 12'd64, 12'd0, 4'd5});
    post_write(ADDRESS_COMMIT, {4'd0, 12'd3000, 12'd0, 4'd5});
    post_write(ADDRESS_COMMIT, {4'hF, 12'd1, 12'hFFF, 4'd9});
    wait_tables();

    // IDLE and BUSY transfers, and transfers to another slave, change nothing
    for (int k = 0; k < 12; k++) begin
      t.address = (k % 3 == 0) ? ADDRESS_CTRL : (k % 3 == 1) ? ADDRESS_COMMIT : ADDRESS_QSEL;
      t.write = 1;
      t.size = 3'd2;
      t.trans = (k % 4 == 0) ? TRANS_BUSY : (k % 4 == 1) ? TRANS_IDLE : TRANS_NONSEQ;
      t.select = k % 4 < 2;
      t.wdata = {4'd0, 12'd1, 12'd0, 4'd1} | 32'h0000_0071;
      t.answer = RESPONSE_EITHER;
      ahb_post_raw(t, id);
    end
    ahb_drain();
    read_register(ADDRESS_CTRL, value, error);
    read_register(ADDRESS_QSEL, value, error);

    // Writes to the read-only registers change nothing
    write_result(ADDRESS_INFO, 32'hFFFF_FFFF, error);
    write_result(ADDRESS_STATUS, 32'hFFFF_FFFF, error);
    write_result(ADDRESS_QSTAT, 32'hFFFF_FFFF, error);
    write_result(ADDRESS_QDROP, 32'hFFFF_FFFF, error);
    read_register(ADDRESS_INFO, value, error);
    read_register(ADDRESS_STATUS, value, error);

    // Tables, then lookups; busy right behind each token write
    choose_pairs();
    make_ranges(100);
    write_contexts(30, 10);
    configure_queue(5, 64'h0000_0000_0100_0000, 8);
    write_cache();
    write_tree(7, 3);
    collect_regions();
    set_control(1, 7);
    wait_tables();
    for (int k = 0; k < 10; k++) begin
      set_cache(test_rng.below(16), image_cache[test_rng.below(16)]);
      post_read(ADDRESS_STATUS);
      if (k % 2 == 0) begin
        ahb_post(ADDRESS_QSEL, 1, 32'(k), id);
        post_read(ADDRESS_STATUS);
      end
      wait_tables();
    end

    // Busy after one token of each kind. Queue tokens and QSEL writes come
    // twice as often, since a late slot release shows first against their
    // shorter bound.
    for (int k = 0; k < 96; k++) begin
      case (k % 8)
        0: busy_reads(TOKEN_CONTROL);
        1: busy_reads(TOKEN_CONTEXT);
        2: busy_reads(TOKEN_CACHE);
        3: busy_reads(TOKEN_NODE);
        4, 6: busy_reads(TOKEN_QUEUE_HEAD);
        default: busy_reads(0);
      endcase
    end
    $display("STATUS reads showing busy, worst: control %0d, context %0d, cache %0d, node %0d, queue %0d, QSEL %0d",
             busy_reads_worst[TOKEN_CONTROL], busy_reads_worst[TOKEN_CONTEXT], busy_reads_worst[TOKEN_CACHE],
             busy_reads_worst[TOKEN_NODE], busy_reads_worst[TOKEN_QUEUE_HEAD], busy_reads_worst[0]);
    if (!busy_bounds_apply()) $display("busy bounds not judged at a core period of %0.4f ns", period_ns);
    traffic_mode = TRAFFIC_FULL;
    core_cycles(1500);

    // A commit that changes one staging word
    for (int k = 0; k < 6; k++) begin
      cache_entry_t entry;
      entry = image_cache[k];
      entry.key_id = entry.key_id + 1;
      set_cache(k, entry);
      entry.attributes = entry.attributes + 1;
      set_cache(15 - k, entry);
      core_cycles(20);
    end
    wait_tables();

    // FIFO full: a slow core clock holds token writes with wait states
    traffic_mode = TRAFFIC_RANDOM;
    traffic_percent = 30;
    waits_before = wait_states_seen;
    core_period = 25.0;
    core_cycles(2);
    first_id = ahb_next_id;
    for (int k = 0; k < 16; k++) set_context(contexts_in_use[k % contexts_in_use.size()],
                                               image_context[contexts_in_use[k % contexts_in_use.size()]]);
    for (int k = 0; k < 8; k++) set_control(1, 7);
    ahb_drain();
    if (wait_states_seen == waits_before) fail("no wait state while the token FIFO was full");
    for (int k = first_id; k < ahb_next_id; k++)
      if (result_error[k % 1024]) fail($sformatf("token write %0d got ERROR while the FIFO was full", k));
    wait_tables();
    core_period = period_ns;
    core_cycles(400);

    // First transfer after an hclk reset is a token write that must take effect
    image_depth = 6;
    hclk_reset(HRESET_CYCLES, 1, ADDRESS_CTRL, 32'h0000_0061);
    read_register(ADDRESS_CTRL, value, error);
    read_register(ADDRESS_QSEL, value, error);
    read_register(ADDRESS_QSTAT, value, error);
    read_register(ADDRESS_QDROP, value, error);
    wait_tables();
    core_cycles(500);
    drain_faults();
    check_all_queues();
    $display("AHB transfers %0d, ERROR responses %0d, wait states %0d", transfers_done, errors_seen,
             wait_states_seen);
  endtask

  // A core reset in mid-traffic. A long one also checks STATUS and the ERROR
  // answers to token writes while the core side is held.
  task automatic core_reset_in_traffic(bit long_reset);
    bit [31:0] value;
    bit error;
    if (!long_reset) begin
      core_reset_pulse();
    end else begin
      #(test_rng.below(2500) * 0.001);
      core_reset_fall();
      hclk_cycles(CORE_RESET_HCLK_CYCLES + 2);
      for (int k = 0; k < 4; k++) begin
        read_register(ADDRESS_STATUS, value, error);
        write_result(ADDRESS_STAGE + 4, 32'(test_rng.next()), error);
        write_result(ADDRESS_COMMIT, {4'd0, 12'(k), 12'd0, 4'd1}, error);
        write_result(ADDRESS_CTRL, 32'h0000_0011, error);
        write_result(ADDRESS_QSEL, 32'h0000_0003, error);
        write_result(ADDRESS_COMMIT, {4'd0, 12'(k), 12'd0, 4'd4}, error);
      end
      stage_intended[1] = stage_value[1];
      core_reset_rise();
    end
    wait_core_ready();
    read_register(ADDRESS_CTRL, value, error);
  endtask

  // Requests at both ends of the ranges that the flop levels held, from both slots
  task automatic flop_probes();
    bit [31:0] word;
    for (int node = 1; node < 32; node++) begin
      if (!image_key[node][60]) continue;
      foreach (contexts_in_use[k]) begin
        word = image_context[contexts_in_use[k]];
        if (!word[0] || word[4:1] != image_key[node][59:56] || word[16:5] != image_key[node][55:44]) continue;
        for (int s = 0; s < 2; s++) begin
          script[s].push_back(probe(contexts_in_use[k], image_key[node][43:0], s));
          script[s].push_back(probe(contexts_in_use[k], image_descriptor[node][43:0], !s));
        end
        break;
      end
    end
    wait_responses();
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit error;
    bit [31:0] word;
    fault_queues.push_back(14);

    // Random start, with requests presented all through the reset
    request_source = SOURCE_ANY;
    traffic_mode = TRAFFIC_FULL;
    power_up();
    core_cycles(100);
    stop_traffic();

    // Empty cache and flop levels: no hit after a random start
    request_source = SOURCE_POOL;
    choose_pairs();
    make_ranges(100);
    write_contexts(40, 20);
    collect_regions();
    foreach (fault_queues[k]) configure_queue(fault_queues[k], 64'h0000_0000_7000_0000, 9);
    set_control(1, 5);
    wait_tables();
    traffic_mode = TRAFFIC_FULL;
    core_cycles(600);
    if (cause_seen[CAUSE_NO_RANGE] == 0 || allow_seen != 0) fail("lookups with an empty cache were not all denied");

    // Full tables, then a long core reset and one at the minimum length in mid-traffic
    write_cache();
    write_tree(8, 3);
    collect_regions();
    set_control(1, 8);
    wait_tables();
    core_cycles(300);
    core_reset_in_traffic(1);
    core_cycles(100);
    reload_after_core_reset();
    core_cycles(300);
    core_reset_in_traffic(0);
    core_cycles(100);

    // Queues are not configured after the reset: records are dropped and counted
    stop_traffic();
    check_queue(14);
    set_control(1, 8);
    wait_tables();
    traffic_mode = TRAFFIC_FULL;
    core_cycles(400);
    drain_faults();
    check_queue(14);
    traffic_mode = TRAFFIC_FULL;
    reload_after_core_reset();
    core_cycles(300);

    // Flop levels written, then a core reset and no node written after it. The reset must
    // clear levels 0 to 4, so every lookup that misses the empty cache is denied.
    stop_traffic();
    for (int node = 1; node < 32; node++) set_node(node, image_key[node], image_descriptor[node]);
    wait_tables();
    core_reset_pulse();
    wait_core_ready();
    for (int depth = 1; depth <= 5; depth++) begin
      set_control(1, depth);
      wait_tables();
      flop_probes();
    end
    set_control(1, 8);
    wait_tables();
    flop_probes();
    aim_at_levels(5);
    traffic_mode = TRAFFIC_FULL;
    core_cycles(300);
    reload_after_core_reset();
    collect_regions();
    core_cycles(200);

    // hclk reset alone in mid-traffic, with a token write in the first cycle after it
    hclk_reset(HRESET_CYCLES, 1, ADDRESS_COMMIT, {4'd0, 12'd0, 12'd0, 4'd2});
    image_cache[0].valid = 0;
    read_register(ADDRESS_CTRL, value, error);
    read_register(ADDRESS_QSEL, value, error);
    read_register(ADDRESS_QSTAT, value, error);
    read_register(ADDRESS_QDROP, value, error);
    read_register(ADDRESS_STATUS, value, error);
    wait_tables();
    core_cycles(300);
    image_enable = 1;
    image_depth = 7;
    hclk_reset(HRESET_CYCLES, 1, ADDRESS_CTRL, 32'h0000_0071);
    read_register(ADDRESS_CTRL, value, error);
    wait_tables();
    core_cycles(200);

    // A token answered OKAY, then an hclk reset in each cycle of its crossing
    for (int delay = 0; delay < 6; delay++) begin
      cache_entry_t entry;
      entry = image_cache[delay + 1];
      entry.key_id = 12'(test_rng.next());
      entry.read = !entry.read;
      set_cache(delay + 1, entry);
      ahb_drain();
      hclk_cycles(delay);
      hclk_reset(HRESET_CYCLES, 0, 0, 0);
      core_cycles(60);
      wait_tables();
    end

    // A token answered OKAY, then a core reset in each cycle of its crossing
    for (int delay = 0; delay < 6; delay++) begin
      set_node(40 + delay, image_key[40 + delay], random_descriptor(image_key[40 + delay][43:0]));
      set_context(contexts_in_use[delay], image_context[contexts_in_use[delay]] ^ 32'h0000_0020);
      ahb_drain();
      hclk_cycles(delay);
      core_reset_in_traffic(0);
      core_cycles(30);
      reload_after_core_reset();
      core_cycles(150);
    end

    // Core reset with several token writes queued
    word = image_context[contexts_in_use[0]];
    stage({96'd0, word}, 1);
    ahb_drain();
    for (int k = 1; k < 7; k++) begin
      image_context[contexts_in_use[k]] = word;
      commit(TOKEN_CONTEXT, contexts_in_use[k]);
    end
    hclk_cycles(2);
    core_reset_in_traffic(0);
    ahb_drain();
    reload_after_core_reset();
    core_cycles(200);

    // Token writes held with wait states when the core reset comes
    traffic_mode = TRAFFIC_RANDOM;
    traffic_percent = 20;
    core_period = 20.0;
    core_cycles(2);
    word = image_context[contexts_in_use[0]];
    stage({96'd0, word}, 1);
    for (int k = 0; k < 12; k++) begin
      image_context[contexts_in_use[k % 7]] = word;
      commit(TOKEN_CONTEXT, contexts_in_use[k % 7]);
    end
    begin
      longint waits_before;
      waits_before = wait_states_seen;
      while (wait_states_seen == waits_before) hclk_cycles(1);
    end
    core_reset_pulse();
    ahb_drain();
    core_period = period_ns;
    wait_core_ready();
    reload_after_core_reset();
    traffic_mode = TRAFFIC_FULL;
    core_cycles(200);

    // Both resets together, released in either order
    for (int order = 0; order < 3; order++) begin
      fork
        core_reset_pulse();
        begin
          #(test_rng.below(1500) * 0.001);
          hreset_request = (order == 0) ? HRESET_CYCLES : (order == 1) ? 14 : 5;
        end
      join
      while (hreset_active || hreset_request != 0) hclk_cycles(1);
      ready_unsure_until = $realtime + (STATUS_AFTER_RESET + 1) * hclk_period;
      for (int i = 0; i < 4; i++) stage_intended[i] = '0;
      wait_core_ready();
      read_register(ADDRESS_CTRL, value, error);
      reload_after_core_reset();
      core_cycles(300);
    end
    drain_faults();
    check_all_queues();
  endtask

  //--------------------------------------------------------------------------
  // Run
  //--------------------------------------------------------------------------

  task automatic finish_run();
    stop_traffic();
    fault_ready_mode = FAULT_READY_ALWAYS;
    wait_tables();
    core_cycles(50);
    if (lane_tokens.size() != 0)
      fail($sformatf("%0d table tokens never entered the lanes, the first of table %0d index %0d", lane_tokens.size(),
                     lane_tokens[0].kind, lane_tokens[0].index));
    if (accepted[0] + accepted[1] == 0) fail("no request was accepted");
    for (int s = 0; s < 2; s++)
      if (answered[s] + dropped_in_reset[s] != accepted[s])
        fail($sformatf("slot %0d: %0d accepted, %0d answered, %0d dropped by core resets", s, accepted[s], answered[s],
                       dropped_in_reset[s]));
    $display("run %s: accepted %0d + %0d, tokens %0d (%0d lost to core resets), fault writes %0d, allows %0d, denies by cause %0d %0d %0d %0d %0d",
             test_name, accepted[0], accepted[1], tokens_entered, tokens_dropped, faults_written, allow_seen,
             cause_seen[1], cause_seen[2], cause_seen[3], cause_seen[4], cause_seen[5]);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : main
    test_name = "workload";
    seed = 1;
    period_ns = 0.6896;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period = period_ns;
    hclk_period = 2.5;
    test_rng = new(64'(seed) * 64'd3 + 64'd1);
    traffic_rng = new(64'(seed) * 64'd5 + 64'd2);
    ahb_rng = new(64'(seed) * 64'd7 + 64'd3);
    hclk_phase = test_rng.below(2500) * 0.001;
    model = new();
    router = new(LANES);

    core_rst_n = 1'b0;
    hresetn = 1'b0;
    req_valid = '0;
    req_data = '0;
    flt_ready = 1'b1;
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = TRANS_IDLE;
    ahb_write = 1'b0;
    ahb_size = 3'd2;
    ahb_burst = '0;
    ahb_prot = '0;
    ahb_wdata = '0;
    scan_en = 1'b0;
    scan_in = 16'(test_rng.next());

    core_phase = CORE_RESET;
    fault_ready_mode = FAULT_READY_ALWAYS;
    traffic_mode = TRAFFIC_OFF;
    traffic_percent = 50;
    isolated_gap = 3;
    request_source = SOURCE_POOL;
    percent_high_bits = 2;
    percent_own_pair = 75;
    lone_loser = -1;
    ctrl_value = 32'h10;
    hit_latency_worst = 0;
    miss_latency_worst = 0;
    ready_unsure_until = 1.0e9;
    watchdog_ns = 400000.0;
    bench_started = 1;

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "outcome": test_outcome();
      "race": test_race();
      "faults": test_faults();
      "order": test_order();
      "early": test_early();
      "resets": test_resets();
      "ahb": test_ahb();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin : watchdog
    wait (bench_started);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // Stop early once the errors pile up
  always @(posedge core_clk)
    if (error_count >= error_limit) begin
      $display("BENCH FAIL");
      $finish;
    end

endmodule
