// Token path of the fault router, without the record path.
// The token register, the token step, the status handshake and its ack
// synchroniser are those of vq_fault_router. The queue state file is left
// out, so the word that a status token reads comes in as a free input.

module busy_snap_router (
  input  logic            clk,
  input  logic            rst,

  input  logic            tok_valid,
  input  vq_pkg::token_t  tok,
  output logic            tok_ready,
  output logic            busy,

  input  logic [34:0]     read_word,
  output logic [34:0]     snap_data,
  output logic            snap_toggle,
  input  logic            snap_ack
);

  import vq_pkg::*;

  logic        token_valid_q;
  logic [3:0]  token_kind_q;
  logic        token_step_q;
  logic        token_load;
  logic        token_write;
  logic        token_done;
  logic        status_now;
  logic        snap_ack_c;
  logic        snap_toggle_q;
  logic [34:0] snap_q;

  assign token_load = tok_valid && !token_valid_q;
  assign tok_ready = !token_valid_q;
  assign busy = token_valid_q;

  // The router loads this through a clock gate enabled by token_load.
  always_ff @(posedge clk) begin
    if (token_load) begin
      token_kind_q <= tok.kind;
    end
  end

  vq_sync #(.WIDTH(1)) u_snap_ack_sync (
    .clk (clk),
    .d   (snap_ack),
    .q   (snap_ack_c)
  );

  assign token_write = token_valid_q && ((token_kind_q == TOK_QUEUE_CONFIG) || (token_kind_q == TOK_QUEUE_HEAD));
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

  // status snapshot
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_toggle_q <= 1'b0;
    end else if (status_now) begin
      snap_toggle_q <= !snap_toggle_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && status_now) begin
      snap_q <= read_word;
    end
  end

  assign snap_data = snap_q;
  assign snap_toggle = snap_toggle_q;

endmodule
