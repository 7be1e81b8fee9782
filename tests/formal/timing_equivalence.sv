module timing_equivalence
  import hailstone_pkg::*;
(
    input logic        clk,
    input logic        rst_n,
    input logic        pick,
    input logic        depart,
    input logic        pick_write,
    input logic        pick_miss,
    input logic [2:0]  pick_burst,
    input logic [15:0] pick_row,
    input timing_cfg_t timing
);

  logic [22:0] outputs;
  logic [22:0] outputs_release;
  logic started_q = 1'b0;
  logic start_reset;
  logic check_equal;

  bank_timing u_timing (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .pick(pick),
      .depart(depart),
      .pick_write(pick_write),
      .pick_miss(pick_miss),
      .pick_burst(pick_burst),
      .pick_row(pick_row),
      .timing(timing),
      .open_row(outputs[22:7]),
      .row_valid(outputs[6]),
      .act_ready(outputs[5]),
      .pre_ready(outputs[4]),
      .rd_ready(outputs[3]),
      .wr_ready(outputs[2]),
      .issued_last(outputs[1]),
      .bank_free(outputs[0])
  );

  bank_timing_release u_release (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .pick(pick),
      .depart(depart),
      .pick_write(pick_write),
      .pick_miss(pick_miss),
      .pick_burst(pick_burst),
      .pick_row(pick_row),
      .timing(timing),
      .open_row(outputs_release[22:7]),
      .row_valid(outputs_release[6]),
      .act_ready(outputs_release[5]),
      .pre_ready(outputs_release[4]),
      .rd_ready(outputs_release[3]),
      .wr_ready(outputs_release[2]),
      .issued_last(outputs_release[1]),
      .bank_free(outputs_release[0])
  );

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  // start in reset
  // The open row has no reset, so both copies are taken to power up with the
  // same row.
  assign start_reset = started_q || (!rst_n && outputs[22:7] == outputs_release[22:7]);

  assign check_equal = outputs == outputs_release;

endmodule
