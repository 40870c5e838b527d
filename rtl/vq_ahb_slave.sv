// AHB-Lite slave for the register map and the table staging words.
// Writes to CTRL, QSEL and COMMIT become tokens in the token FIFO, with wait
// states while it is full. CTRL and COMMIT take one wait state so that their
// data can be checked before the response, because no path from ahb_wdata to
// ahb_readyout fits the port budget. Queue status snapshots come back from
// the router over a toggle handshake and land in QSTAT and QDROP.

module vq_ahb_slave #(
  parameter int LANES = 2
) (
  input  logic            hclk,
  input  logic            hresetn,

  input  logic            ahb_sel,
  input  logic [31:0]     ahb_addr,
  input  logic [1:0]      ahb_trans,
  input  logic            ahb_write,
  input  logic [2:0]      ahb_size,
  input  logic [31:0]     ahb_wdata,
  input  logic            ahb_ready,
  output logic            ahb_readyout,
  output logic            ahb_resp,
  output logic [31:0]     ahb_rdata,

  output logic            fifo_wr_en,
  output vq_pkg::token_t  fifo_wr_token,
  input  logic            fifo_core_ready,
  input  logic [2:0]      fifo_space,
  input  logic            fifo_busy,

  input  logic [34:0]     snap_data,
  input  logic            snap_toggle,
  output logic            snap_ack
);

  import vq_pkg::*;

  typedef enum logic [2:0] {
    S_IDLE,
    S_CHECK,
    S_SEND,
    S_ERROR1,
    S_ERROR2
  } state_t;

  typedef enum logic [1:0] {
    W_CTRL,
    W_QSEL,
    W_COMMIT
  } write_kind_t;

  state_t      state_q;
  write_kind_t kind_q;
  logic        readyout_q;
  logic        resp_q;
  logic [31:0] rdata_q;
  logic        stage_pending_q;
  logic [1:0]  stage_index_q;

  logic [31:0] stage_q [4];
  logic [31:0] ctrl_q;
  logic [5:0]  qsel_q;
  logic        status_valid_q;
  logic [2:0]  status_count_q;
  logic [18:0] qstat_q;
  logic [15:0] qdrop_q;
  logic        snap_seen;
  logic        snap_prev_q;

  // address phase decode
  logic start;
  logic word_ok;
  logic at_info;
  logic at_ctrl;
  logic at_status;
  logic at_qsel;
  logic at_qstat;
  logic at_qdrop;
  logic at_stage;
  logic at_commit;
  logic mapped;
  logic access_ok;
  logic sends_token;
  logic address_error;

  // NONSEQ and SEQ start a transfer, IDLE and BUSY differ only in bit 0
  assign start = ahb_sel && ahb_ready && ahb_trans[1];
  logic unused_trans;
  assign unused_trans = ahb_trans[0];
  assign word_ok = (ahb_size == 3'd2) && (ahb_addr[1:0] == 2'd0);
  assign at_info = ahb_addr == 32'h000;
  assign at_ctrl = ahb_addr == 32'h004;
  assign at_status = ahb_addr == 32'h008;
  assign at_qsel = ahb_addr == 32'h00C;
  assign at_qstat = ahb_addr == 32'h010;
  assign at_qdrop = ahb_addr == 32'h014;
  assign at_stage = ahb_addr[31:4] == 28'h0000010;
  assign at_commit = ahb_addr == 32'h110;
  assign mapped = at_info || at_ctrl || at_status || at_qsel || at_qstat || at_qdrop || at_stage || at_commit;

  always_comb begin
    if (ahb_write) begin
      access_ok = at_ctrl || at_qsel || at_stage || at_commit;
    end else begin
      access_ok = at_info || at_ctrl || at_status || at_qsel || at_qstat || at_qdrop;
    end
  end

  assign sends_token = ahb_write && (at_ctrl || at_qsel || at_commit);
  assign address_error = !word_ok || !mapped || !access_ok || (sends_token && !fifo_core_ready);

  // data checks of CTRL and COMMIT
  logic [3:0]  data_table;
  logic [11:0] data_index;
  logic [3:0]  data_depth;
  logic        commit_ok;
  logic        data_ok;

  assign data_table = ahb_wdata[3:0];
  assign data_index = ahb_wdata[27:16];
  assign data_depth = ahb_wdata[7:4];

  always_comb begin
    case (data_table)
      TOK_CONTEXT: commit_ok = data_index <= 12'd511;
      TOK_CACHE: commit_ok = data_index <= 12'd15;
      TOK_NODE: commit_ok = (data_index != 12'd0) && (data_index <= 12'd2047);
      TOK_QUEUE_CONFIG: commit_ok = data_index <= 12'd63;
      TOK_QUEUE_HEAD: commit_ok = data_index <= 12'd63;
      default: commit_ok = 1'b0;
    endcase
  end

  always_comb begin
    if (kind_q == W_CTRL) begin
      data_ok = (data_depth != 4'd0) && (data_depth <= 4'd11);
    end else begin
      data_ok = commit_ok;
    end
  end

  // token towards the core
  logic send;

  assign send = (state_q == S_SEND) && readyout_q;
  assign fifo_wr_en = send;

  always_comb begin
    fifo_wr_token = '0;
    case (kind_q)
      W_CTRL: begin
        fifo_wr_token.kind = TOK_CONTROL;
        fifo_wr_token.payload[31:0] = ahb_wdata;
      end
      W_QSEL: begin
        fifo_wr_token.kind = TOK_QUEUE_STATUS;
        fifo_wr_token.index = {6'd0, ahb_wdata[5:0]};
      end
      default: begin
        fifo_wr_token.kind = data_table;
        fifo_wr_token.index = data_index;
        fifo_wr_token.payload = {stage_q[3], stage_q[2], stage_q[1], stage_q[0]};
      end
    endcase
  end

  // room for a token after this edge
  logic room_next;

  assign room_next = fifo_space > {2'd0, send};

  // snapshot handshake
  logic snap_arrive;

  vq_sync #(.WIDTH(1)) u_snap_toggle_sync (
    .clk (hclk),
    .d   (snap_toggle),
    .q   (snap_seen)
  );

  assign snap_arrive = snap_seen != snap_prev_q;
  assign snap_ack = snap_prev_q;

  // The handshake follows the core reset, not hresetn, so that both ends of
  // the toggle pair always restart together.
  always_ff @(posedge hclk) begin
    if (!fifo_core_ready) begin
      snap_prev_q <= 1'b0;
    end else begin
      snap_prev_q <= snap_seen;
    end
  end

  // register next values
  logic        ctrl_write;
  logic        qsel_write;
  logic [31:0] ctrl_d;
  logic [5:0]  qsel_d;
  logic [2:0]  status_count_d;
  logic        status_valid_d;
  logic [18:0] qstat_d;
  logic [15:0] qdrop_d;
  logic        busy_d;

  assign ctrl_write = send && (kind_q == W_CTRL);
  assign qsel_write = send && (kind_q == W_QSEL);
  assign ctrl_d = ctrl_write ? ahb_wdata : ctrl_q;
  assign qsel_d = qsel_write ? ahb_wdata[5:0] : qsel_q;
  assign qstat_d = snap_arrive ? snap_data[18:0] : qstat_q;
  assign qdrop_d = snap_arrive ? snap_data[34:19] : qdrop_q;

  always_comb begin
    status_count_d = status_count_q;
    if (!fifo_core_ready) begin
      status_count_d = '0;
    end else if (qsel_write && !(snap_arrive && (status_count_q != 3'd0))) begin
      status_count_d = status_count_q + 3'd1;
    end else if (!qsel_write && snap_arrive && (status_count_q != 3'd0)) begin
      status_count_d = status_count_q - 3'd1;
    end
  end

  always_comb begin
    status_valid_d = status_valid_q;
    if (qsel_write) begin
      status_valid_d = 1'b0;
    end else if (snap_arrive && (status_count_d == 3'd0)) begin
      status_valid_d = 1'b1;
    end
  end

  assign busy_d = fifo_busy || send || (status_count_d != 3'd0);

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (at_info) begin
      read_value[3:0] = 4'(LANES);
      read_value[11:8] = 4'd11;
    end
    if (at_ctrl) begin
      read_value = ctrl_d;
    end
    if (at_status) begin
      read_value[0] = busy_d;
      read_value[1] = fifo_core_ready;
      read_value[2] = status_valid_d;
    end
    if (at_qsel) begin
      read_value[5:0] = qsel_d;
    end
    if (at_qstat) begin
      read_value[18:0] = qstat_d;
    end
    if (at_qdrop) begin
      read_value[15:0] = qdrop_d;
    end
  end

  // transfer state
  logic accept;

  assign accept = (state_q == S_IDLE) || (state_q == S_ERROR2) || send;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state_q <= S_IDLE;
      kind_q <= W_CTRL;
      readyout_q <= 1'b1;
      resp_q <= 1'b0;
      rdata_q <= '0;
      stage_pending_q <= 1'b0;
      stage_index_q <= '0;
    end else begin
      stage_pending_q <= 1'b0;
      case (state_q)
        S_CHECK: begin
          if (!data_ok || !fifo_core_ready) begin
            state_q <= S_ERROR1;
            readyout_q <= 1'b0;
            resp_q <= 1'b1;
          end else begin
            state_q <= S_SEND;
            readyout_q <= room_next;
          end
        end
        S_SEND: begin
          if (!readyout_q) begin
            if (!fifo_core_ready) begin
              state_q <= S_ERROR1;
              resp_q <= 1'b1;
            end else begin
              readyout_q <= room_next;
            end
          end
        end
        S_ERROR1: begin
          state_q <= S_ERROR2;
          readyout_q <= 1'b1;
        end
        default: begin
        end
      endcase

      if (accept) begin
        state_q <= S_IDLE;
        readyout_q <= 1'b1;
        resp_q <= 1'b0;
        if (start) begin
          if (address_error) begin
            state_q <= S_ERROR1;
            readyout_q <= 1'b0;
            resp_q <= 1'b1;
            rdata_q <= '0;
          end else if (!ahb_write) begin
            rdata_q <= read_value;
          end else if (at_stage) begin
            stage_pending_q <= 1'b1;
            stage_index_q <= ahb_addr[3:2];
          end else if (at_qsel) begin
            state_q <= S_SEND;
            kind_q <= W_QSEL;
            readyout_q <= room_next;
          end else begin
            state_q <= S_CHECK;
            kind_q <= at_ctrl ? W_CTRL : W_COMMIT;
            readyout_q <= 1'b0;
          end
        end
      end
    end
  end

  assign ahb_readyout = readyout_q;
  assign ahb_resp = resp_q;
  assign ahb_rdata = rdata_q;

  // staging words
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      for (int i = 0; i < 4; i++) begin
        stage_q[i] <= '0;
      end
    end else if (stage_pending_q) begin
      stage_q[stage_index_q] <= ahb_wdata;
    end
  end

  // software-visible registers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_q <= 32'h10;
      qsel_q <= '0;
      status_valid_q <= 1'b0;
      status_count_q <= '0;
      qstat_q <= '0;
      qdrop_q <= '0;
    end else begin
      ctrl_q <= ctrl_d;
      qsel_q <= qsel_d;
      status_valid_q <= status_valid_d;
      status_count_q <= status_count_d;
      qstat_q <= qstat_d;
      qdrop_q <= qdrop_d;
    end
  end

endmodule
