module pick_tree
  import hailstone_pkg::*;
(
    input  logic               clk,
    input  logic               rst_n,
    input  logic [15:0]        offer_valid,
    input  logic [15:0][11:0]  offer_tag,
    input  logic [15:0]        issued_last,
    input  logic [15:0]        bank_free,
    input  logic               depart,
    output logic [15:0]        win,
    output logic [15:0]        issue_q
);

  localparam int PAIRS = BANKS * (BANKS - 1) / 2;

  logic [PAIRS-1:0] order_d;
  logic [PAIRS-1:0] order_q;
  logic [15:0] candidate;
  logic credit_ok;
  logic any_win;
  logic [2:0] credits_q;
  logic [2:0] credits_kept;
  logic [2:0] credits_spent;
  logic [2:0] credits_d;
  logic credit_left_q;
  logic [15:0] issue_reg_q;

  // pairwise order of the offered tags, a cycle ahead
  // bit (i, j) with i < j is set when bank i goes before bank j, that is when
  // tag j is not lower than tag i, so equal tags go to the lower bank
  for (genvar i = 0; i < BANKS; i++) begin : g_order_row
    for (genvar j = i + 1; j < BANKS; j++) begin : g_order_col
      localparam int PAIR = i * (2 * BANKS - i - 1) / 2 + (j - i - 1);
      assign order_d[PAIR] = !tag_lower(offer_tag[j], offer_tag[i]);
    end
  end

  always_ff @(posedge clk) begin
    order_q <= order_d;
  end

  // pick: flat two-level logic over registered bits only
  assign credit_ok = credit_left_q || depart;

  for (genvar i = 0; i < BANKS; i++) begin : g_candidate
    assign candidate[i] = offer_valid[i] && !issued_last[i] && bank_free[i];
  end

  for (genvar i = 0; i < BANKS; i++) begin : g_win
    logic [BANKS-1:0] clear;

    for (genvar j = 0; j < BANKS; j++) begin : g_clear
      if (j < i) begin : g_lower
        localparam int PAIR = j * (2 * BANKS - j - 1) / 2 + (i - j - 1);
        assign clear[j] = !candidate[j] || !order_q[PAIR];
      end else if (j > i) begin : g_upper
        localparam int PAIR = i * (2 * BANKS - i - 1) / 2 + (j - i - 1);
        assign clear[j] = !candidate[j] || order_q[PAIR];
      end else begin : g_self
        assign clear[j] = 1'b1;
      end
    end

    assign win[i] = credit_ok && candidate[i] && &clear;
  end

  assign any_win = |win;

  // command credits, one per east buffer entry
  // a departure returns its credit in the cycle after the transfer edge; the
  // win comes late, so it only selects between sums formed ahead
  assign credits_kept = credits_q + {2'd0, depart};
  assign credits_spent = credits_kept - 3'd1;
  assign credits_d = any_win ? credits_spent : credits_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_q <= CREDITS;
      credit_left_q <= 1'b1;
      issue_reg_q <= '0;
    end else begin
      credits_q <= credits_d;
      credit_left_q <= any_win ? credits_spent != 3'd0 : credits_kept != 3'd0;
      issue_reg_q <= win;
    end
  end

  assign issue_q = issue_reg_q;

  // checks
  a_one_winner: assert property (@(posedge clk) disable iff (!rst_n) (win & (win - 16'd1)) == 16'd0);
  a_credit_count: assert property (@(posedge clk) disable iff (!rst_n) credits_d <= CREDITS);

endmodule
