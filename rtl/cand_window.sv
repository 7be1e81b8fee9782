module cand_window
  import hailstone_pkg::*;
#(
    parameter int WINDOW_DEPTH = 1
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic          bypass_load,
    input  request_word_t bypass_word,
    input  logic          refill_valid,
    input  request_word_t refill_word,
    input  logic          pick,
    input  logic          queued_after_pick,
    input  logic [11:0]   v_floor,
    input  logic [11:0]   v_floor_step,
    input  logic [11:0]   v_floor_step2,
    input  logic          v_advance,
    input  logic [15:0]   open_row,
    input  logic          row_valid,
    input  logic          act_ready,
    input  logic          pre_ready,
    input  logic          rd_ready,
    input  logic          wr_ready,
    output logic [1:0]    count,
    output logic          stale,
    output logic          offer_valid,
    output logic [11:0]   offer_tag,
    output logic          offer_miss,
    output logic [15:0]   offer_row,
    output logic          offer_write,
    output logic [2:0]    offer_burst,
    output request_word_t issued,
    output logic          issued_miss
);

  localparam int D = WINDOW_DEPTH;

  request_word_t [D-1:0] word;
  request_word_t load_word;
  logic [D-1:0] valid_q;
  logic [D-1:0] valid_d;
  logic [D-1:0][D-1:0] older_q;
  logic [D-1:0][D-1:0] older_d;
  logic [D-1:0] load_slot;
  logic load_any;
  logic [D-1:0] incoming_lower;
  logic [D-1:0] hit_d;
  logic [D-1:0] hit_q;
  logic incoming_hit;
  logic incoming_hit_picked;
  logic [D-1:0] held_hit_picked;
  logic hits_blocked_hold;
  logic hits_blocked_step;
  logic stale_next;
  logic stale_q;
  logic [D-1:0] kept_d;
  logic [D-1:0] kept_q;
  logic [D-1:0] behind_d;
  logic [D-1:0] behind_q;
  logic [D-1:0] behind_step_d;
  logic [D-1:0] behind_step_q;
  logic [D-1:0] behind_step2;
  logic [D-1:0] blocked;
  logic [D-1:0] behind_next;
  logic [D-1:0] unblocked_miss;
  logic refill_behind;
  logic refill_behind_step;
  logic refill_hit;
  logic refill_blocked;
  logic refill_blocks;
  logic overtaken;
  logic [D-1:0] timer_ok;
  logic [D-1:0] eligible_open;
  logic [D-1:0] eligible_closed;
  logic [D-1:0][D-1:0] beats_q;
  logic [D-1:0][D-1:0] beats_d;
  logic [D-1:0] select_open;
  logic [D-1:0] select_closed;
  logic [D-1:0] select_hold;
  logic [D-1:0] select_step;
  logic [D-1:0] select;
  logic offer_valid_q;
  logic [D-1:0] offer_slot_q;
  logic offer_miss_q;
  logic [D-1:0] issued_slot_q;
  logic issued_miss_q;
  request_word_t offered;

  // slot loading, lowest free slot first
  // bypass and refill never meet, since a bypass needs no refill in flight
  assign load_any = bypass_load | refill_valid;
  assign load_word = refill_valid ? refill_word : bypass_word;

  always_comb begin
    load_slot = '0;
    for (int i = 0; i < D; i++) begin
      if (!valid_q[i] && load_slot == '0) begin
        load_slot[i] = load_any;
      end
    end
  end

  for (genvar i = 0; i < D; i++) begin : g_slot
    logic slot_clk;
    request_word_t value_q;

    clock_gate u_gate (
        .clk(clk),
        .enable(load_slot[i]),
        .test_enable(scan_en),
        .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value_q <= load_word;
    end

    assign word[i] = value_q;
  end

  // occupancy and age; a picked slot frees at the pick edge
  assign valid_d = (valid_q & ~(pick ? offer_slot_q : '0)) | load_slot;

  always_comb begin
    older_d = older_q;
    for (int k = 0; k < D; k++) begin
      if (load_slot[k]) begin
        for (int j = 0; j < D; j++) begin
          if (j != k) begin
            older_d[j][k] = 1'b1;
            older_d[k][j] = 1'b0;
          end
        end
      end
    end
  end

  // order between entries, ties to the older
  // only a pair with an arriving entry changes, and the arriving entry is the
  // younger, so it goes first only with a strictly lower tag
  always_comb begin
    for (int j = 0; j < D; j++) begin
      incoming_lower[j] = tag_lower(load_word.tag, word[j].tag);
    end
  end

  always_comb begin
    beats_d = '0;
    for (int i = 0; i < D; i++) begin
      for (int j = 0; j < D; j++) begin
        if (j != i) begin
          if (load_slot[i]) begin
            beats_d[i][j] = incoming_lower[j];
          end else if (load_slot[j]) begin
            beats_d[i][j] = !incoming_lower[i];
          end else begin
            beats_d[i][j] = beats_q[i][j];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      older_q <= '0;
      beats_q <= '0;
    end else begin
      valid_q <= valid_d;
      older_q <= older_d;
      beats_q <= beats_d;
    end
  end

  always_comb begin
    count = 2'd0;
    for (int i = 0; i < D; i++) begin
      count = count + {1'b0, valid_q[i]};
    end
  end

  // row hits, registered for the next contents
  // the open row changes only when this bank issues, and then to the row of
  // the offered entry, so the pick only selects between compares made ahead
  assign incoming_hit = row_valid && open_row == load_word.row;
  assign incoming_hit_picked = load_word.row == offer_row;

  always_comb begin
    for (int i = 0; i < D; i++) begin
      held_hit_picked[i] = word[i].row == offer_row;
      if (load_slot[i]) begin
        hit_d[i] = pick ? incoming_hit_picked : incoming_hit;
      end else begin
        hit_d[i] = pick ? held_hit_picked[i] : hit_q[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_q <= '0;
    end else begin
      hit_q <= hit_d;
    end
  end

  // entries more than H behind V, and behind V after one more step
  // A held entry carries its flags over, so the late step of V only selects.
  // A bypass is never behind, since its tag is at least V of the cycle before
  // and V steps at most twice until it is in the window.
  assign refill_behind = refill_valid && (v_advance ? tag_lower(refill_word.tag, v_floor_step) : tag_lower(refill_word.tag, v_floor));
  assign refill_behind_step = refill_valid && (v_advance ? tag_lower(refill_word.tag, v_floor_step2) : tag_lower(refill_word.tag, v_floor_step));
  assign behind_next = v_advance ? behind_step_q : behind_q;

  always_comb begin
    for (int i = 0; i < D; i++) begin
      behind_step2[i] = tag_lower(word[i].tag, v_floor_step2);
      behind_d[i] = load_slot[i] ? refill_behind : behind_next[i];
      behind_step_d[i] = load_slot[i] ? refill_behind_step : (v_advance ? behind_step2[i] : behind_step_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    behind_q <= behind_d;
    behind_step_q <= behind_step_d;
  end

  // An issued entry that leaves the window empty while the queue is not
  // stays in the V test, from its slot, until the next entry arrives.
  // Without it V runs on in every refill gap and live tags can spread past
  // half the tag space.
  assign kept_d = (pick && (valid_q & ~offer_slot_q) == '0 && !load_any && queued_after_pick) ? offer_slot_q
                : (load_any ? '0 : kept_q);

  // the tag unit joins the flags of all windows in the next cycle
  // a refill always finds a free slot, so it counts whichever slot it takes
  assign stale_next = |(((valid_q & ~(pick ? offer_slot_q : '0)) | kept_d) & behind_next) | refill_behind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_q <= 1'b0;
      kept_q <= '0;
    end else begin
      stale_q <= stale_next;
      kept_q <= kept_d;
    end
  end

  assign stale = stale_q;

  // entries behind an older one of their own source
  always_comb begin
    refill_blocked = 1'b0;
    for (int i = 0; i < D; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < D; j++) begin
        if (j != i && valid_q[j] && older_q[j][i] && word[j].source == word[i].source) begin
          blocked[i] = 1'b1;
        end
      end
      if (valid_q[i] && word[i].source == refill_word.source) begin
        refill_blocked = 1'b1;
      end
    end
  end

  // row hits are blocked next cycle while a row miss is then far behind V,
  // unless that miss waits behind an older entry of its own source (which
  // may be the blocked hit), and the late step of V selects between two offers
  assign unblocked_miss = valid_q & ~hit_q & ~blocked;
  assign hits_blocked_hold = |(unblocked_miss & behind_q);
  assign hits_blocked_step = |(unblocked_miss & behind_step_q);

  // an arriving miss can only withdraw the offer of a hit, since with two
  // slots it finds at most one entry beside it, and only a refill can be
  // far behind
  assign refill_hit = row_valid && open_row == refill_word.row;
  assign refill_blocks = refill_behind && !refill_hit && !refill_blocked;

  always_comb begin
    overtaken = 1'b0;
    for (int i = 0; i < D; i++) begin
      if (valid_q[i] && word[i].source == load_word.source && incoming_lower[i]) begin
        overtaken = 1'b1;
      end
    end
  end

  // eligibility in the next cycle
  always_comb begin
    for (int i = 0; i < D; i++) begin
      if (hit_q[i]) begin
        timer_ok[i] = word[i].write ? wr_ready : rd_ready;
      end else begin
        timer_ok[i] = act_ready && (pre_ready || !row_valid);
      end
      eligible_open[i] = valid_q[i] && !blocked[i] && timer_ok[i];
    end
  end

  assign eligible_closed = eligible_open & ~hit_q;

  // lowest tag among the eligible
  always_comb begin
    for (int i = 0; i < D; i++) begin
      select_open[i] = eligible_open[i];
      select_closed[i] = eligible_closed[i];
      for (int j = 0; j < D; j++) begin
        if (j != i && eligible_open[j] && !beats_q[i][j]) begin
          select_open[i] = 1'b0;
        end
        if (j != i && eligible_closed[j] && !beats_q[i][j]) begin
          select_closed[i] = 1'b0;
        end
      end
    end
  end

  assign select_hold = hits_blocked_hold ? select_closed : select_open;
  assign select_step = hits_blocked_step ? select_closed : select_open;
  assign select = v_advance ? select_step : select_hold;

  always_comb begin
    offer_tag = 12'd0;
    for (int i = 0; i < D; i++) begin
      offer_tag = offer_tag | (select[i] ? word[i].tag : 12'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid_q <= 1'b0;
      offer_slot_q <= '0;
      offer_miss_q <= 1'b0;
      issued_slot_q <= '0;
      issued_miss_q <= 1'b0;
    end else begin
      offer_valid_q <= |select && !(refill_blocks && |(select & hit_q));
      offer_slot_q <= select;
      offer_miss_q <= |(select & ~hit_q);
      if (pick) begin
        issued_slot_q <= offer_slot_q;
        issued_miss_q <= offer_miss_q;
      end
    end
  end

  assign offer_valid = offer_valid_q;
  assign offer_miss = offer_miss_q;

  // offered entry for the timer reload, picked entry for the east buffer
  always_comb begin
    offered = '0;
    issued = '0;
    for (int i = 0; i < D; i++) begin
      offered = offered | (offer_slot_q[i] ? word[i] : '0);
      issued = issued | (issued_slot_q[i] ? word[i] : '0);
    end
  end

  assign offer_row = offered.row;
  assign offer_write = offered.write;
  assign offer_burst = offered.burst;

  assign issued_miss = issued_miss_q;

  // checks
  // an entry never arrives behind a later entry of its own source, which a
  // bypass past a refill in flight would cause
  a_source_order: assert property (@(posedge clk) disable iff (!rst_n) !(load_any && overtaken));
  a_no_free_slot: assert property (@(posedge clk) disable iff (!rst_n) !(load_any && load_slot == '0));
  a_bypass_meets_refill: assert property (@(posedge clk) disable iff (!rst_n) !(bypass_load && refill_valid));
  a_pick_of_empty_slot: assert property (@(posedge clk) disable iff (!rst_n) !(pick && (offer_slot_q & valid_q) == '0));
  a_bypass_behind: assert property (@(posedge clk) disable iff (!rst_n) bypass_load |->
    !tag_lower(bypass_word.tag, v_floor) && !tag_lower(bypass_word.tag, v_floor_step) && !tag_lower(bypass_word.tag, v_floor_step2));

endmodule
