module timing_gating (
    input logic            clk,
    input logic            rst_n,
    input logic [3:0]      enable,
    input logic [3:0][6:0] timer_q,
    input logic [3:0]      zero_q,
    input logic [3:0]      one_q
);

  logic started_q = 1'b0;
  logic [3:0] closed_q;
  logic [3:0][8:0] state;
  logic [3:0][8:0] state_last_q;
  logic [3:0] held;
  logic start_reset;
  logic check_active;
  logic check_held;

  for (genvar k = 0; k < 4; k++) begin : g_state
    assign state[k] = {timer_q[k], zero_q[k], one_q[k]};
  end

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
    closed_q <= ~enable;
    state_last_q <= state;
  end

  // start in reset
  assign start_reset = started_q || !rst_n;

  // a closed gate must change nothing in its own timer
  for (genvar k = 0; k < 4; k++) begin : g_held
    assign held[k] = !closed_q[k] || state[k] == state_last_q[k];
  end

  assign check_active = started_q && rst_n;
  assign check_held = &held;

endmodule

bind bank_timing timing_gating u_gating (
    .clk(clk),
    .rst_n(rst_n),
    .enable({g_timer[3].u_gate.enable, g_timer[2].u_gate.enable, g_timer[1].u_gate.enable, g_timer[0].u_gate.enable}),
    .timer_q(timer_q),
    .zero_q(zero_q),
    .one_q(one_q)
);
