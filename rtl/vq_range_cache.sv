// Shared 16-entry range cache with one lookup port per lane.
// A key is registered at E3 beside the comparators, the 16 base and limit
// compares are registered at E4, and the lowest matching entry's fields are
// registered at E5. Cache tokens from lane 0 write the match fields at E3 and
// the permission, key ID and attribute fields one edge later, at E4, so that a
// lookup in its E5 resolve step still reads the fields that belong to the
// compares it made at E4.

module vq_range_cache #(
  parameter int PORTS = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   write_valid,
  input  vq_pkg::token_t         write_tok,
  output logic                   busy,

  input  logic [PORTS-1:0]       key_valid,
  input  logic [PORTS-1:0][59:0] key,
  input  logic [PORTS-1:0]       key_write,
  output logic [PORTS-1:0]       hit,
  output logic [PORTS-1:0]       allow,
  output logic [PORTS-1:0][11:0] key_id,
  output logic [PORTS-1:0][3:0]  attributes
);

  localparam int ENTRIES = 16;

  // entry fields
  logic [ENTRIES-1:0]        valid;
  logic [ENTRIES-1:0][43:0]  base;
  logic [ENTRIES-1:0][43:0]  limit;
  logic [ENTRIES-1:0][15:0]  space;
  logic [ENTRIES-1:0]        read_ok;
  logic [ENTRIES-1:0]        write_ok;
  logic [ENTRIES-1:0][11:0]  entry_key_id;
  logic [ENTRIES-1:0][3:0]   entry_attributes;

  // delayed permission write
  logic        late_valid_q;
  logic [3:0]  late_index_q;
  logic        late_read_q;
  logic        late_write_q;
  logic [11:0] late_key_id_q;
  logic [3:0]  late_attributes_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid_q <= 1'b0;
    end else begin
      late_valid_q <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      late_index_q <= write_tok.index[3:0];
      late_read_q <= write_tok.payload[104];
      late_write_q <= write_tok.payload[105];
      late_key_id_q <= write_tok.payload[117:106];
      late_attributes_q <= write_tok.payload[121:118];
    end
  end

  assign busy = write_valid || late_valid_q;

  logic unused_tok;
  assign unused_tok = ^{write_tok.kind, write_tok.index[11:4], write_tok.payload[127:123]};

  // entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic        match_write;
    logic        late_write;
    logic        valid_q;
    logic [43:0] base_q;
    logic [43:0] limit_q;
    logic [15:0] space_q;
    logic        read_ok_q;
    logic        write_ok_q;
    logic [11:0] key_id_q;
    logic [3:0]  attributes_q;

    assign match_write = write_valid && (write_tok.index[3:0] == e[3:0]);
    assign late_write = late_valid_q && (late_index_q == e[3:0]);

    vq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (match_write || late_write || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else if (match_write) begin
        valid_q <= write_tok.payload[122];
      end
    end

    always_ff @(posedge entry_clk) begin
      if (match_write) begin
        base_q <= write_tok.payload[43:0];
        limit_q <= write_tok.payload[87:44];
        space_q <= {write_tok.payload[91:88], write_tok.payload[103:92]};
      end
      if (late_write) begin
        read_ok_q <= late_read_q;
        write_ok_q <= late_write_q;
        key_id_q <= late_key_id_q;
        attributes_q <= late_attributes_q;
      end
    end

    assign valid[e] = valid_q;
    assign base[e] = base_q;
    assign limit[e] = limit_q;
    assign space[e] = space_q;
    assign read_ok[e] = read_ok_q;
    assign write_ok[e] = write_ok_q;
    assign entry_key_id[e] = key_id_q;
    assign entry_attributes[e] = attributes_q;
  end

  // lookup ports
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic               key_clk;
    logic               e3_valid_q;
    logic               e3_write_q;
    logic [59:0]        e3_key_q;
    logic               e4_valid_q;
    logic               e4_write_q;
    logic [ENTRIES-1:0] e4_match_q;
    logic [ENTRIES-1:0] match;
    logic               hit_q;
    logic               allow_q;
    logic [11:0]        key_id_out_q;
    logic [3:0]         attributes_out_q;

    // E3 key beside the comparators
    vq_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (key_valid[p] || rst),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      if (rst) begin
        e3_key_q <= '0;
        e3_write_q <= 1'b0;
      end else begin
        e3_key_q <= key[p];
        e3_write_q <= key_write[p];
      end
    end

    // E4 compares
    for (genvar e = 0; e < ENTRIES; e++) begin : g_compare
      assign match[e] = valid[e]
                        && (space[e] == e3_key_q[59:44])
                        && (base[e] <= e3_key_q[43:0])
                        && (e3_key_q[43:0] <= limit[e]);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        e3_valid_q <= 1'b0;
        e4_valid_q <= 1'b0;
      end else begin
        e3_valid_q <= key_valid[p];
        e4_valid_q <= e3_valid_q;
      end
    end

    always_ff @(posedge clk) begin
      e4_write_q <= e3_write_q;
      e4_match_q <= e3_valid_q ? match : '0;
    end

    // E5 lowest matching entry
    always_ff @(posedge clk) begin
      if (rst) begin
        hit_q <= 1'b0;
        allow_q <= 1'b0;
        key_id_out_q <= '0;
        attributes_out_q <= '0;
      end else begin
        hit_q <= 1'b0;
        allow_q <= 1'b0;
        key_id_out_q <= '0;
        attributes_out_q <= '0;
        for (int e = ENTRIES - 1; e >= 0; e--) begin
          if (e4_valid_q && e4_match_q[e]) begin
            hit_q <= 1'b1;
            allow_q <= e4_write_q ? write_ok[e] : read_ok[e];
            key_id_out_q <= entry_key_id[e];
            attributes_out_q <= entry_attributes[e];
          end
        end
      end
    end

    assign hit[p] = hit_q;
    assign allow[p] = allow_q;
    assign key_id[p] = key_id_out_q;
    assign attributes[p] = attributes_out_q;
  end

endmodule
