module req_ingress
  import hailstone_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             req_valid,
    output logic             req_ready,
    input  logic [1:0]       req_op,
    input  logic [3:0]       req_source,
    input  logic             req_rank,
    input  logic [2:0]       req_bank,
    input  logic [15:0]      req_row,
    input  logic [9:0]       req_col,
    input  logic [2:0]       req_burst,
    input  logic [7:0]       req_tag,
    input  logic             hold_requests,
    input  logic [15:0]      bank_full,
    input  logic [15:0]      bank_almost_full,
    input  logic             status_busy,
    output west_word_t       head,
    output logic             head_read_waiting,
    output logic             head_request,
    output logic             take_request,
    output logic             take_cfg_write,
    output logic             take_cfg_read,
    output logic             busy
);

  west_word_t incoming;
  west_word_t head_q;
  logic head_valid_q;
  logic ready_q;
  logic accept;
  logic head_can_leave;
  logic head_move;
  logic incoming_can_leave;
  logic [15:0] bank_blocked;
  logic head_clk;

  assign incoming = {req_op, req_source, req_rank, req_bank, req_row, req_col, req_burst, req_tag};
  assign accept = req_valid & ready_q;

  // head leaves when its target can take it
  always_comb begin
    case (head_q.op)
      OP_CFG_WRITE: head_can_leave = 1'b1;
      OP_CFG_READ: head_can_leave = !status_busy;
      default: head_can_leave = !bank_full[head_q.bank];
    endcase
  end

  assign head_move = head_valid_q & head_can_leave;

  // ready promises that the input register is free at the next edge
  // A request accepted now must be able to leave in its first cycle: its
  // bank is neither full nor one short with the head going to it. A read may
  // find the status register busy, so ready falls for a cycle after one.
  // Each bank's flag is formed from registers alone, so that the request
  // pins only select one of them.
  for (genvar b = 0; b < 16; b++) begin : g_blocked
    assign bank_blocked[b] = bank_full[b] || (bank_almost_full[b] && take_request && head_q.bank == 4'(b));
  end

  always_comb begin
    case (incoming.op)
      OP_CFG_WRITE: incoming_can_leave = 1'b1;
      OP_CFG_READ: incoming_can_leave = 1'b0;
      default: incoming_can_leave = !bank_blocked[incoming.bank];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid_q <= accept || (head_valid_q && !head_move);
      ready_q <= !hold_requests && (accept ? incoming_can_leave : !(head_valid_q && !head_move));
    end
  end

  // head word
  clock_gate u_head_gate (
      .clk(clk),
      .enable(accept),
      .test_enable(scan_en),
      .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= incoming;
  end

  assign req_ready = ready_q;
  assign head = head_q;
  assign head_read_waiting = head_valid_q & head_q.op == OP_CFG_READ;
  assign head_request = head_valid_q & (head_q.op == OP_READ | head_q.op == OP_WRITE);
  assign take_request = head_move & head_request;
  assign take_cfg_write = head_move & head_q.op == OP_CFG_WRITE;
  assign take_cfg_read = head_move & head_q.op == OP_CFG_READ;
  assign busy = head_valid_q;

  // checks
  a_head_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(accept && head_valid_q && !head_move));

endmodule
