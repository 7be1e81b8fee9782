`timescale 1ns / 1ps

// the level under test, 64-word by default
`ifndef DUT_TOP
`define DUT_TOP hailstone_sched
`endif

module xcheck_tb;

  localparam real CORE_PERIOD = 7.14;
  localparam real TCK_PERIOD = 50.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int TAP_RESET_CYCLES = 4;
  localparam int CORE_CYCLES_AFTER = 24;
  localparam int TCK_CYCLES_AFTER = 6;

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
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  `DUT_TOP dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  int failures = 0;
  int samples = 0;

  // control outputs
  task automatic check_control(string phase);
    samples += 3;
    if ($isunknown(req_ready)) begin
      failures++;
      $error("req_ready is %b %s at %0t ns", req_ready, phase, $time);
    end
    if ($isunknown(cmd_valid)) begin
      failures++;
      $error("cmd_valid is %b %s at %0t ns", cmd_valid, phase, $time);
    end
    if ($isunknown(sts_valid)) begin
      failures++;
      $error("sts_valid is %b %s at %0t ns", sts_valid, phase, $time);
    end
  endtask

  task automatic check_tdo(string phase);
    samples++;
    if ($isunknown(tdo)) begin
      failures++;
      $error("tdo is %b %s at %0t ns", tdo, phase, $time);
    end
  endtask

  function automatic int unknown_bits(logic [63:0] value, int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

  task automatic report_data(string name, logic [63:0] value, int width);
    int count = unknown_bits(value, width);
    $display("xcheck: data %s, %0d of %0d bits unknown", name, count, width);
  endtask

  // tck side, sampled between edges
  initial begin
    repeat (TAP_RESET_CYCLES) @(negedge tck);
    check_tdo("in reset");
    wait (trst_n);
    repeat (TCK_CYCLES_AFTER) begin
      @(negedge tck);
      check_tdo("after reset");
    end
  end

  // core side
  initial begin
    $display("xcheck: resets held for %0d core_clk and %0d tck cycles from an unknown start",
             CORE_RESET_CYCLES, TAP_RESET_CYCLES);
    fork
      repeat (CORE_RESET_CYCLES) @(negedge core_clk);
      repeat (TAP_RESET_CYCLES) @(negedge tck);
    join
    check_control("in reset");

    // both resets end together, away from either clock edge
    wait (tck == 1'b1);
    @(negedge core_clk);
    #1;
    core_rst_n = 1'b1;
    trst_n = 1'b1;

    repeat (CORE_CYCLES_AFTER) begin
      @(negedge core_clk);
      check_control("after reset");
    end
    repeat (TCK_CYCLES_AFTER * 8) @(negedge core_clk);

    report_data("cmd_rank", 64'(cmd_rank), 1);
    report_data("cmd_bank", 64'(cmd_bank), 3);
    report_data("cmd_row", 64'(cmd_row), 16);
    report_data("cmd_col", 64'(cmd_col), 10);
    report_data("cmd_write", 64'(cmd_write), 1);
    report_data("cmd_activate", 64'(cmd_activate), 1);
    report_data("cmd_burst", 64'(cmd_burst), 3);
    report_data("cmd_source", 64'(cmd_source), 4);
    report_data("cmd_tag", 64'(cmd_tag), 8);
    report_data("sts_data", 64'(sts_data), 32);
    report_data("scan_out", 64'(scan_out), 9);

    $display("xcheck: req_ready=%b cmd_valid=%b sts_valid=%b tdo=%b at the end", req_ready, cmd_valid,
             sts_valid, tdo);
    if (failures == 0 && samples > 0) begin
      $display("xstate_reset PASS: %0d samples of the control outputs, none unknown", samples);
    end else begin
      $error("xstate_reset FAIL: %0d of %0d samples unknown", failures, samples);
    end
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "xstate_reset FAIL: watchdog");
  end

endmodule
