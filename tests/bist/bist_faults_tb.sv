`timescale 1ns / 1ps

// the level under test, 64-word by default
`ifndef DUT_TOP
`define DUT_TOP hailstone_sched
`endif
`ifndef SRAM_WORDS
`define SRAM_WORDS 64
`endif

module bist_faults_tb;

  import bist_fault_pkg::*;

  localparam real CORE_PERIOD = 7.14;
  localparam real TCK_PERIOD = 50.0;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam int WORDS = `SRAM_WORDS;
  localparam int LAST = WORDS - 1;
  // log2 of the depth over 64, in IDCODE bits 13:12 and VERSION bits 5:4
  localparam logic [1:0] DEPTH_CODE = 2'($clog2(WORDS) - 6);
  localparam logic [31:0] IDCODE_VALUE = 32'h2A5C_0001 | {18'd0, DEPTH_CODE, 12'd0};
  localparam logic [5:0] ADDR_BIST_STATUS = 6'h1B;
  localparam logic [5:0] ADDR_VERSION = 6'h1F;
  localparam logic [15:0] VERSION = 16'h5C02 | {10'd0, DEPTH_CODE, 4'd0};
  localparam int REQUESTS_PER_BANK = 3;
  localparam int POLL_TCK = 20;
  localparam int POLL_LIMIT = 40;
  localparam int MARCH_ACCESSES = WORDS * 10;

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
  logic        cmd_ready = 1'b0;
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

  initial begin
    #13.3;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  int runs = 0;
  int wrong_runs = 0;
  int faulted = 0;
  int commands = 0;
  string first_wrong = "";

  always @(posedge core_clk) begin
    if (cmd_valid === 1'b1 && cmd_ready === 1'b1) commands++;
  end

  // read-backs by request tag
  logic [15:0] readback[256];
  bit readback_seen[256];
  int next_tag = 0;

  always @(posedge core_clk) begin
    if (sts_valid === 1'b1 && sts_ready === 1'b1 && sts_data[31:30] == 2'b01) begin
      readback[sts_data[29:22]] = sts_data[15:0];
      readback_seen[sts_data[29:22]] = 1'b1;
    end
  end

  // test access port
  task automatic tck_step(logic mode, logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
  endtask

  task automatic tap_ir(logic [3:0] code);
    tck_step(1'b1, 1'b0);
    tck_step(1'b1, 1'b0);
    tck_step(1'b0, 1'b0);
    tck_step(1'b0, 1'b0);
    for (int index = 0; index < 4; index++) tck_step(index == 3, code[index]);
    tck_step(1'b1, 1'b0);
    tck_step(1'b0, 1'b0);
  endtask

  task automatic tap_dr(int length, logic [31:0] data, output logic [31:0] captured);
    captured = '0;
    tck_step(1'b1, 1'b0);
    tck_step(1'b0, 1'b0);
    tck_step(1'b0, 1'b0);
    for (int index = 0; index < length; index++) begin
      tck_step(index == length - 1, data[index]);
      @(posedge tck);
      captured[index] = tdo;
    end
    tck_step(1'b1, 1'b0);
    tck_step(1'b0, 1'b0);
  endtask

  // requests, held until accepted
  task automatic send_read(int bank, int row);
    @(negedge core_clk);
    req_valid = 1'b1;
    req_op = 2'd0;
    req_source = 4'(bank);
    req_rank = bank / 8;
    req_bank = 3'(bank % 8);
    req_row = 16'(row);
    req_col = 10'(row);
    req_tag = 8'(row);
    do @(posedge core_clk); while (req_ready !== 1'b1);
    @(negedge core_clk);
    req_valid = 1'b0;
  endtask

  task automatic send_config_read(logic [5:0] address, output logic [7:0] tag);
    tag = 8'(next_tag);
    next_tag++;
    readback_seen[tag] = 1'b0;
    @(negedge core_clk);
    req_valid = 1'b1;
    req_op = 2'd3;
    req_col = 10'(address);
    req_tag = tag;
    do @(posedge core_clk); while (req_ready !== 1'b1);
    @(negedge core_clk);
    req_valid = 1'b0;
  endtask

  task automatic wait_readback(logic [7:0] tag, output logic [15:0] value, output bit seen);
    int waited = 0;
    while (!readback_seen[tag] && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    seen = readback_seen[tag];
    value = readback[tag];
  endtask

  // elements w0, r0 w1, r1 w0, down r0 w1, down r1 w0, r0
  function automatic int element_of(int access);
    if (access < WORDS) return 0;
    if (access >= WORDS * 9) return 5;
    return 1 + (access - WORDS) / (2 * WORDS);
  endfunction

  // one memory test with the faults given, and the fail flags checked
  task automatic run_test(string name, fault_t chosen[BANKS], bit with_traffic);
    logic [31:0] captured;
    logic [15:0] expected = '0;
    logic [7:0] version_tag;
    logic [7:0] running_tag;
    logic [7:0] after_tag;
    logic [15:0] version;
    logic [15:0] running;
    logic [15:0] after;
    bit version_seen;
    bit running_seen;
    bit after_seen;
    int polls = 0;
    int sent = 0;
    int commands_before = commands;
    int accesses_before[BANKS];
    string problem = "";

    for (int bank = 0; bank < BANKS; bank++) begin
      faults[bank] = chosen[bank];
      expected[bank] = chosen[bank].kind != NO_FAULT;
      accesses_before[bank] = accesses[bank];
      first_wrong_access[bank] = -1;
      if (chosen[bank].kind != NO_FAULT) $display("bist_faults: %s: bank %0d, %s", name, bank, describe(chosen[bank]));
    end

    // requests wait behind a stopped command channel when the test starts
    if (with_traffic) begin
      cmd_ready = 1'b0;
      for (int round = 0; round < REQUESTS_PER_BANK; round++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          send_read(bank, 16 * round + bank);
          sent++;
        end
      end
    end

    // A read of BIST_STATUS waits behind a stopped status channel as the test
    // starts and is served while it runs. It must read 0, although the
    // controller still holds the flags of the last test.
    sts_ready = 1'b0;
    send_config_read(ADDR_VERSION, version_tag);
    send_config_read(ADDR_BIST_STATUS, running_tag);

    tap_ir(IR_MBIST);
    tap_dr(18, 32'h0, captured);
    tap_dr(18, 32'h1, captured);
    repeat (100) @(negedge core_clk);
    sts_ready = 1'b1;
    wait_readback(version_tag, version, version_seen);
    wait_readback(running_tag, running, running_seen);
    if (with_traffic) begin
      repeat (200) @(negedge core_clk);
      cmd_ready = 1'b1;
    end

    do begin
      repeat (POLL_TCK) @(negedge tck);
      tap_dr(18, 32'h1, captured);
      polls++;
    end while (captured[1] !== 1'b1 && polls < POLL_LIMIT);

    send_config_read(ADDR_BIST_STATUS, after_tag);
    wait_readback(after_tag, after, after_seen);

    if (captured[1] !== 1'b1) begin
      problem = "done never read as 1";
    end else if (captured[17:2] !== expected) begin
      problem = $sformatf("fail flags %04h, expected %04h", captured[17:2], expected);
    end else if (commands - commands_before != sent) begin
      problem = $sformatf("%0d commands for %0d requests", commands - commands_before, sent);
    end
    for (int bank = 0; bank < BANKS && problem == ""; bank++) begin
      if (accesses[bank] - accesses_before[bank] != MARCH_ACCESSES) begin
        problem = $sformatf("the SRAM model of bank %0d saw %0d test accesses, not %0d", bank,
                            accesses[bank] - accesses_before[bank], MARCH_ACCESSES);
      end else if (expected[bank] != (first_wrong_access[bank] >= 0)) begin
        problem = $sformatf("bank %0d gave %s wrong read", bank, expected[bank] ? "no" : "a");
      end
    end
    if (problem == "") begin
      if (!version_seen || !running_seen || !after_seen) begin
        problem = "a configuration read got no read-back";
      end else if (version !== VERSION) begin
        problem = $sformatf("VERSION read %04h", version);
      end else if (running !== 16'h0000) begin
        problem = $sformatf("BIST_STATUS read %04h while the test ran, expected 0000", running);
      end else if (after !== {14'd0, expected != 16'h0000, 1'b1}) begin
        problem = $sformatf("BIST_STATUS read %04h after the test, expected %04h", after,
                            {14'd0, expected != 16'h0000, 1'b1});
      end
    end

    // the March element of the first wrong read, from the count of test accesses
    for (int bank = 0; bank < BANKS; bank++) begin
      if (first_wrong_access[bank] >= 0) begin
        $display("bist_faults: %s: bank %0d reads wrong first in element %0d at address %0d", name, bank,
                 element_of(first_wrong_access[bank] - accesses_before[bank]), first_wrong_address[bank]);
      end
    end

    runs++;
    faulted += $countones(expected);
    if (problem == "") begin
      $display("bist_faults: %s: flags %04h and BIST_STATUS %04h as expected, after %0d polls", name, captured[17:2],
               after, polls);
    end else begin
      wrong_runs++;
      if (first_wrong == "") first_wrong = $sformatf("%s: %s", name, problem);
      $display("bist_faults: %s: %s", name, problem);
    end
  endtask

  // Banks 0 to 3 sit in the west column of the south field (rank 0), 4 to 7
  // in its east column, 8 to 11 and 12 to 15 in the north field (rank 1).
  // Every kind is planted once in each of the four, and every bank carries a
  // fault in at least one run. Each cell is chosen so that a March C- element
  // must read it wrong.
  fault_t plan[BANKS];

  // Address bits 7:6 of a planted fault at 256 words. The 64-word test plants
  // the same faults at the low address alone.
  function automatic int word_at(logic [1:0] upper, int low);
    return WORDS > 64 ? 64 * int'(upper) + low : low;
  endfunction

  task automatic clear_plan();
    for (int bank = 0; bank < BANKS; bank++) plan[bank] = clean();
  endtask

  initial begin
    logic [31:0] captured;

    if (WORDS != 64 && WORDS != 256) $fatal(1, "bist_faults FAIL: no fault plan for %0d words", WORDS);
    $display("bist_faults: March C- over %0d words", WORDS);

    clear_plan();
    for (int bank = 0; bank < BANKS; bank++) begin
      faults[bank] = clean();
      accesses[bank] = 0;
    end

    // both resets, then the TAP is checked alive
    repeat (4) @(negedge tck);
    trst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    tck_step(1'b0, 1'b0);
    tap_ir(IR_IDCODE);
    tap_dr(32, 32'h0, captured);
    if (captured !== IDCODE_VALUE) $fatal(1, "bist_faults FAIL: IDCODE %08h", captured);

    run_test("clean", plan, 1'b1);

    clear_plan();
    plan[0] = cell_fault(STUCK_AT_0, 0, 0);
    plan[5] = cell_fault(STUCK_AT_0, LAST, 63);
    plan[10] = cell_fault(STUCK_AT_0, word_at(2'b01, 17), 40);
    plan[15] = cell_fault(STUCK_AT_0, word_at(2'b10, 42), 5);
    run_test("stuck-at-0", plan, 1'b0);

    clear_plan();
    plan[1] = cell_fault(STUCK_AT_1, word_at(2'b01, 63), 0);
    plan[6] = cell_fault(STUCK_AT_1, word_at(2'b10, 0), 63);
    plan[11] = cell_fault(STUCK_AT_1, word_at(2'b11, 31), 22);
    plan[12] = cell_fault(STUCK_AT_1, 8, 57);
    run_test("stuck-at-1", plan, 1'b0);

    clear_plan();
    plan[2] = cell_fault(NO_RISE, word_at(2'b10, 5), 12);
    plan[7] = cell_fault(NO_FALL, word_at(2'b11, 60), 33);
    plan[8] = cell_fault(NO_FALL, word_at(2'b01, 0), 63);
    plan[13] = cell_fault(NO_RISE, LAST, 1);
    run_test("transition", plan, 1'b0);

    clear_plan();
    plan[3] = address_fault(ADDRESS_ALIAS, word_at(2'b10, 12), 40);
    plan[4] = address_fault(ADDRESS_ALIAS, word_at(2'b01, 50), word_at(2'b11, 7));
    plan[9] = address_fault(ADDRESS_NONE, 0, 0);
    plan[14] = address_fault(ADDRESS_NONE, LAST, 0);
    run_test("address", plan, 1'b0);

    clear_plan();
    plan[1] = coupling_fault(COUPLING_INVERT, word_at(2'b10, 10), 3, 1'b1, 20, 3);
    plan[4] = coupling_fault(COUPLING_INVERT, word_at(2'b01, 45), 60, 1'b1, word_at(2'b11, 9), 61);
    plan[11] = coupling_fault(COUPLING_FORCE, word_at(2'b11, 2), 30, 1'b0, word_at(2'b01, 50), 30, 1'b1);
    plan[14] = coupling_fault(COUPLING_FORCE, 55, 7, 1'b1, word_at(2'b10, 33), 8, 1'b0);
    run_test("coupling", plan, 1'b0);

    // decoder faults of address bits 6 and 7, which only a test over more
    // than 64 words can see: an address that loses bit 6, one with bit 7
    // stuck high, one that loses both, and one that reaches no word
    if (WORDS > 64) begin
      clear_plan();
      plan[0] = address_fault(ADDRESS_ALIAS, 64 + 5, 5);
      plan[5] = address_fault(ADDRESS_ALIAS, 3, 128 + 3);
      plan[10] = address_fault(ADDRESS_ALIAS, 192 + 8, 8);
      plan[15] = address_fault(ADDRESS_NONE, 192, 0);
      run_test("upper address", plan, 1'b0);
    end

    if (wrong_runs == 0 && margin_errors == 0) begin
      $display("bist_faults PASS: %0d runs, %0d faulted SRAMs flagged and no other flag set, BIST_STATUS right during and after each run, %0d commands through",
               runs, faulted, commands);
    end else if (wrong_runs == 0) begin
      $error("bist_faults FAIL: %0d accesses within %0d cycles of a change of A_BIST_EN", margin_errors,
             SELECT_MARGIN);
    end else begin
      $error("bist_faults FAIL: %0d of %0d runs wrong, first %s", wrong_runs, runs, first_wrong);
    end
    $finish;
  end

  initial begin
    #500us;
    $fatal(1, "bist_faults FAIL: watchdog");
  end

endmodule
