module collar_gating #(
    parameter int ADDRESS_BITS = 6
) (
    input logic                     clk,
    input logic                     rst_n,
    input logic                     enable,
    input logic                     hold_requests,
    input logic                     quiet,
    input logic [ADDRESS_BITS+12:0] registers
);

  logic started_q = 1'b0;
  logic closed_q;
  logic [2:0] quiet_q;
  logic [ADDRESS_BITS+12:0] registers_last_q;
  logic start_reset;
  logic quiet_assumed;
  logic quiet_held;
  logic check_active;
  logic check_held;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
    closed_q <= !enable;
    registers_last_q <= registers;
  end

  // broadcasts of the last three cycles, taken as quiet in reset because the
  // reset clears every register of the collar as well
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_q <= 3'b111;
    end else begin
      quiet_q <= {quiet_q[1:0], quiet};
    end
  end

  // start in reset
  assign start_reset = started_q || !rst_n;

  // The controller holds every broadcast low while hold_requests is low and
  // in the three cycles before, which task control proves on mbist_ctrl. The
  // collar's reset stage asserts with the core reset and releases two cycles
  // later, so its own reset stands in for the controller's here.
  assign quiet_assumed = !hold_requests;
  assign quiet_held = quiet && &quiet_q;

  // a closed gate must change nothing
  assign check_active = started_q && closed_q && rst_n;
  assign check_held = registers == registers_last_q;

endmodule

module control_quiet (
    input logic clk,
    input logic rst_n,
    input logic hold_requests,
    input logic quiet
);

  logic started_q = 1'b0;
  logic [2:0] quiet_q;
  logic start_reset;
  logic check_active;
  logic check_held;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_q <= 3'b111;
    end else begin
      quiet_q <= {quiet_q[1:0], quiet};
    end
  end

  // start in reset
  assign start_reset = started_q || !rst_n;

  // the assumption of collar_gating
  assign check_active = started_q && rst_n && !hold_requests;
  assign check_held = quiet && &quiet_q;

endmodule

bind mbist_collar collar_gating #(.ADDRESS_BITS(ADDRESS_BITS)) u_gating (
    .clk(clk),
    .rst_n(rst_n),
    .enable(u_gate.enable),
    .hold_requests(hold_requests),
    .quiet({bist_enable, bist_mem_enable, bist_write, bist_read, bist_address, bist_data, bist_compare, bist_expect, bist_clear} == '0),
    .registers({bist_enable_q, mem_enable_q, write_q, read_q, address_q, data_q, compare_q, expect_q, clear_q,
                compare_read_q, expect_read_q, compare_held_q, expect_held_q, fail_q})
);

bind mbist_ctrl control_quiet u_gating (
    .clk(clk),
    .rst_n(rst_n),
    .hold_requests(hold_requests),
    .quiet({bist_enable, bist_mem_enable, bist_write, bist_read, bist_address, bist_data, bist_compare, bist_expect, bist_clear} == '0)
);
