// Simulation model of the 256 x 64 single-port SRAM macro
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input logic [7:0] addr_in,
  input logic we_in,
  input logic [63:0] wd_in,
  input logic clk,
  input logic ce_in
);

  logic [63:0] contents [256];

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
