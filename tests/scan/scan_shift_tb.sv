// Scan shift through every chain of the gate-level vieques_iommu or its derivative
`ifndef SCAN_DUT
`define SCAN_DUT vieques_iommu
`endif

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int DEPTH = 16384;
  localparam int WINDOW = 256;
  localparam time HALF_PERIOD = 5ns;

  // Both clocks shift together at 100 MHz, as in the shift mode's SDC.
  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire [1:0] req_ready;
  wire [1:0] rsp_valid;
  wire [63:0] rsp_data;
  wire flt_valid;
  wire [191:0] flt_data;
  wire ahb_readyout;
  wire ahb_resp;
  wire [31:0] ahb_rdata;

  `SCAN_DUT dut (
    .core_clk(clock),
    .hclk(clock),
    .core_rst_n(1'b1),
    .hresetn(1'b1),
    .req_valid(2'b00),
    .req_ready(req_ready),
    .req_data(256'd0),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .flt_valid(flt_valid),
    .flt_data(flt_data),
    .flt_ready(1'b0),
    .ahb_sel(1'b0),
    .ahb_addr(32'd0),
    .ahb_trans(2'b00),
    .ahb_write(1'b0),
    .ahb_size(3'd0),
    .ahb_burst(3'd0),
    .ahb_prot(4'd0),
    .ahb_wdata(32'd0),
    .ahb_ready(1'b1),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain table from the netlist trace: index, flops, inversion
  int length [CHAINS];
  bit inverted [CHAINS];
  bit listed [CHAINS];
  bit pattern [CHAINS][DEPTH];
  bit seen [CHAINS][DEPTH];

  task automatic read_table();
    string path;
    int file;
    int index;
    int flops;
    int parity;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain table given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open chain table %s", path);
    end
    while ($fscanf(file, "%d %d %d", index, flops, parity) == 3) begin
      if (index < 0 || index >= CHAINS || flops < 1 || flops > DEPTH - WINDOW) begin
        $fatal(1, "chain table entry %0d %0d is out of range", index, flops);
      end
      length[index] = flops;
      inverted[index] = parity[0];
      listed[index] = 1'b1;
    end
    $fclose(file);
  endtask

  // A chain passes when scan_out repeats scan_in exactly its length later.
  function automatic bit shows_pattern(int chain, int delay, bit invert);
    for (int cycle = delay; cycle < delay + WINDOW; cycle++) begin
      if (seen[chain][cycle] != (pattern[chain][cycle - delay] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string polarity(bit invert);
    if (invert) begin
      return "inverting";
    end
    return "not inverting";
  endfunction

  initial begin
    int cycles;
    int seed;
    int passed;
    int failed;

    read_table();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] + WINDOW > cycles) begin
        cycles = length[chain] + WINDOW;
      end
      for (int cycle = 0; cycle < DEPTH; cycle++) begin
        pattern[chain][cycle] = 1'($urandom);
      end
    end

    // Shift
    // scan_out is sampled with the clock low, just before the edge that
    // takes the next scan_in bit.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      clock = 1'b1;
      #(HALF_PERIOD);
      clock = 1'b0;
    end

    // Check
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit found;
      if (!listed[chain]) begin
        $display("chain %0d: FAIL, not in the chain table", chain);
        failed++;
        continue;
      end
      if (shows_pattern(chain, length[chain], inverted[chain])) begin
        $display("chain %0d: pass, %0d flops, %s", chain, length[chain], polarity(inverted[chain]));
        passed++;
        continue;
      end
      failed++;
      found = 1'b0;
      for (int delay = 1; delay + WINDOW <= cycles && !found; delay++) begin
        for (int invert = 0; invert < 2 && !found; invert++) begin
          if (shows_pattern(chain, delay, 1'(invert))) begin
            $display("chain %0d: FAIL, scan_out follows scan_in after %0d cycles, %s, where the netlist has %0d flops, %s",
                     chain, delay, polarity(1'(invert)), length[chain], polarity(inverted[chain]));
            found = 1'b1;
          end
        end
      end
      if (!found) begin
        $display("chain %0d: FAIL, scan_out never shows the pattern shifted in", chain);
      end
    end

    $display("shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
