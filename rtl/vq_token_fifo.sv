// Four-entry token FIFO from hclk to core_clk.
// Entries sit in hclk flops and are read on core_clk only after the
// synchronised write pointer shows them. A separate release pointer, moved by
// the core side once a token's table writes are done, frees the slot and is
// what the hclk side reports as busy. Both sides are reset from core_rst_n
// alone, the write side through its own synchroniser, so the FIFO always
// restarts as one unit.

module vq_token_fifo (
  input  logic            hclk,
  input  logic            core_rst_n,
  input  logic            wr_en,
  input  vq_pkg::token_t  wr_token,
  output logic            wr_core_ready,
  output logic [2:0]      wr_space,
  output logic            wr_busy,

  input  logic            core_clk,
  input  logic            rd_rst,
  input  logic            scan_en,
  output logic            rd_valid,
  output vq_pkg::token_t  rd_token,
  input  logic            rd_pop,
  input  logic            rd_release
);

  import vq_pkg::*;

  // write side
  logic       core_ready_h;
  logic       wr_rst;
  logic [2:0] wr_bin_q;
  logic [2:0] wr_gray_q;
  logic [2:0] rel_gray_h;
  logic [2:0] rel_bin_h;
  logic [2:0] used_h;
  logic       write;
  logic [2:0] wr_bin_next;

  // read side
  logic [2:0] wr_gray_c;
  logic [2:0] rd_bin_q;
  logic [2:0] rd_bin_next;
  logic [2:0] rel_bin_q;
  logic [2:0] rel_bin_next;
  logic [2:0] rel_gray_q;

  token_t entry [4];

  // core reset seen on hclk
  vq_sync #(.WIDTH(1)) u_core_ready_sync (
    .clk (hclk),
    .d   (core_rst_n),
    .q   (core_ready_h)
  );

  assign wr_rst = !core_ready_h;
  assign wr_core_ready = core_ready_h;

  // release pointer into hclk
  vq_sync #(.WIDTH(3)) u_rel_gray_sync (
    .clk (hclk),
    .d   (rel_gray_q),
    .q   (rel_gray_h)
  );

  assign rel_bin_h[2] = rel_gray_h[2];
  assign rel_bin_h[1] = rel_gray_h[2] ^ rel_gray_h[1];
  assign rel_bin_h[0] = rel_gray_h[2] ^ rel_gray_h[1] ^ rel_gray_h[0];

  assign used_h = wr_bin_q - rel_bin_h;
  assign wr_space = 3'd4 - used_h;
  assign wr_busy = wr_gray_q != rel_gray_h;
  assign write = wr_en && core_ready_h && (wr_space != 3'd0);

  // write pointer
  assign wr_bin_next = wr_bin_q + 3'd1;

  always_ff @(posedge hclk) begin
    if (wr_rst) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
    end else if (write) begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic   entry_clk;
    logic   entry_write;
    token_t entry_q;

    assign entry_write = write && (wr_bin_q[1:0] == i[1:0]);

    // No reset: an entry is read only after a write has filled it.
    vq_clock_gate u_entry_gate (
      .clk         (hclk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= wr_token;
    end

    assign entry[i] = entry_q;
  end

  // write pointer into core_clk
  vq_sync #(.WIDTH(3)) u_wr_gray_sync (
    .clk (core_clk),
    .d   (wr_gray_q),
    .q   (wr_gray_c)
  );

  // read and release pointers
  assign rd_valid = (rd_bin_q ^ (rd_bin_q >> 1)) != wr_gray_c;
  assign rd_token = entry[rd_bin_q[1:0]];
  assign rd_bin_next = rd_bin_q + 3'd1;
  assign rel_bin_next = rel_bin_q + 3'd1;

  always_ff @(posedge core_clk) begin
    if (rd_rst) begin
      rd_bin_q <= '0;
      rel_bin_q <= '0;
      rel_gray_q <= '0;
    end else begin
      if (rd_pop && rd_valid) begin
        rd_bin_q <= rd_bin_next;
      end
      if (rd_release) begin
        rel_bin_q <= rel_bin_next;
        rel_gray_q <= rel_bin_next ^ (rel_bin_next >> 1);
      end
    end
  end

endmodule
