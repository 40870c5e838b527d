// Four-state check: control outputs and the status registers stay known after both resets, from an all-X start
`ifndef XCHECK_DUT
`define XCHECK_DUT vieques_iommu
`endif

module vieques_iommu_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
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

  `XCHECK_DUT dut (.*);

  assign ahb_ready = ahb_readyout;

  real period_ns = 0.6896;
  int errors = 0;
  bit core_checked = 0;
  bit ahb_checked = 0;
  longint core_edges = 0;
  longint ahb_edges = 0;
  longint responses = 0;
  int unsigned random_state = 32'h1234_5678;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void report(string message);
    errors++;
    $error("%s", message);
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = !core_clk;
  end

  initial begin
    #(0.9);
    forever #(1.25) hclk = !hclk;
  end

  // Core side: requests every cycle, data unknown when not valid
  always @(posedge core_clk) begin
    if (core_checked) begin
      core_edges++;
      if ($isunknown({req_ready, rsp_valid, flt_valid}))
        report($sformatf("%t: req_ready %b rsp_valid %b flt_valid %b", $realtime, req_ready, rsp_valid, flt_valid));
      if (flt_valid !== 1'b0) report($sformatf("%t: flt_valid while the block is disabled", $realtime));
      for (int s = 0; s < 2; s++)
        if (rsp_valid[s] === 1'b1) begin
          responses++;
          if ($isunknown(rsp_data[32*s+:32]) || rsp_data[32*s+8+:24] !== 24'h020000)
            report($sformatf("%t: slot %0d response %h, expected a deny with cause 1", $realtime, s,
                             rsp_data[32*s+:32]));
        end
    end
    #(period_ns * 0.2);
    if (core_rst_n === 1'b1) begin
      for (int s = 0; s < 2; s++) begin
        req_valid[s] = random_word() % 4 != 0;
        req_data[128*s+:128] = req_valid[s] ? {random_word(), random_word(), random_word(), random_word()} : 'x;
      end
      flt_ready = random_word() % 3 != 0;
    end
  end

  // Scripted transfers, ahead of the background pattern
  typedef struct {
    bit write;
    bit [31:0] address;
    bit [31:0] data;
  } transfer_t;

  transfer_t script[$];
  bit [31:0] write_data = 0;

  // Read data of STATUS, QSTAT and QDROP once both resets are over
  bit data_phase_valid = 0;
  bit data_phase_read = 0;
  bit [31:0] data_phase_address = 0;
  bit qsel_written = 0;
  bit snapshot_back = 0;
  int status_reads = 0;
  int snapshot_reads[2] = '{default: 0};

  always @(posedge hclk) begin
    if (ahb_checked && data_phase_valid && ahb_readyout === 1'b1) begin
      data_phase_valid = 0;
      if (ahb_resp === 1'b0 && data_phase_read && core_checked &&
          (data_phase_address == 32'h008 || data_phase_address == 32'h010 || data_phase_address == 32'h014)) begin
        status_reads++;
        snapshot_reads[snapshot_back]++;
        if ($isunknown(ahb_rdata))
          report($sformatf("%t: read of %h returned %b", $realtime, data_phase_address, ahb_rdata));
        if (data_phase_address == 32'h008 && qsel_written && ahb_rdata[2] === 1'b1) snapshot_back = 1;
      end
      if (ahb_resp === 1'b0 && !data_phase_read && data_phase_address == 32'h00C) qsel_written = 1;
    end
    if (hresetn !== 1'b1) data_phase_valid = 0;
    else if (ahb_readyout === 1'b1 && ahb_sel === 1'b1 && ahb_trans[1] === 1'b1) begin
      data_phase_valid = 1;
      data_phase_read = ahb_write === 1'b0;
      data_phase_address = ahb_addr;
    end
  end

  // AHB side: register reads and staging writes, no table loaded
  int ahb_step = 0;
  bit data_phase_write = 0;
  always @(posedge hclk) begin
    transfer_t next;
    if (ahb_checked) begin
      ahb_edges++;
      if ($isunknown({ahb_readyout, ahb_resp}))
        report($sformatf("%t: ahb_readyout %b ahb_resp %b", $realtime, ahb_readyout, ahb_resp));
    end
    #(0.5);
    if (hresetn === 1'b1 && ahb_readyout === 1'b1) begin
      data_phase_write = ahb_trans[1] && ahb_write;
      ahb_wdata = data_phase_write ? write_data : 'x;
      ahb_step++;
      ahb_sel = 1'b1;
      ahb_size = 3'd2;
      ahb_burst = 3'd0;
      ahb_prot = 4'd3;
      if (script.size() != 0) begin
        next = script.pop_front();
        ahb_trans = 2'b10;
        ahb_write = next.write;
        ahb_addr = next.address;
        write_data = next.data;
      end else begin
        ahb_trans = (ahb_step % 3 == 2) ? 2'b00 : 2'b10;
        ahb_write = ahb_step % 5 == 1;
        ahb_addr = ahb_write ? 32'h100 + 32'(4 * (ahb_step % 4)) : 32'(4 * (ahb_step % 6));
        write_data = random_word();
      end
    end
  end

  task automatic read_snapshot_registers();
    script.push_back('{0, 32'h008, 0});
    script.push_back('{0, 32'h010, 0});
    script.push_back('{0, 32'h014, 0});
    wait (script.size() == 0);
    repeat (4) @(posedge hclk);
  endtask

  initial begin
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    req_valid = 'x;
    req_data = 'x;
    flt_ready = 1'bx;
    ahb_sel = 1'bx;
    ahb_addr = 'x;
    ahb_trans = 'x;
    ahb_write = 1'bx;
    ahb_size = 'x;
    ahb_burst = 'x;
    ahb_prot = 'x;
    ahb_wdata = 'x;
    scan_en = 1'b0;
    scan_in = 'x;

    // hclk reset for 4 cycles, released on an edge with the bus idle. The
    // core reset is low from the start, as the interface requires after
    // power-up, so the slave leaves reset with STATUS[1] already low.
    repeat (4) @(posedge hclk);
    #(0.5);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_addr = '0;
    ahb_size = 3'd2;
    ahb_burst = '0;
    ahb_prot = '0;
    hresetn = 1'b1;
    @(posedge hclk);
    ahb_checked = 1;

    // Core reset held for 40 core cycles, at least 8 hclk cycles
    repeat (40) @(posedge core_clk);
    #(period_ns * 0.3);
    req_valid = '0;
    flt_ready = 1'b1;
    core_rst_n = 1'b1;
    @(posedge core_clk);
    core_checked = 1;

    repeat (1500) @(posedge core_clk);

    // STATUS, QSTAT and QDROP before and after a QSEL write
    read_snapshot_registers();
    script.push_back('{1, 32'h00C, 32'd5});
    for (int attempt = 0; attempt < 40 && !snapshot_back; attempt++) begin
      script.push_back('{0, 32'h008, 0});
      wait (script.size() == 0);
      repeat (3) @(posedge hclk);
    end
    if (!qsel_written || !snapshot_back) report("the snapshot of the QSEL write never came back");
    read_snapshot_registers();
    if (snapshot_reads[0] < 3 || snapshot_reads[1] < 3)
      report($sformatf("status registers read %0d times before the snapshot and %0d after it", snapshot_reads[0],
                       snapshot_reads[1]));

    repeat (1500) @(posedge core_clk);
    if (responses == 0) report("no response seen");
    $display("status register reads %0d, %0d of them before the snapshot came back", status_reads, snapshot_reads[0]);
    $display("core edges %0d, hclk edges %0d, responses %0d", core_edges, ahb_edges, responses);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
