module queue_gating #(
    parameter int ADDRESS_BITS = 6
) (
    input logic                    clk,
    input logic                    rst_n,
    input logic                    enable,
    input logic [ADDRESS_BITS:0]   count_q,
    input logic                    full_q,
    input logic [ADDRESS_BITS:0]   stored_q,
    input logic                    staged_q,
    input logic [1:0]              inflight_q,
    input logic [ADDRESS_BITS-1:0] write_pointer_q,
    input logic [ADDRESS_BITS-1:0] read_pointer_q
);

  localparam int STATE_BITS = 4 * ADDRESS_BITS + 6;

  logic started_q = 1'b0;
  logic closed_q;
  logic [STATE_BITS-1:0] state;
  logic [STATE_BITS-1:0] state_last_q;
  logic start_reset;
  logic check_active;
  logic check_held;

  assign state = {count_q, full_q, stored_q, staged_q, inflight_q, write_pointer_q, read_pointer_q};

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
    closed_q <= !enable;
    state_last_q <= state;
  end

  // start in reset
  assign start_reset = started_q || !rst_n;

  // a closed gate must change nothing
  assign check_active = started_q && closed_q && rst_n;
  assign check_held = state == state_last_q;

endmodule

bind bank_queue queue_gating #(.ADDRESS_BITS(ADDRESS_BITS)) u_gating (
    .clk(clk),
    .rst_n(rst_n),
    .enable(u_gate.enable),
    .count_q(count_q),
    .full_q(full_q),
    .stored_q(stored_q),
    .staged_q(staged_q),
    .inflight_q(inflight_q),
    .write_pointer_q(write_pointer_q),
    .read_pointer_q(read_pointer_q)
);
