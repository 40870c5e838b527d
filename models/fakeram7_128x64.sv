// Simulation model of the 128 x 64 single-port SRAM macro
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input logic [6:0] addr_in,
  input logic we_in,
  input logic [63:0] wd_in,
  input logic clk,
  input logic ce_in
);

  logic [63:0] contents [128];

  // Read returns the word held before the edge
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= contents[addr_in];
      if (we_in) begin
        contents[addr_in] <= wd_in;
      end
    end
  end

endmodule
