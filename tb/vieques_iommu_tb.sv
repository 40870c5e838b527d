// Top of the signed-off bench: vieques_iommu at its default of two lanes
module vieques_iommu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic core_clk;
  logic hclk;
  logic core_rst_n;
  logic hresetn;
  logic [1:0] req_valid;
  logic [1:0] req_ready;
  logic [255:0] req_data;
  logic [1:0] rsp_valid;
  logic [63:0] rsp_data;
  logic flt_valid;
  logic [191:0] flt_data;
  logic flt_ready;
  logic ahb_sel;
  logic [31:0] ahb_addr;
  logic [1:0] ahb_trans;
  logic ahb_write;
  logic [2:0] ahb_size;
  logic [2:0] ahb_burst;
  logic [3:0] ahb_prot;
  logic [31:0] ahb_wdata;
  logic ahb_ready;
  logic ahb_readyout;
  logic ahb_resp;
  logic [31:0] ahb_rdata;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  vieques_iommu dut (.*);

  vq_bench #(.LANES(2)) bench (.*);
endmodule
