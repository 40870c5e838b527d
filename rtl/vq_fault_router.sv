// Fault router: lane record queues to the fault write channel.
// Records are taken round robin, one a cycle, into a 128-record buffer (two
// 128x64 macros, writes before reads). Each buffered record then passes a
// lookup stage that reads its queue's two pointer words and a check stage that
// tests the configured flag and fullness against the tail flops and, if the
// record may go, loads the fault write register. Queue tokens own the pointer
// macro whenever they need it, and a record whose words they may have changed
// reads them again, so a record always sees its queue either wholly before or
// wholly after a token.

module vq_fault_router (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [1:0]          rec_valid,
  input  logic [1:0][127:0]   rec_data,
  output logic [1:0]          rec_ready,
  input  logic [1:0]          drop_valid,
  input  logic [1:0][5:0]     drop_queue,

  input  logic                tok_valid,
  input  vq_pkg::token_t      tok,
  output logic                tok_ready,
  output logic                busy,

  output logic                flt_valid,
  output logic [191:0]        flt_data,
  input  logic                flt_ready,

  output logic [34:0]         snap_data,
  output logic                snap_toggle,
  input  logic                snap_ack
);

  import vq_pkg::*;

  localparam int QUEUES = 64;
  localparam int RECORD_BITS = 108;

  // queue tokens
  logic                  token_valid_q;
  logic [3:0]            token_kind_q;
  logic [5:0]            token_queue_q;
  logic [127:0]          token_payload_q;
  logic                  token_step_q;
  logic                  token_clk;
  logic                  token_load;
  logic                  token_write;
  logic                  token_done;
  logic                  configure_now;
  logic                  status_now;
  logic                  snap_ack_c;
  logic                  snap_toggle_q;
  logic [34:0]           snap_q;

  assign token_load = tok_valid && !token_valid_q;
  assign tok_ready = !token_valid_q;
  assign busy = token_valid_q;

  // Loaded only from a token that the FIFO shows, so the reset stays out of
  // this enable.
  vq_clock_gate u_token_gate (
    .clk         (clk),
    .enable      (token_load),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk) begin
    token_kind_q <= tok.kind;
    token_queue_q <= tok.index[5:0];
    token_payload_q <= tok.payload;
  end

  vq_sync #(.WIDTH(1)) u_snap_ack_sync (
    .clk (clk),
    .d   (snap_ack),
    .q   (snap_ack_c)
  );

  assign token_write = token_valid_q && ((token_kind_q == TOK_QUEUE_CONFIG) || (token_kind_q == TOK_QUEUE_HEAD));
  assign configure_now = token_valid_q && (token_kind_q == TOK_QUEUE_CONFIG) && !token_step_q;
  assign status_now = token_valid_q && (token_kind_q == TOK_QUEUE_STATUS) && (snap_toggle_q == snap_ack_c);

  always_comb begin
    if (token_write) begin
      token_done = token_step_q;
    end else if (token_kind_q == TOK_QUEUE_STATUS) begin
      token_done = status_now;
    end else begin
      token_done = token_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid_q <= 1'b0;
      token_step_q <= 1'b0;
    end else begin
      if (token_load) begin
        token_valid_q <= 1'b1;
      end else if (token_done) begin
        token_valid_q <= 1'b0;
      end
      if (token_write) begin
        token_step_q <= !token_step_q;
      end
    end
  end

  // queue state file
  // One word a queue, written through the queue's own clock gate and read
  // through one port, which a status token takes ahead of the check stage.
  logic [QUEUES-1:0]        configured;
  logic [QUEUES-1:0]        phase;
  logic [QUEUES-1:0]        overflow;
  logic [QUEUES-1:0][15:0]  tail;
  logic [QUEUES-1:0][15:0]  drops;

  // tail advance after a handshake
  logic        advance_q;
  logic [5:0]  advance_queue_q;
  logic [15:0] advance_tail_q;
  logic        advance_wrap_q;

  // drop events: lane 0, lane 1, buffer full, queue check
  logic [3:0]       drop_event;
  logic [3:0][5:0]  drop_event_queue;
  logic [3:0]       merge_valid_q;
  logic [3:0][5:0]  merge_queue_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid_q <= '0;
    end else begin
      merge_valid_q <= drop_event;
    end
  end

  always_ff @(posedge clk) begin
    merge_queue_q <= drop_event_queue;
  end

  for (genvar i = 0; i < QUEUES; i++) begin : g_queue
    logic        queue_clk;
    logic        configure_hit;
    logic        advance_hit;
    logic [2:0]  drop_count;
    logic [16:0] drop_sum;
    logic [15:0] drop_base;
    logic        configured_q;
    logic        phase_q;
    logic        overflow_q;
    logic [14:0] tail_q;
    logic [15:0] drops_q;

    assign configure_hit = configure_now && (token_queue_q == i[5:0]);
    assign advance_hit = advance_q && (advance_queue_q == i[5:0]);

    // drops of this queue among the merged events
    always_comb begin
      drop_count = '0;
      for (int k = 0; k < 4; k++) begin
        if (merge_valid_q[k] && (merge_queue_q[k] == i[5:0])) begin
          drop_count = drop_count + 3'd1;
        end
      end
    end

    assign drop_base = configure_hit ? 16'd0 : drops_q;
    assign drop_sum = {1'b0, drop_base} + {14'd0, drop_count};

    vq_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (configure_hit || advance_hit || (drop_count != 3'd0) || rst),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    // A configure token comes before a handshake or drop of the same cycle.
    always_ff @(posedge queue_clk) begin
      if (rst) begin
        configured_q <= 1'b0;
        phase_q <= 1'b0;
        overflow_q <= 1'b0;
        tail_q <= '0;
        drops_q <= '0;
      end else begin
        if (configure_hit) begin
          configured_q <= 1'b1;
          phase_q <= 1'b1;
          tail_q <= '0;
          overflow_q <= drop_count != 3'd0;
        end else begin
          if (advance_hit) begin
            tail_q <= advance_tail_q[14:0];
            phase_q <= phase_q ^ advance_wrap_q;
          end
          if (drop_count != 3'd0) begin
            overflow_q <= 1'b1;
          end
        end
        drops_q <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
      end
    end

    assign configured[i] = configured_q;
    assign phase[i] = phase_q;
    assign overflow[i] = overflow_q;
    // A queue has at most 2**15 entries, so the tail's top bit is always 0
    // and is not stored.
    assign tail[i] = {1'b0, tail_q};
    assign drops[i] = drops_q;
  end

  // read port
  logic [5:0]  check_queue;
  logic [5:0]  read_queue;
  logic [34:0] read_word;

  assign read_queue = status_now ? token_queue_q : check_queue;
  assign read_word = {drops[read_queue], configured[read_queue], overflow[read_queue],
                      phase[read_queue], tail[read_queue]};

  // status snapshot, held until the hclk side has taken it
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_toggle_q <= 1'b0;
      snap_q <= '0;
    end else if (status_now) begin
      snap_toggle_q <= !snap_toggle_q;
      snap_q <= read_word;
    end
  end

  assign snap_data = snap_q;
  assign snap_toggle = snap_toggle_q;

  // take from the lane queues
  logic                   last_lane_q;
  logic                   take0;
  logic                   take1;
  logic                   take_valid_q;
  logic [RECORD_BITS-1:0] take_rec_q;
  logic                   take_clk;

  assign take1 = rec_valid[1] && (!rec_valid[0] || !last_lane_q);
  assign take0 = rec_valid[0] && !take1;
  assign rec_ready = {take1, take0};

  always_ff @(posedge clk) begin
    if (rst) begin
      last_lane_q <= 1'b0;
      take_valid_q <= 1'b0;
    end else begin
      take_valid_q <= take0 || take1;
      if (take0 || take1) begin
        last_lane_q <= take1;
      end
    end
  end

  vq_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take0 || take1 || rst),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    take_rec_q <= take1 ? rec_data[1][RECORD_BITS-1:0] : rec_data[0][RECORD_BITS-1:0];
  end

  // fault buffer
  logic [7:0]             write_ptr_q;
  logic [7:0]             read_ptr_q;
  logic [7:0]             buffer_count;
  logic                   buffer_full;
  logic                   buffer_write;
  logic                   buffer_read;
  logic                   read_pending_q;
  logic [63:0]            buffer_low_rdata;
  logic [63:0]            buffer_high_rdata;
  logic [6:0]             buffer_addr;

  logic                   fetch_valid_q;
  logic [RECORD_BITS-1:0] fetch_rec_q;
  logic                   fetch_clk;
  logic                   fetch_to_lookup;

  assign buffer_count = write_ptr_q - read_ptr_q;
  assign buffer_full = buffer_count[7];
  assign buffer_write = take_valid_q && !buffer_full;
  assign buffer_read = !buffer_write && (buffer_count != 8'd0) && !read_pending_q
                       && (!fetch_valid_q || fetch_to_lookup);
  assign buffer_addr = buffer_write ? write_ptr_q[6:0] : read_ptr_q[6:0];

  vq_sram_128x64 u_fault_buffer_low (
    .clk   (clk),
    .ce    (buffer_write || buffer_read),
    .we    (buffer_write),
    .addr  (buffer_addr),
    .wdata (take_rec_q[63:0]),
    .rdata (buffer_low_rdata)
  );

  vq_sram_128x64 u_fault_buffer_high (
    .clk   (clk),
    .ce    (buffer_write || buffer_read),
    .we    (buffer_write),
    .addr  (buffer_addr),
    .wdata ({{(128 - RECORD_BITS){1'b0}}, take_rec_q[RECORD_BITS-1:64]}),
    .rdata (buffer_high_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      read_pending_q <= 1'b0;
      fetch_valid_q <= 1'b0;
    end else begin
      if (buffer_write) begin
        write_ptr_q <= write_ptr_q + 8'd1;
      end
      if (buffer_read) begin
        read_ptr_q <= read_ptr_q + 8'd1;
      end
      read_pending_q <= buffer_read;
      if (read_pending_q) begin
        fetch_valid_q <= 1'b1;
      end else if (fetch_to_lookup) begin
        fetch_valid_q <= 1'b0;
      end
    end
  end

  vq_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (read_pending_q || rst),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_rec_q <= {buffer_high_rdata[RECORD_BITS-65:0], buffer_low_rdata};
  end

  // queue pointer macro
  typedef enum logic [2:0] {
    C_WORD1,
    C_READY,
    C_FIRE,
    C_REREAD0,
    C_REREAD1
  } check_state_t;

  logic                   lookup_valid_q;
  logic [RECORD_BITS-1:0] lookup_rec_q;
  logic [1:0]             lookup_step_q;
  logic [59:0]            lookup_base_q;
  logic                   lookup_clk;
  logic [5:0]             lookup_queue;
  logic                   lookup_read0;
  logic                   lookup_read1;

  logic                   check_valid_q;
  check_state_t           check_state_q;
  logic [RECORD_BITS-1:0] check_rec_q;
  logic [59:0]            check_base_q;
  logic [15:0]            check_head_q;
  logic [3:0]             check_size_q;
  logic                   check_clk;
  logic                   check_read;
  logic                   check_select;
  logic                   check_fire;
  logic                   check_free;

  logic                   pointer_ce;
  logic [6:0]             pointer_addr;
  logic [63:0]            pointer_wdata;
  logic [63:0]            pointer_rdata;

  logic                   flt_valid_q;

  assign lookup_queue = lookup_rec_q[107:102];
  assign check_queue = check_rec_q[107:102];

  // port order: token writes, check stage rereads, lookup stage reads
  assign check_read = check_valid_q && !token_write
                      && ((check_state_q == C_REREAD0) || (check_state_q == C_REREAD1));
  // The queue word is selected a cycle before the fire. With the write
  // channel empty no handshake can move a tail in between, and a status
  // token takes the read port first.
  assign check_select = check_valid_q && ((check_state_q == C_WORD1) || (check_state_q == C_READY))
                        && !flt_valid_q && !token_write && !status_now;
  assign check_fire = check_valid_q && (check_state_q == C_FIRE) && !token_write;
  assign check_free = !check_valid_q || check_fire;
  assign lookup_read0 = lookup_valid_q && (lookup_step_q == 2'd0) && !token_write && !check_read;
  assign lookup_read1 = lookup_valid_q && (lookup_step_q != 2'd0) && !token_write && !check_read && check_free;
  assign fetch_to_lookup = fetch_valid_q && (!lookup_valid_q || lookup_read1);

  assign pointer_ce = token_write || check_read || lookup_read0 || lookup_read1;

  always_comb begin
    if (token_write) begin
      pointer_addr = {token_queue_q, token_step_q};
    end else if (check_read) begin
      pointer_addr = {check_queue, check_state_q == C_REREAD1};
    end else begin
      pointer_addr = {lookup_queue, lookup_read1};
    end
  end

  assign pointer_wdata = token_step_q ? token_payload_q[127:64] : token_payload_q[63:0];

  vq_sram_128x64 u_queue_pointers (
    .clk   (clk),
    .ce    (pointer_ce),
    .we    (token_write),
    .addr  (pointer_addr),
    .wdata (pointer_wdata),
    .rdata (pointer_rdata)
  );

  // lookup stage: word 0, then word 1
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid_q <= 1'b0;
      lookup_step_q <= 2'd0;
    end else begin
      if (token_write) begin
        lookup_step_q <= 2'd0;
      end else if (lookup_read0) begin
        lookup_step_q <= 2'd1;
      end else if (lookup_step_q == 2'd1) begin
        lookup_step_q <= 2'd2;
      end
      if (fetch_to_lookup) begin
        lookup_valid_q <= 1'b1;
        lookup_step_q <= 2'd0;
      end else if (lookup_read1) begin
        lookup_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_step_q == 2'd1) begin
      lookup_base_q <= pointer_rdata[63:4];
    end
  end

  vq_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (fetch_to_lookup || rst),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_rec_q <= fetch_rec_q;
  end

  // check stage
  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid_q <= 1'b0;
      check_state_q <= C_WORD1;
    end else begin
      if (lookup_read1) begin
        check_valid_q <= 1'b1;
        check_state_q <= C_WORD1;
      end else if (check_fire) begin
        check_valid_q <= 1'b0;
      end else if (check_valid_q) begin
        if (token_write) begin
          check_state_q <= C_REREAD0;
        end else begin
          case (check_state_q)
            C_WORD1: check_state_q <= check_select ? C_FIRE : C_READY;
            C_READY: check_state_q <= check_select ? C_FIRE : C_READY;
            C_REREAD0: check_state_q <= C_REREAD1;
            C_REREAD1: check_state_q <= C_WORD1;
            default: check_state_q <= C_FIRE;
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_read1) begin
      check_base_q <= (lookup_step_q == 2'd1) ? pointer_rdata[63:4] : lookup_base_q;
    end else if (check_state_q == C_REREAD1) begin
      check_base_q <= pointer_rdata[63:4];
    end
    if (check_state_q == C_WORD1) begin
      check_head_q <= pointer_rdata[15:0];
      check_size_q <= pointer_rdata[19:16];
    end
  end

  vq_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (lookup_read1 || rst),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_rec_q <= lookup_rec_q;
  end

  // queue flops of the checked record, with a pending advance forwarded
  logic [15:0] select_tail_q;
  logic        select_phase_q;
  logic        select_configured_q;

  always_ff @(posedge clk) begin
    if (check_select) begin
      select_tail_q <= read_word[15:0];
      select_phase_q <= read_word[16];
      select_configured_q <= read_word[18];
      if (advance_q && (advance_queue_q == check_queue)) begin
        select_tail_q <= advance_tail_q;
        select_phase_q <= read_word[16] ^ advance_wrap_q;
      end
    end
  end

  // queue test
  logic [15:0] size_mask;
  logic [15:0] tail_next;
  logic        queue_full;
  logic        send_ok;
  logic [59:0] entry_line;

  assign size_mask = ~(16'hFFFF << check_size_q);
  assign tail_next = (select_tail_q + 16'd1) & size_mask;
  assign queue_full = tail_next == check_head_q;
  assign send_ok = select_configured_q && !queue_full;
  assign entry_line = check_base_q + {44'd0, select_tail_q};

  // fault write channel
  logic [191:0] flt_data_q;
  logic         flt_clk;
  logic         handshake;
  logic         send_live_q;
  logic [5:0]   send_queue_q;
  logic [15:0]  send_tail_q;
  logic         send_wrap_q;
  logic         send_configured;

  assign handshake = flt_valid_q && flt_ready;
  assign send_configured = configure_now && (token_queue_q == send_queue_q);

  vq_clock_gate u_flt_gate (
    .clk         (clk),
    .enable      (check_fire || rst),
    .test_enable (scan_en),
    .gated_clk   (flt_clk)
  );

  always_ff @(posedge flt_clk) begin
    if (rst) begin
      flt_data_q <= '0;
    end else begin
      flt_data_q <= {{(128 - RECORD_BITS - 1){1'b0}}, select_phase_q, check_rec_q, entry_line, 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flt_valid_q <= 1'b0;
      send_live_q <= 1'b0;
      advance_q <= 1'b0;
    end else begin
      if (check_fire) begin
        flt_valid_q <= send_ok;
        send_live_q <= 1'b1;
      end else begin
        if (handshake) begin
          flt_valid_q <= 1'b0;
        end
        if (send_configured) begin
          send_live_q <= 1'b0;
        end
      end
      advance_q <= handshake && send_live_q && !send_configured;
    end
  end

  always_ff @(posedge clk) begin
    if (check_fire) begin
      send_queue_q <= check_queue;
      send_tail_q <= tail_next;
      send_wrap_q <= tail_next == 16'd0;
    end
    // Taken while the record waits, so that flt_ready reaches only the
    // valid and advance flops. The send fields hold until the handshake.
    if (flt_valid_q) begin
      advance_queue_q <= send_queue_q;
      advance_tail_q <= send_tail_q;
      advance_wrap_q <= send_wrap_q;
    end
  end

  assign flt_valid = flt_valid_q;
  assign flt_data = flt_data_q;

  // drop sources
  assign drop_event[0] = drop_valid[0];
  assign drop_event[1] = drop_valid[1];
  assign drop_event[2] = take_valid_q && buffer_full;
  assign drop_event[3] = check_fire && !send_ok;
  assign drop_event_queue[0] = drop_queue[0];
  assign drop_event_queue[1] = drop_queue[1];
  assign drop_event_queue[2] = take_rec_q[107:102];
  assign drop_event_queue[3] = check_queue;

  logic unused_ok;
  assign unused_ok = ^{rec_data[0][127:RECORD_BITS], rec_data[1][127:RECORD_BITS], tok.index[11:6],
                       buffer_high_rdata[63:RECORD_BITS-64], pointer_rdata[63:20]};

endmodule
