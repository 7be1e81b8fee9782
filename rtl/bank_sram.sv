module bank_sram
  import hailstone_pkg::*;
#(
    parameter int QUEUE_DEPTH = 64
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic          port_write,
    input  logic          port_write_staged,
    input  logic          port_read,
    input  logic [$clog2(QUEUE_DEPTH)-1:0] port_address,
    input  logic          staging_load,
    input  request_word_t enq_word,
    output request_word_t refill_word,
    output logic          refill_valid,
    output logic          refill_arrive,
    input  logic          hold_requests,
    input  logic          bist_enable,
    input  logic          bist_mem_enable,
    input  logic          bist_write,
    input  logic          bist_read,
    input  logic [$clog2(QUEUE_DEPTH)-1:0] bist_address,
    input  logic          bist_data,
    input  logic          bist_compare,
    input  logic          bist_expect,
    input  logic          bist_clear,
    output logic          bist_fail
);

  localparam int ADDRESS_BITS = $clog2(QUEUE_DEPTH);
  localparam logic [63:0] WORD_MASK = {{(64 - WORD_BITS){1'b0}}, {WORD_BITS{1'b1}}};

  request_word_t staging_q;
  request_word_t write_data_q;
  logic [63:0] read_data_q;
  logic [ADDRESS_BITS-1:0] address_q;
  logic write_q;
  logic read_q;
  logic capture_q;
  logic read_valid_q;
  logic arrive_q;
  logic bist_capture_q;
  logic address_clk;
  logic write_clk;
  logic staging_clk;
  logic read_clk;
  logic [63:0] macro_din;
  logic [63:0] macro_dout;
  logic sram_bist_enable;
  logic sram_bist_mem_enable;
  logic sram_bist_write;
  logic sram_bist_read;
  logic [ADDRESS_BITS-1:0] sram_bist_address;
  logic [63:0] sram_bist_data;
  logic [63:0] sram_bist_mask;

  // staging register
  clock_gate u_staging_gate (
      .clk(clk),
      .enable(staging_load),
      .test_enable(scan_en),
      .gclk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging_q <= enq_word;
  end

  // port registers at the macro pins
  clock_gate u_address_gate (
      .clk(clk),
      .enable(port_write | port_read),
      .test_enable(scan_en),
      .gclk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_q <= port_address;
  end

  clock_gate u_write_gate (
      .clk(clk),
      .enable(port_write),
      .test_enable(scan_en),
      .gclk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= port_write_staged ? staging_q : enq_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      capture_q <= 1'b0;
      read_valid_q <= 1'b0;
      arrive_q <= 1'b0;
      bist_capture_q <= 1'b0;
    end else begin
      write_q <= port_write;
      read_q <= port_read;
      capture_q <= read_q;
      read_valid_q <= capture_q;
      arrive_q <= capture_q;
      bist_capture_q <= sram_bist_read;
    end
  end

  // read data straight from the macro outputs
  // all 64 bits are held, and test reads load the register too, so that the
  // collar compares a register and not the late macro outputs
  clock_gate u_read_gate (
      .clk(clk),
      .enable(capture_q | bist_capture_q),
      .test_enable(scan_en),
      .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= macro_dout;
  end

  assign refill_word = read_data_q[WORD_BITS-1:0];
  // The window and the queue each get their own copy of the valid flag. One
  // register that drove both lay on a 2.4 ns repeater chain between them.
  assign refill_valid = read_valid_q;
  assign refill_arrive = arrive_q;

  // macro and its test collar
  assign macro_din = {{(64 - WORD_BITS){1'b0}}, write_data_q};

  if (QUEUE_DEPTH == 256) begin : g_macro
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(write_q | read_q),
        .A_WEN(write_q),
        .A_REN(read_q),
        .A_ADDR(address_q),
        .A_DIN(macro_din),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM(WORD_MASK),
        .A_BIST_CLK(clk),
        .A_BIST_EN(sram_bist_enable),
        .A_BIST_MEN(sram_bist_mem_enable),
        .A_BIST_WEN(sram_bist_write),
        .A_BIST_REN(sram_bist_read),
        .A_BIST_ADDR(sram_bist_address),
        .A_BIST_DIN(sram_bist_data),
        .A_BIST_BM(sram_bist_mask)
    );
  end else begin : g_macro
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(write_q | read_q),
        .A_WEN(write_q),
        .A_REN(read_q),
        .A_ADDR(address_q),
        .A_DIN(macro_din),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM(WORD_MASK),
        .A_BIST_CLK(clk),
        .A_BIST_EN(sram_bist_enable),
        .A_BIST_MEN(sram_bist_mem_enable),
        .A_BIST_WEN(sram_bist_write),
        .A_BIST_REN(sram_bist_read),
        .A_BIST_ADDR(sram_bist_address),
        .A_BIST_DIN(sram_bist_data),
        .A_BIST_BM(sram_bist_mask)
    );
  end

  mbist_collar #(
      .ADDRESS_BITS(ADDRESS_BITS)
  ) u_collar (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .hold_requests(hold_requests),
      .bist_enable(bist_enable),
      .bist_mem_enable(bist_mem_enable),
      .bist_write(bist_write),
      .bist_read(bist_read),
      .bist_address(bist_address),
      .bist_data(bist_data),
      .bist_compare(bist_compare),
      .bist_expect(bist_expect),
      .bist_clear(bist_clear),
      .sram_bist_enable(sram_bist_enable),
      .sram_bist_mem_enable(sram_bist_mem_enable),
      .sram_bist_write(sram_bist_write),
      .sram_bist_read(sram_bist_read),
      .sram_bist_address(sram_bist_address),
      .sram_bist_data(sram_bist_data),
      .sram_bist_mask(sram_bist_mask),
      .read_data(read_data_q),
      .fail(bist_fail)
  );

  // checks
  a_port_conflict: assert property (@(posedge clk) disable iff (!rst_n) !(port_write && port_read));

endmodule
