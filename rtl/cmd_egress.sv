module cmd_egress
  import hailstone_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic [15:0]            issue,
    input  request_word_t [15:0]   issued,
    input  logic [15:0]            issued_miss,
    output logic                   cmd_valid,
    input  logic                   cmd_ready,
    output command_word_t          cmd_word,
    output logic                   depart,
    output logic [15:0]            depart_bank
);

  localparam int ENTRIES = 4;

  command_word_t incoming;
  request_word_t picked;
  logic [3:0] picked_bank;
  logic picked_miss;
  logic push;
  logic pop;
  logic [2:0] count_q;
  logic [2:0] count_after_pop;
  logic [2:0] count_d;
  logic cmd_valid_q;
  command_word_t [ENTRIES-1:0] entry;
  logic depart_q;
  logic [15:0] depart_bank_q;

  // payload of the bank picked in the last cycle
  always_comb begin
    picked = '0;
    picked_bank = 4'd0;
    picked_miss = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      picked = picked | (issue[b] ? issued[b] : '0);
      picked_bank = picked_bank | (issue[b] ? 4'(b) : 4'd0);
      picked_miss = picked_miss | (issue[b] & issued_miss[b]);
    end
  end

  assign push = |issue;
  assign incoming = {picked_bank, picked.row, picked.col, picked.write, picked_miss, picked.burst, picked.source, picked.req_tag};

  // four-entry buffer, entry 0 drives the port
  assign pop = cmd_valid_q & cmd_ready;
  assign count_after_pop = count_q - {2'd0, pop};
  assign count_d = count_after_pop + {2'd0, push};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 3'd0;
      cmd_valid_q <= 1'b0;
    end else begin
      count_q <= count_d;
      cmd_valid_q <= count_d != 3'd0;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;
    logic fill;
    command_word_t value_q;

    assign fill = push && count_after_pop == 3'(i);

    clock_gate u_gate (
        .clk(clk),
        .enable(pop | fill),
        .test_enable(scan_en),
        .gclk(entry_clk)
    );

    if (i == ENTRIES - 1) begin : g_last
      always_ff @(posedge entry_clk) begin
        value_q <= incoming;
      end
    end else begin : g_shift
      always_ff @(posedge entry_clk) begin
        value_q <= fill ? incoming : entry[i+1];
      end
    end

    assign entry[i] = value_q;
  end

  assign cmd_valid = cmd_valid_q;
  assign cmd_word = entry[0];

  // departure pulse with its bank, back to the pick and the bank timers
  // the bank goes back decoded, so that each bank reads its own flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depart_q <= 1'b0;
      depart_bank_q <= 16'd0;
    end else begin
      depart_q <= pop;
      depart_bank_q <= pop ? 16'd1 << entry[0].bank : 16'd0;
    end
  end

  assign depart = depart_q;
  assign depart_bank = depart_bank_q;

  // checks
  a_buffer_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && count_after_pop == 3'(ENTRIES)));
  a_one_issue: assert property (@(posedge clk) disable iff (!rst_n) (issue & (issue - 16'd1)) == 16'd0);

endmodule
