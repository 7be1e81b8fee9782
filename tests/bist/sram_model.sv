`timescale 1ns / 1ps

module sram_fault_model #(
    parameter int WORDS = 64,
    parameter int ADDRESS_BITS = $clog2(WORDS)
) (
    input  logic                    A_CLK,
    input  logic                    A_MEN,
    input  logic                    A_WEN,
    input  logic                    A_REN,
    input  logic [ADDRESS_BITS-1:0] A_ADDR,
    input  logic [63:0]             A_DIN,
    input  logic                    A_DLY,
    output logic [63:0]             A_DOUT,
    input  logic [63:0]             A_BM,
    input  logic                    A_BIST_CLK,
    input  logic                    A_BIST_EN,
    input  logic                    A_BIST_MEN,
    input  logic                    A_BIST_WEN,
    input  logic                    A_BIST_REN,
    input  logic [ADDRESS_BITS-1:0] A_BIST_ADDR,
    input  logic [63:0]             A_BIST_DIN,
    input  logic [63:0]             A_BIST_BM
);

  import bist_fault_pkg::*;

  // Read data changes 1 ns after the edge, so the tile register clocked at
  // the same edge takes the old word in whatever order zero-delay events run.
  localparam real OUTPUT_DELAY = 1.0;

  logic [63:0] memory[WORDS];
  logic [63:0] fault_free[WORDS];
  int bank = -1;
  logic clock;
  logic select;
  logic enable;
  logic write;
  logic read;
  logic [ADDRESS_BITS-1:0] address;
  logic [63:0] data;
  logic [63:0] mask;
  logic functional_enable;
  logic test_enable;
  logic [2*SELECT_MARGIN:0] select_seen = 'x;
  logic [2*SELECT_MARGIN:0] access_seen = '0;

  // bank index from the instance path, in the RTL and in the flat netlist
  function automatic int bank_of(string path);
    for (int index = 0; index + 5 < path.len(); index++) begin
      if (path.substr(index, index + 4) == "bank[") begin
        int value = 0;
        for (int digit = index + 5; digit < path.len() && path[digit] >= "0" && path[digit] <= "9"; digit++) begin
          value = 10 * value + (path[digit] - "0");
        end
        return value;
      end
    end
    return -1;
  endfunction

  initial begin
    bank = bank_of($sformatf("%m"));
    if (bank < 0 || bank >= BANKS) $fatal(1, "sram model: no bank index in %m");
  end

  // words that an address reaches
  function automatic int word_of(fault_t fault, int at);
    if (fault.kind == ADDRESS_ALIAS && at == fault.address) return fault.other_address;
    if (fault.kind == ADDRESS_NONE && at == fault.address) return -1;
    return at;
  endfunction

  // an address that reaches no word reads as zeros
  function automatic logic [63:0] read_word(fault_t fault, int at);
    int word = word_of(fault, at);
    logic [63:0] value;
    if (word < 0) return '0;
    value = memory[word];
    if (word == fault.address && fault.kind == STUCK_AT_0) value[fault.bit_index] = 1'b0;
    if (word == fault.address && fault.kind == STUCK_AT_1) value[fault.bit_index] = 1'b1;
    return value;
  endfunction

  task automatic write_word(fault_t fault, int at, logic [63:0] value, logic [63:0] bits);
    int word = word_of(fault, at);
    logic [63:0] old;
    logic [63:0] new_value;
    logic aggressor_before;
    logic aggressor_after;
    if (word < 0) return;
    old = memory[word];
    new_value = (old & ~bits) | (value & bits);

    if (word == fault.address && fault.kind == NO_RISE && old[fault.bit_index] === 1'b0) begin
      new_value[fault.bit_index] = 1'b0;
    end
    if (word == fault.address && fault.kind == NO_FALL && old[fault.bit_index] === 1'b1) begin
      new_value[fault.bit_index] = 1'b1;
    end
    memory[word] = new_value;

    // coupling from the aggressor's transition to the victim in another word
    if ((fault.kind == COUPLING_INVERT || fault.kind == COUPLING_FORCE) && word == fault.other_address) begin
      aggressor_before = old[fault.other_bit];
      aggressor_after = new_value[fault.other_bit];
      if (aggressor_before === !fault.on_rise && aggressor_after === fault.on_rise) begin
        if (fault.kind == COUPLING_INVERT) begin
          memory[fault.address][fault.bit_index] = !memory[fault.address][fault.bit_index];
        end else begin
          memory[fault.address][fault.bit_index] = fault.forced;
        end
      end
    end
  endtask

  // port select, as the macro muxes its two ports
  assign clock = A_BIST_EN === 1'b1 ? A_BIST_CLK : A_CLK;

  // Inputs are taken at the falling edge. In a netlist without delays the
  // macro clock pin can switch some zero-time steps after the registers that
  // feed it, so values read at the rising edge may already be the next ones.
  always @(negedge clock) begin
    select <= A_BIST_EN;
    functional_enable <= A_MEN;
    test_enable <= A_BIST_MEN;
    if (A_BIST_EN === 1'b1) begin
      enable <= A_BIST_MEN;
      write <= A_BIST_WEN;
      read <= A_BIST_REN;
      address <= A_BIST_ADDR;
      data <= A_BIST_DIN;
      mask <= A_BIST_BM;
    end else begin
      enable <= A_BIST_EN === 1'b0 ? A_MEN : 1'b0;
      write <= A_WEN;
      read <= A_REN;
      address <= A_ADDR;
      data <= A_DIN;
      mask <= A_BM;
    end
  end

  // read, write and write-through
  always @(posedge clock) begin
    automatic fault_t fault = faults[bank];
    automatic logic [63:0] value;
    if (enable === 1'b1 && write === 1'b1) begin
      write_word(fault, int'(address), data, mask);
      fault_free[address] = (fault_free[address] & ~mask) | (data & mask);
      if (read === 1'b1) A_DOUT <= #(OUTPUT_DELAY) read_word(fault, int'(address));
    end else if (enable === 1'b1 && read === 1'b1) begin
      value = read_word(fault, int'(address));
      A_DOUT <= #(OUTPUT_DELAY) value;
      if (select === 1'b1 && value !== fault_free[address] && first_wrong_access[bank] < 0) begin
        first_wrong_access[bank] = accesses[bank];
        first_wrong_address[bank] = int'(address);
      end
    end
    if (enable === 1'b1 && select === 1'b1) accesses[bank]++;
  end

  // The datasheet allows no access in the cycle before or after A_BIST_EN
  // changes. The design claims SELECT_MARGIN idle cycles each side, so an
  // access must see the select steady over that many cycles around it.
  always @(posedge clock) begin
    select_seen = {select_seen[2*SELECT_MARGIN-1:0], select};
    access_seen = {access_seen[2*SELECT_MARGIN-1:0], functional_enable === 1'b1 || test_enable === 1'b1};
    if (access_seen[SELECT_MARGIN] && !$isunknown(select_seen) && select_seen != '0 && select_seen != '1) begin
      margin_errors++;
      $error("sram model %m: an access %0d cycles before now lies within %0d cycles of a change of A_BIST_EN (%b)",
             SELECT_MARGIN, SELECT_MARGIN, select_seen);
    end
  end

endmodule

// the macros of both queue depths, each with the kit's pins
module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [5:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [5:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

  sram_fault_model #(.WORDS(64)) u_model (.*);

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

  sram_fault_model #(.WORDS(256)) u_model (.*);

endmodule
