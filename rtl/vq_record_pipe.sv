// Request fields from the context read (E2) to the completion queue (E5)
module vq_record_pipe #(
  parameter int STAGES = 4
) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic in_valid,
  input vq_pkg::request_record_t in_record,
  output logic out_valid,
  output vq_pkg::request_record_t out_record
);

  import vq_pkg::*;

  logic [STAGES-1:0] valid;
  request_record_t record [STAGES];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic prior_valid;
    request_record_t prior_record;
    logic payload_clk;
    request_record_t stage_record;

    if (s == 0) begin : g_first
      assign prior_valid = in_valid;
      assign prior_record = in_record;
    end else begin : g_next
      assign prior_valid = valid[s-1];
      assign prior_record = record[s-1];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[s] <= 1'b0;
      end else begin
        valid[s] <= prior_valid;
      end
    end

    vq_clock_gate u_payload_gate (
      .clk(clk),
      .enable(prior_valid | rst),
      .test_enable(scan_en),
      .gated_clk(payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      stage_record <= prior_record;
    end

    assign record[s] = stage_record;
  end

  assign out_valid = valid[STAGES-1];
  assign out_record = record[STAGES-1];

endmodule
