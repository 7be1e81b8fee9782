`timescale 1ns / 1ps

// the level under test, 64-word by default
`ifndef DUT_TOP
`define DUT_TOP hailstone_sched
`endif

module scan_flush_tb;

  localparam int CHAINS = 9;
  localparam int TAP_CHAIN = 8;
  localparam int PATTERN_BITS = 128;
  localparam real CORE_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [1:0]  req_op = '0;
  logic [3:0]  req_source = '0;
  logic        req_rank = 1'b0;
  logic [2:0]  req_bank = '0;
  logic [15:0] req_row = '0;
  logic [9:0]  req_col = '0;
  logic [2:0]  req_burst = '0;
  logic [7:0]  req_tag = '0;
  logic        cmd_valid;
  logic        cmd_ready = 1'b1;
  logic        cmd_rank;
  logic [2:0]  cmd_bank;
  logic [15:0] cmd_row;
  logic [9:0]  cmd_col;
  logic        cmd_write;
  logic        cmd_activate;
  logic [2:0]  cmd_burst;
  logic [3:0]  cmd_source;
  logic [7:0]  cmd_tag;
  logic        sts_valid;
  logic        sts_ready = 1'b1;
  logic [31:0] sts_data;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        trst_n = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  `DUT_TOP dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  int lengths[CHAINS];
  int failed[CHAINS];

  // lengths traced from the netlist
  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $fatal(1, "scan_shift FAIL: no length for chain %0d (+scan_length_%0d=N)", chain, chain);
      end
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    #((longest + PATTERN_BITS + 16) * TCK_PERIOD);
    $fatal(1, "scan_shift FAIL: watchdog");
  end

  // Scan data changes just after the falling edge and scan_out is read just
  // after the rising edge. A falling-edge flop at the head of the tap chain
  // then takes the bit half a cycle before the rising ones, and the whole
  // chain still moves one place a cycle.
  task automatic shift(int chain);
    bit sent[$];
    logic received;
    int length = lengths[chain];
    int mismatches = 0;
    int first_mismatch = -1;
    int unknown = 0;
    bit [31:0] state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);

    for (int cycle = 0; cycle < length + PATTERN_BITS; cycle++) begin
      if (chain == TAP_CHAIN) @(negedge tck);
      else @(negedge core_clk);
      #1;
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      sent.push_back(state[0]);
      scan_in[chain] = state[0];

      if (chain == TAP_CHAIN) @(posedge tck);
      else @(posedge core_clk);
      #1;
      received = scan_out[chain];
      if (cycle + 1 >= length && cycle + 1 - length < PATTERN_BITS) begin
        if ($isunknown(received)) unknown++;
        if (received !== logic'(sent[cycle + 1 - length])) begin
          mismatches++;
          if (first_mismatch < 0) first_mismatch = cycle + 1 - length;
        end
      end
    end

    failed[chain] = mismatches;
    if (mismatches == 0) begin
      $display("scan: chain %0d, %0d flops, %0d bits arrived unchanged", chain, length, PATTERN_BITS);
    end else begin
      $error("scan: chain %0d, %0d flops, %0d of %0d bits wrong (%0d unknown), first at bit %0d", chain, length,
             mismatches, PATTERN_BITS, unknown, first_mismatch);
    end
  endtask

  initial begin
    int broken;
    broken = 0;

    // reset in test mode, then shift every chain at once
    #1;
    repeat (4) @(posedge tck);
    #1;
    core_rst_n = 1'b1;
    trst_n = 1'b1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift(index);
      join_none
    end
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (failed[chain] != 0) broken++;
    end
    if (broken == 0) begin
      $display("scan_shift PASS: %0d chains", CHAINS);
    end else begin
      $error("scan_shift FAIL: %0d of %0d chains", broken, CHAINS);
    end
    $finish;
  end

endmodule
