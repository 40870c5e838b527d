// Simulation model of the 256 x 32 single-port SRAM macro
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input logic [7:0] addr_in,
  input logic we_in,
  input logic [31:0] wd_in,
  input logic clk,
  input logic ce_in
);

  logic [31:0] contents [256];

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
