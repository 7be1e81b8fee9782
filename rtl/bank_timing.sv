module bank_timing
  import hailstone_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        pick,
    input  logic        depart,
    input  logic        pick_write,
    input  logic        pick_miss,
    input  logic [2:0]  pick_burst,
    input  logic [15:0] pick_row,
    input  timing_cfg_t timing,
    output logic [15:0] open_row,
    output logic        row_valid,
    output logic        act_ready,
    output logic        pre_ready,
    output logic        rd_ready,
    output logic        wr_ready,
    output logic        issued_last,
    output logic        bank_free
);

  localparam int ACT = 0;
  localparam int PRE = 1;
  localparam int RD = 2;
  localparam int WR = 3;

  logic [5:0] gap;
  logic [3:0][6:0] reload;
  logic [3:0] load;
  logic [3:0][6:0] timer_q;
  logic [3:0] zero_q;
  logic [3:0] one_q;
  logic [3:0] ready;
  logic count_enable;
  logic [15:0] open_row_q;
  logic row_clk;
  logic row_valid_q;
  logic issued_last_q;
  logic waiting_q;

  // timers stop while this bank's command waits in the east buffer
  assign count_enable = !waiting_q || depart;

  // reloads of the offered command
  assign gap = {3'd0, pick_burst} * {3'd0, timing.t_burst};
  assign reload[ACT] = {1'b0, timing.t_act};
  assign reload[PRE] = {1'b0, pick_write ? timing.t_wr_pre : timing.t_rd_pre} + {1'b0, gap};
  assign reload[RD] = {1'b0, pick_write ? timing.t_wr_rd : timing.t_rd_rd} + {1'b0, gap};
  assign reload[WR] = {1'b0, pick_write ? timing.t_wr_wr : timing.t_rd_wr} + {1'b0, gap};
  assign load[ACT] = pick && pick_miss;
  assign load[PRE] = pick;
  assign load[RD] = pick;
  assign load[WR] = pick;

  // zero and one flags are kept beside each timer, so the offer reads flops only
  // each timer is clocked while it loads or counts, and in reset
  // only the gate holds a stopped or expired timer, because the update has no
  // hold arm
  for (genvar k = 0; k < 4; k++) begin : g_timer
    logic timer_clk;
    logic [6:0] value_q;
    logic zero_flag_q;
    logic one_flag_q;

    clock_gate u_gate (
        .clk(clk),
        .enable(load[k] | (count_enable & !zero_flag_q) | !rst_n),
        .test_enable(scan_en),
        .gclk(timer_clk)
    );

    always_ff @(posedge timer_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= 7'd0;
        zero_flag_q <= 1'b1;
        one_flag_q <= 1'b0;
      end else if (load[k]) begin
        value_q <= reload[k];
        zero_flag_q <= reload[k] == 7'd0;
        one_flag_q <= reload[k] == 7'd1;
      end else begin
        value_q <= value_q - 7'd1;
        zero_flag_q <= one_flag_q;
        one_flag_q <= value_q == 7'd2;
      end
    end

    assign timer_q[k] = value_q;
    assign zero_q[k] = zero_flag_q;
    assign one_q[k] = one_flag_q;
  end

  // expired in the next cycle
  for (genvar k = 0; k < 4; k++) begin : g_ready
    assign ready[k] = zero_q[k] || (one_q[k] && count_enable);
  end

  assign act_ready = ready[ACT];
  assign pre_ready = ready[PRE];
  assign rd_ready = ready[RD];
  assign wr_ready = ready[WR];

  // open row, issue and departure flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
      issued_last_q <= 1'b0;
      waiting_q <= 1'b0;
    end else begin
      row_valid_q <= row_valid_q || pick;
      issued_last_q <= pick;
      waiting_q <= pick || (waiting_q && !depart);
    end
  end

  // the open row is gated rather than held by a select, which keeps sixteen
  // loads off the pick
  clock_gate u_row_gate (
      .clk(clk),
      .enable(pick),
      .test_enable(scan_en),
      .gclk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    open_row_q <= pick_row;
  end

  assign open_row = open_row_q;
  assign row_valid = row_valid_q;
  assign issued_last = issued_last_q;
  assign bank_free = !waiting_q || depart;

  // checks
  a_departure_without_command: assert property (@(posedge clk) disable iff (!rst_n) !(depart && !waiting_q));
  a_double_issue: assert property (@(posedge clk) disable iff (!rst_n) !(pick && (issued_last_q || !bank_free)));
  a_timer_flags: assert property (@(posedge clk) disable iff (!rst_n) zero_q == {timer_q[3] == 7'd0, timer_q[2] == 7'd0, timer_q[1] == 7'd0, timer_q[0] == 7'd0});

endmodule
