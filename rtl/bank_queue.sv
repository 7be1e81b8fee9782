module bank_queue
  import hailstone_pkg::*;
#(
    parameter int WINDOW_DEPTH = 1,
    parameter int QUEUE_DEPTH = 64
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       accept,
    input  logic       pick,
    input  logic       enq_valid,
    input  logic [1:0] window_count,
    input  logic       refill_arrive,
    output logic       full,
    output logic       almost_full,
    output logic       empty,
    output logic       queued_after_pick,
    output logic       bypass_load,
    output logic       port_write,
    output logic       port_write_staged,
    output logic       port_read,
    output logic [$clog2(QUEUE_DEPTH)-1:0] port_address,
    output logic       staging_load
);

  localparam int ADDRESS_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = ADDRESS_BITS + 1;
  localparam logic [COUNT_BITS-1:0] LAST_COUNT = COUNT_BITS'(QUEUE_DEPTH - 1);

  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_d;
  logic [COUNT_BITS-1:0] count_kept;
  logic [COUNT_BITS-1:0] count_picked;
  logic full_q;
  logic [COUNT_BITS-1:0] stored_q;
  logic staged_q;
  logic [1:0] inflight_q;
  logic [ADDRESS_BITS-1:0] write_pointer_q;
  logic [ADDRESS_BITS-1:0] read_pointer_q;
  logic [2:0] committed;
  logic window_room;
  logic to_sram;
  logic refill_want;
  logic queue_clk;

  // clocked on the five events that move a register here, and in reset
  clock_gate u_gate (
      .clk(clk),
      .enable(accept | pick | port_write | port_read | refill_arrive | !rst_n),
      .test_enable(scan_en),
      .gclk(queue_clk)
  );

  // occupancy from leaving the input register to the pick
  // the pick only selects between sums formed ahead, and the full flag is
  // formed without a sum, to keep both short behind the pick (a full bank
  // accepts nothing, so a pick always clears the flag)
  assign count_kept = count_q + COUNT_BITS'(accept);
  assign count_picked = count_q + COUNT_BITS'(accept) - COUNT_BITS'(1);
  assign count_d = pick ? count_picked : count_kept;

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      full_q <= 1'b0;
    end else begin
      count_q <= count_d;
      full_q <= !pick && (full_q || (accept && count_q == LAST_COUNT));
    end
  end

  assign full = full_q;
  assign almost_full = count_q == LAST_COUNT;
  assign empty = count_q == '0;
  assign queued_after_pick = count_picked != '0;

  // window slots taken or reserved by refills in flight
  assign committed = {1'b0, window_count} + {1'b0, inflight_q};
  assign window_room = committed < 3'(WINDOW_DEPTH);

  // bypass only when nothing of this bank is outside the window
  assign bypass_load = enq_valid && stored_q == '0 && !staged_q && inflight_q == 2'd0 && window_count < 2'(WINDOW_DEPTH);
  assign to_sram = enq_valid && !bypass_load;
  assign refill_want = stored_q != '0 && window_room;

  // SRAM port
  // a staged write takes the port when another enqueue arrives, so staging
  // never holds two words, and otherwise a refill read goes first
  always_comb begin
    port_write = 1'b0;
    port_write_staged = 1'b0;
    port_read = 1'b0;
    staging_load = 1'b0;
    if (staged_q && to_sram) begin
      port_write = 1'b1;
      port_write_staged = 1'b1;
      staging_load = 1'b1;
    end else if (staged_q) begin
      port_read = refill_want;
      port_write = !refill_want;
      port_write_staged = !refill_want;
    end else if (to_sram) begin
      port_read = refill_want;
      port_write = !refill_want;
      staging_load = refill_want;
    end else begin
      port_read = refill_want;
    end
  end

  assign port_address = port_write ? write_pointer_q : read_pointer_q;

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_q <= '0;
      staged_q <= 1'b0;
      inflight_q <= 2'd0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      stored_q <= stored_q + COUNT_BITS'(port_write) - COUNT_BITS'(port_read);
      staged_q <= staging_load || (staged_q && !port_write_staged);
      inflight_q <= inflight_q + {1'b0, port_read} - {1'b0, refill_arrive};
      if (port_write) begin
        write_pointer_q <= write_pointer_q + ADDRESS_BITS'(1);
      end
      if (port_read) begin
        read_pointer_q <= read_pointer_q + ADDRESS_BITS'(1);
      end
    end
  end

  // checks
  a_full_accepts_nothing: assert property (@(posedge clk) disable iff (!rst_n) !(accept && full_q));
  a_pick_from_empty: assert property (@(posedge clk) disable iff (!rst_n) !(pick && count_q == '0));
  a_staging_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(staging_load && staged_q && !port_write_staged));
  a_sram_overflow: assert property (@(posedge clk) disable iff (!rst_n) stored_q <= COUNT_BITS'(QUEUE_DEPTH));
  a_window_overbooked: assert property (@(posedge clk) disable iff (!rst_n) committed <= 3'(WINDOW_DEPTH));

endmodule
