module mbist_collar #(
    parameter int ADDRESS_BITS = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        hold_requests,
    input  logic        bist_enable,
    input  logic        bist_mem_enable,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [ADDRESS_BITS-1:0] bist_address,
    input  logic        bist_data,
    input  logic        bist_compare,
    input  logic        bist_expect,
    input  logic        bist_clear,
    output logic        sram_bist_enable,
    output logic        sram_bist_mem_enable,
    output logic        sram_bist_write,
    output logic        sram_bist_read,
    output logic [ADDRESS_BITS-1:0] sram_bist_address,
    output logic [63:0] sram_bist_data,
    output logic [63:0] sram_bist_mask,
    input  logic [63:0] read_data,
    output logic        fail
);

  logic bist_enable_q;
  logic mem_enable_q;
  logic write_q;
  logic read_q;
  logic [ADDRESS_BITS-1:0] address_q;
  logic data_q;
  logic compare_q;
  logic expect_q;
  logic clear_q;
  logic compare_read_q;
  logic expect_read_q;
  logic compare_held_q;
  logic expect_held_q;
  logic mismatch;
  logic fail_q;
  logic collar_clk;

  // clocked during a test and in reset only
  // The controller holds every broadcast low for four cycles before it drops
  // hold_requests, and raises bist_clear together with it, so the closed gate
  // loses no change.
  clock_gate u_gate (
      .clk(clk),
      .enable(hold_requests | !rst_n),
      .test_enable(scan_en),
      .gclk(collar_clk)
  );

  // broadcast register beside the macro
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_q <= 1'b0;
      mem_enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      address_q <= '0;
      data_q <= 1'b0;
      compare_q <= 1'b0;
      expect_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      bist_enable_q <= bist_enable;
      mem_enable_q <= bist_mem_enable;
      write_q <= bist_write;
      read_q <= bist_read;
      address_q <= bist_address;
      data_q <= bist_data;
      compare_q <= bist_compare;
      expect_q <= bist_expect;
      clear_q <= bist_clear;
    end
  end

  assign sram_bist_enable = bist_enable_q;
  assign sram_bist_mem_enable = mem_enable_q;
  assign sram_bist_write = write_q;
  assign sram_bist_read = read_q;
  assign sram_bist_address = address_q;
  assign sram_bist_data = {64{data_q}};
  assign sram_bist_mask = {64{1'b1}};

  // compare
  // compare and expect are delayed two more cycles to meet the read data,
  // which the macro gives in the cycle after it samples the read and the
  // tile holds in its read data register one cycle later
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_read_q <= 1'b0;
      expect_read_q <= 1'b0;
      compare_held_q <= 1'b0;
      expect_held_q <= 1'b0;
    end else begin
      compare_read_q <= compare_q;
      expect_read_q <= expect_q;
      compare_held_q <= compare_read_q;
      expect_held_q <= expect_read_q;
    end
  end

  assign mismatch = compare_held_q && read_data != {64{expect_held_q}};

  // sticky flag
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (clear_q) begin
      fail_q <= 1'b0;
    end else if (mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign fail = fail_q;

  // checks
  // an access needs the test port selected in its own cycle and the next,
  // and an access may follow only a cycle that already had it selected
  a_select_around_access: assert property (@(posedge clk) disable iff (!rst_n)
    sram_bist_mem_enable |-> sram_bist_enable && bist_enable);
  a_select_before_access: assert property (@(posedge clk) disable iff (!rst_n)
    bist_mem_enable |-> sram_bist_enable);

  // the macro's select stays put for four cycles before and after a test access
  a_select_idle_margin: assert property (@(posedge clk) disable iff (!rst_n)
    (sram_bist_mem_enable || $past(sram_bist_mem_enable, 4)) |->
      sram_bist_enable == $past(sram_bist_enable, 1) && sram_bist_enable == $past(sram_bist_enable, 2)
      && sram_bist_enable == $past(sram_bist_enable, 3) && sram_bist_enable == $past(sram_bist_enable, 4));

endmodule
