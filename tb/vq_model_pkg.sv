// Transaction-level reference model of vieques_iommu
package vq_model_pkg;

  // Deny causes
  localparam bit [2:0] CAUSE_NONE = 3'd0;
  localparam bit [2:0] CAUSE_DISABLED = 3'd1;
  localparam bit [2:0] CAUSE_ADDRESS = 3'd2;
  localparam bit [2:0] CAUSE_CONTEXT = 3'd3;
  localparam bit [2:0] CAUSE_NO_RANGE = 3'd4;
  localparam bit [2:0] CAUSE_PERMISSION = 3'd5;

  // Token kinds, numbered as the COMMIT table field where one exists
  localparam int TOKEN_CONTEXT = 1;
  localparam int TOKEN_CACHE = 2;
  localparam int TOKEN_NODE = 3;
  localparam int TOKEN_QUEUE_CONFIG = 4;
  localparam int TOKEN_QUEUE_HEAD = 5;
  localparam int TOKEN_CONTROL = 7;

  // Which part of the pipeline decided a request
  localparam int DECIDED_NONE = 0;
  localparam int DECIDED_CACHE = 1;
  localparam int DECIDED_TREE = 2;

  localparam int MAX_DEPTH = 11;
  localparam int RECORD_PHASE_BIT = 108;

  typedef struct {
    bit [63:0] address;
    bit [15:0] requester;
    bit [8:0] context_index;
    bit [7:0] tag;
    bit write;
  } request_t;

  typedef struct {
    bit known;
    bit allow;
    bit [11:0] key_id;
    bit [3:0] attributes;
    bit [2:0] cause;
    int decided;
    // some valid cache entry covers the key: 0 no, 1 yes, 2 unknown
    int cache_cover;
    bit record;
    bit record_known;
    bit [5:0] queue;
  } outcome_t;

  typedef struct {
    bit [43:0] base;
    bit [43:0] limit;
    bit [3:0] view;
    bit [11:0] domain;
    bit read;
    bit write;
    bit [11:0] key_id;
    bit [3:0] attributes;
    bit valid;
  } cache_entry_t;

  typedef struct {
    int kind;
    int index;
    bit [127:0] payload;
    longint cycle;
  } token_t;

  typedef struct {
    bit [63:0] base;
    bit [15:0] head;
    bit [3:0] size;
  } queue_words_t;

  typedef struct {
    bit configure;
    queue_words_t words;
  } queue_token_t;

  typedef struct {
    bit [127:0] bits;
    bit [5:0] queue;
    longint made_cycle;
  } made_record_t;

  // Error count of model and bench
  int unsigned error_count = 0;
  int unsigned error_limit = 30;

  function automatic void report_error(string message);
    error_count++;
    $error("%s", message);
  endfunction

  // Field packing

  function automatic bit [127:0] pack_request(request_t request, bit [29:0] ignored);
    bit [127:0] data;
    data = '0;
    data[63:0] = request.address;
    data[79:64] = request.requester;
    data[88:80] = request.context_index;
    data[96:89] = request.tag;
    data[97] = request.write;
    data[127:98] = ignored;
    return data;
  endfunction

  function automatic bit [31:0] pack_response(bit [7:0] tag, outcome_t outcome);
    bit [31:0] data;
    data = '0;
    data[7:0] = tag;
    data[8] = outcome.allow;
    data[20:9] = outcome.allow ? outcome.key_id : 12'd0;
    data[24:21] = outcome.allow ? outcome.attributes : 4'd0;
    data[27:25] = outcome.allow ? 3'd0 : outcome.cause;
    return data;
  endfunction

  function automatic bit [127:0] pack_record(request_t request, bit [2:0] cause, bit slot,
                                             bit [5:0] queue, bit phase);
    bit [127:0] data;
    data = '0;
    data[63:0] = request.address;
    data[79:64] = request.requester;
    data[88:80] = request.context_index;
    data[96:89] = request.tag;
    data[97] = request.write;
    data[100:98] = cause;
    data[101] = slot;
    data[107:102] = queue;
    data[108] = phase;
    return data;
  endfunction

  function automatic bit [31:0] pack_context(bit valid, bit [3:0] view, bit [11:0] domain,
                                             bit [5:0] queue, bit fault_enable);
    bit [31:0] word;
    word = '0;
    word[0] = valid;
    word[4:1] = view;
    word[16:5] = domain;
    word[22:17] = queue;
    word[23] = fault_enable;
    return word;
  endfunction

  function automatic bit [127:0] pack_cache_entry(cache_entry_t entry);
    bit [127:0] data;
    data = '0;
    data[43:0] = entry.base;
    data[87:44] = entry.limit;
    data[91:88] = entry.view;
    data[103:92] = entry.domain;
    data[104] = entry.read;
    data[105] = entry.write;
    data[117:106] = entry.key_id;
    data[121:118] = entry.attributes;
    data[122] = entry.valid;
    return data;
  endfunction

  function automatic cache_entry_t unpack_cache_entry(bit [127:0] data);
    cache_entry_t entry;
    entry.base = data[43:0];
    entry.limit = data[87:44];
    entry.view = data[91:88];
    entry.domain = data[103:92];
    entry.read = data[104];
    entry.write = data[105];
    entry.key_id = data[117:106];
    entry.attributes = data[121:118];
    entry.valid = data[122];
    return entry;
  endfunction

  function automatic bit [60:0] pack_node_key(bit valid, bit [3:0] view, bit [11:0] domain,
                                              bit [43:0] base);
    return {valid, view, domain, base};
  endfunction

  function automatic bit [63:0] pack_descriptor(bit [43:0] limit, bit read, bit write,
                                                bit [11:0] key_id, bit [3:0] attributes);
    bit [63:0] word;
    word = '0;
    word[43:0] = limit;
    word[44] = read;
    word[45] = write;
    word[57:46] = key_id;
    word[61:58] = attributes;
    return word;
  endfunction

  function automatic bit [127:0] pack_queue_words(queue_words_t words);
    bit [127:0] data;
    data = '0;
    data[63:0] = words.base;
    data[79:64] = words.head;
    data[83:80] = words.size;
    return data;
  endfunction

  function automatic int level_of(int node);
    int level;
    level = 0;
    while ((node >> (level + 1)) != 0) level++;
    return level;
  endfunction

  // Deterministic generator, the same in every simulator
  class vq_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int count);
      bit [63:0] value;
      if (count <= 1) return 0;
      value = next() >> 16;
      return int'(value % 64'(count));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Lookup tables, control and the search
  class vq_tables;
    bit [31:0] context_word[512];
    bit context_known[512];
    cache_entry_t cache[16];
    bit [60:0] node_key[2048];
    bit node_known[2048];
    bit [63:0] descriptor[2048];
    bit descriptor_known[2048];
    bit enable;
    bit [3:0] depth;

    function new();
      for (int i = 0; i < 512; i++) context_known[i] = 0;
      for (int i = 0; i < 2048; i++) begin
        node_known[i] = 0;
        descriptor_known[i] = 0;
      end
      core_reset();
    endfunction

    function void core_reset();
      for (int i = 0; i < 16; i++) cache[i].valid = 0;
      for (int i = 1; i < 32; i++) begin
        node_key[i] = '0;
        node_known[i] = 1;
      end
      enable = 0;
      depth = 1;
    endfunction

    // A token whose table write may or may not have happened
    function void forget(token_t token);
      if (token.kind == TOKEN_CONTEXT) context_known[token.index] = 0;
      if (token.kind == TOKEN_NODE && token.index >= 32) begin
        node_known[token.index] = 0;
        descriptor_known[token.index] = 0;
      end
    endfunction

    function void apply(token_t token);
      case (token.kind)
        TOKEN_CONTEXT: begin
          context_word[token.index] = token.payload[31:0];
          context_known[token.index] = 1;
        end
        TOKEN_CACHE: cache[token.index] = unpack_cache_entry(token.payload);
        TOKEN_NODE: begin
          node_key[token.index] = token.payload[60:0];
          node_known[token.index] = 1;
          descriptor[token.index] = token.payload[127:64];
          descriptor_known[token.index] = 1;
        end
        TOKEN_CONTROL: begin
          enable = token.payload[0];
          depth = token.payload[7:4];
        end
        default: report_error($sformatf("model: token kind %0d is not a lane token", token.kind));
      endcase
    endfunction

    function bit cache_covers(int index, bit [3:0] view, bit [11:0] domain, bit [43:0] page);
      cache_entry_t entry;
      entry = cache[index];
      return entry.valid && entry.view == view && entry.domain == domain &&
             entry.base <= page && page <= entry.limit;
    endfunction

    function bit any_cache_valid();
      for (int i = 0; i < 16; i++) if (cache[i].valid) return 1;
      return 0;
    endfunction

    // Returns 0 when an unwritten node lies on the path. Best is 0 when no node qualified.
    function bit search(bit [59:0] key, output int best, output bit consistent);
      int node;
      bit [59:0] greatest;
      int greatest_node;
      best = 0;
      greatest_node = 0;
      greatest = '0;
      consistent = 1;
      node = 1;
      for (int level = 0; level < int'(depth); level++) begin
        if (!node_known[node]) return 0;
        if (node_key[node][60] && node_key[node][59:0] <= key) begin
          best = node;
          if (greatest_node == 0 || node_key[node][59:0] >= greatest) begin
            greatest = node_key[node][59:0];
            greatest_node = node;
          end
          node = 2 * node + 1;
        end else begin
          node = 2 * node;
        end
      end
      consistent = (best == greatest_node);
      return 1;
    endfunction

    function outcome_t lookup(request_t request);
      outcome_t outcome;
      bit [31:0] word;
      bit [3:0] view;
      bit [11:0] domain;
      bit [43:0] page;
      bit [59:0] key;
      int winner;
      int best;
      bit consistent;
      bit permitted;

      outcome.known = 1;
      outcome.allow = 0;
      outcome.key_id = '0;
      outcome.attributes = '0;
      outcome.cause = CAUSE_NONE;
      outcome.decided = DECIDED_NONE;
      outcome.cache_cover = 2;
      outcome.record = 0;
      outcome.record_known = 1;
      outcome.queue = '0;
      page = request.address[55:12];

      // Cache cover, for the latency class
      if (!any_cache_valid()) begin
        outcome.cache_cover = 0;
      end else if (context_known[request.context_index]) begin
        word = context_word[request.context_index];
        outcome.cache_cover = 0;
        for (int i = 0; i < 16; i++)
          if (cache_covers(i, word[4:1], word[16:5], page)) outcome.cache_cover = 1;
      end

      if (!enable) begin
        outcome.cause = CAUSE_DISABLED;
        return outcome;
      end

      if (!context_known[request.context_index]) begin
        outcome.known = 0;
        outcome.record_known = 0;
        if (request.address[63:56] != 0) begin
          outcome.known = 1;
          outcome.cause = CAUSE_ADDRESS;
        end
        return outcome;
      end
      word = context_word[request.context_index];
      outcome.record = word[23];
      outcome.queue = word[22:17];

      if (request.address[63:56] != 0) begin
        outcome.cause = CAUSE_ADDRESS;
        return outcome;
      end
      if (!word[0]) begin
        outcome.cause = CAUSE_CONTEXT;
        return outcome;
      end

      view = word[4:1];
      domain = word[16:5];
      key = {view, domain, page};

      // Deciding range
      winner = -1;
      for (int i = 15; i >= 0; i--) if (cache_covers(i, view, domain, page)) winner = i;

      if (winner >= 0) begin
        outcome.decided = DECIDED_CACHE;
        permitted = request.write ? cache[winner].write : cache[winner].read;
        outcome.key_id = cache[winner].key_id;
        outcome.attributes = cache[winner].attributes;
      end else begin
        if (!search(key, best, consistent) || !consistent) begin
          outcome.known = 0;
          return outcome;
        end
        if (best != 0 && node_key[best][59:56] == view && node_key[best][55:44] == domain) begin
          if (!descriptor_known[best]) begin
            outcome.known = 0;
            return outcome;
          end
          if (page <= descriptor[best][43:0]) begin
            outcome.decided = DECIDED_TREE;
            permitted = request.write ? descriptor[best][45] : descriptor[best][44];
            outcome.key_id = descriptor[best][57:46];
            outcome.attributes = descriptor[best][61:58];
          end
        end
      end

      if (outcome.decided == DECIDED_NONE) begin
        outcome.cause = CAUSE_NO_RANGE;
      end else if (!permitted) begin
        outcome.cause = CAUSE_PERMISSION;
      end else begin
        outcome.allow = 1;
        outcome.record = 0;
      end
      return outcome;
    endfunction
  endclass

  // Fault router: guest queue state, and the records that lanes made but that
  // were neither written nor found dropped yet. The split of drops between
  // lane queues, buffer and guest queues depends on timing, so drops are
  // inferred from the records that are written.
  class vq_router;
    int lanes;
    queue_words_t words[64];
    bit words_known[64];
    bit configured[64];
    bit [15:0] tail[64];
    bit phase[64];
    bit overflow[64];
    bit [15:0] drops[64];
    bit state_known[64];
    queue_token_t pending[64][$];
    made_record_t lane_records[2][$];
    // Drops must be explained by a full or unconfigured guest queue
    bit strict;
    // The record on the write channel, and whether it was judged already
    bit held;
    bit held_judged;
    bit [63:0] held_address;
    bit [127:0] held_bits;
    longint held_cycle;
    int unsigned made_count[64];
    int unsigned written_count[64];
    int unsigned dropped_count[64];

    function new(int lane_count);
      lanes = lane_count;
      strict = 0;
      held = 0;
      held_judged = 0;
      for (int q = 0; q < 64; q++) begin
        words_known[q] = 0;
        configured[q] = 0;
        state_known[q] = 0;
        made_count[q] = 0;
        written_count[q] = 0;
        dropped_count[q] = 0;
      end
    endfunction

    // Core reset clears the tail, phase, flags and drop count of every queue, not its words
    function void core_reset();
      held = 0;
      held_judged = 0;
      for (int lane = 0; lane < 2; lane++) lane_records[lane].delete();
      for (int q = 0; q < 64; q++) begin
        if (pending[q].size() != 0) words_known[q] = 0;
        pending[q].delete();
        configured[q] = 0;
        tail[q] = 0;
        phase[q] = 0;
        overflow[q] = 0;
        drops[q] = 0;
        state_known[q] = 1;
      end
    endfunction

    function void post(int kind, int q, bit [127:0] payload);
      queue_token_t token;
      token.configure = (kind == TOKEN_QUEUE_CONFIG);
      token.words.base = payload[63:0];
      token.words.head = payload[79:64];
      token.words.size = payload[83:80];
      pending[q].push_back(token);
    endfunction

    function void apply_one(int q);
      queue_token_t token;
      token = pending[q].pop_front();
      words[q] = token.words;
      words_known[q] = 1;
      if (token.configure) begin
        configured[q] = 1;
        tail[q] = 0;
        phase[q] = 1;
        overflow[q] = 0;
        drops[q] = 0;
        state_known[q] = 1;
      end
    endfunction

    // Busy was read as 0: every posted token has reached the router. A record
    // that waits on the write channel was checked before the tokens of its
    // queue, so it is judged against the state they found. A configure token
    // then leaves it out of the new queue's tail and phase.
    function void settle();
      for (int q = 0; q < 64; q++) begin
        if (held && !held_judged && held_bits[107:102] == 6'(q) && pending[q].size() != 0) begin
          held_judged = 1;
          write_record(held_address, held_bits, held_cycle, 0);
        end
        while (pending[q].size() != 0) apply_one(q);
      end
    endfunction

    function int unsigned capacity(int q);
      return 32'd1 << words[q].size;
    endfunction

    function bit full(int q);
      return ((32'(tail[q]) + 1) % capacity(q)) == 32'(words[q].head);
    endfunction

    function bit [63:0] entry_address(int q);
      return {words[q].base[63:4], 4'b0} + 64'(tail[q]) * 64'd16;
    endfunction

    function void make(int lane, bit [127:0] bits, bit [5:0] q, longint cycle);
      made_record_t record;
      record.bits = bits;
      record.queue = q;
      record.made_cycle = cycle;
      lane_records[lane].push_back(record);
      made_count[q]++;
    endfunction

    function void drop(made_record_t record, string reason);
      int q;
      q = record.queue;
      if (strict && configured[q] && words_known[q] && pending[q].size() == 0 && !full(q))
        report_error($sformatf("fault record for queue %0d (tag %h, made at cycle %0d) was %s though the queue had room",
                               q, record.bits[96:89], record.made_cycle, reason));
      if (state_known[q]) begin
        if (drops[q] != 16'hFFFF) drops[q]++;
        overflow[q] = 1;
      end
      dropped_count[q]++;
    endfunction

    // flt_valid high with flt_ready low
    function void hold(bit [63:0] address, bit [127:0] bits, longint cycle);
      if (held) return;
      held = 1;
      held_judged = 0;
      held_address = address;
      held_bits = bits;
      held_cycle = cycle;
    endfunction

    function void release_channel();
      held = 0;
      held_judged = 0;
    endfunction

    function void observe_write(bit [63:0] address, bit [127:0] bits, longint cycle, bit lenient);
      bit judged;
      judged = held && held_judged;
      release_channel();
      if (judged) begin
        if (address != held_address || bits != held_bits)
          report_error($sformatf("cycle %0d: fault write %h to %h after %h to %h was presented", cycle, bits,
                                 address, held_bits, held_address));
        return;
      end
      write_record(address, bits, cycle, lenient);
    endfunction

    function void write_record(bit [63:0] address, bit [127:0] bits, longint cycle, bit lenient);
      int lane;
      int found;
      int q;
      made_record_t record;
      bit [127:0] mask;
      bit legal;

      mask = '1;
      mask[RECORD_PHASE_BIT] = 0;
      lane = (lanes == 2) ? int'(bits[101]) : 0;
      found = -1;
      for (int k = 0; k < lane_records[lane].size(); k++) begin
        if ((lane_records[lane][k].bits & mask) == (bits & mask)) begin
          found = k;
          break;
        end
      end
      if (found < 0 && lenient) return;
      if (found < 0) begin
        if (lane_records[lane].size() == 0)
          report_error($sformatf("cycle %0d: fault write %h to %h while lane %0d has no record pending",
                                 cycle, bits, address, lane));
        else
          report_error($sformatf("cycle %0d: fault write %h to %h matches no record of lane %0d, the oldest is %h",
                                 cycle, bits, address, lane, lane_records[lane][0].bits));
        return;
      end
      for (int k = 0; k < found; k++) drop(lane_records[lane][k], "not written");
      record = lane_records[lane][found];
      for (int k = 0; k <= found; k++) void'(lane_records[lane].pop_front());

      q = record.queue;
      legal = configured[q] && state_known[q] && words_known[q] && !full(q) &&
              address == entry_address(q) && bits[RECORD_PHASE_BIT] == phase[q];
      while (!legal && pending[q].size() != 0) begin
        apply_one(q);
        legal = configured[q] && state_known[q] && words_known[q] && !full(q) &&
                address == entry_address(q) && bits[RECORD_PHASE_BIT] == phase[q];
      end
      if (!legal) begin
        if (!configured[q])
          report_error($sformatf("cycle %0d: fault record for unconfigured queue %0d was written", cycle, q));
        else if (!state_known[q] || !words_known[q])
          report_error($sformatf("cycle %0d: fault write to queue %0d whose state the model lost", cycle, q));
        else if (full(q))
          report_error($sformatf("cycle %0d: fault record written to full queue %0d (tail %0d, head %0d)",
                                 cycle, q, tail[q], words[q].head));
        else
          report_error($sformatf("cycle %0d: queue %0d entry written at %h phase %0d, expected %h phase %0d",
                                 cycle, q, address, bits[RECORD_PHASE_BIT], entry_address(q), phase[q]));
        return;
      end
      written_count[q]++;
      tail[q] = 16'((32'(tail[q]) + 1) % capacity(q));
      if (tail[q] == 0) phase[q] = !phase[q];
    endfunction

    function int pending_records();
      return lane_records[0].size() + lane_records[1].size();
    endfunction

    // Records still held once the router has gone quiet were dropped
    function void finalize();
      for (int lane = 0; lane < 2; lane++) begin
        for (int k = 0; k < lane_records[lane].size(); k++) drop(lane_records[lane][k], "never written");
        lane_records[lane].delete();
      end
    endfunction

    // Compares a QSTAT and QDROP snapshot with the model
    function void check_snapshot(int q, bit [31:0] qstat, bit [31:0] qdrop);
      bit [31:0] expected_stat;
      if (!state_known[q]) begin
        report_error($sformatf("queue %0d: snapshot taken before the first core reset", q));
        return;
      end
      expected_stat = {13'd0, configured[q], overflow[q], phase[q], tail[q]};
      if (qstat !== expected_stat)
        report_error($sformatf("queue %0d: QSTAT %h, expected %h (tail %0d phase %0d overflow %0d)",
                               q, qstat, expected_stat, tail[q], phase[q], overflow[q]));
      if (qdrop !== {16'd0, drops[q]})
        report_error($sformatf("queue %0d: QDROP %0d, expected %0d", q, qdrop, drops[q]));
    endfunction
  endclass

endpackage
