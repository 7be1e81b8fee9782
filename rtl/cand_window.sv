module cand_window
  import hailstone_pkg::*;
#(
    parameter int WINDOW_DEPTH = 2
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic          bypass_load,
    input  request_word_t bypass_word,
    input  logic          refill_valid,
    input  request_word_t refill_word,
    input  logic          pick,
    input  logic [11:0]   v_floor,
    input  logic [11:0]   v_floor_step,
    input  logic [11:0]   v_floor_step2,
    input  logic          v_advance_next,
    input  logic [15:0]   open_row,
    input  logic          row_valid,
    input  logic          act_ready,
    input  logic          pre_ready,
    input  logic          rd_ready,
    input  logic          wr_ready,
    output logic [1:0]    count,
    output logic          stale_next,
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
  logic [11:0] next_tag [D];
  logic [D-1:0] load_slot;
  logic load_any;
  logic [D-1:0] hit;
  logic incoming_hit;
  logic hits_blocked;
  logic v_advance;
  logic [D-1:0] behind_d;
  logic [D-1:0] behind_q;
  logic [D-1:0] behind_step_d;
  logic [D-1:0] behind_step_q;
  logic [D-1:0] blocked;
  logic [D-1:0] behind_next;
  logic incoming_behind;
  logic incoming_blocks;
  logic overtaken;
  logic incoming_blocked;
  logic [D-1:0] timer_ok;
  logic [D-1:0] eligible_open;
  logic [D-1:0] eligible_closed;
  logic [D-1:0][D-1:0] beats_q;
  logic [D-1:0][D-1:0] beats_d;
  logic [D-1:0] select_open;
  logic [D-1:0] select_closed;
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

  always_comb begin
    for (int i = 0; i < D; i++) begin
      next_tag[i] = load_slot[i] ? load_word.tag : word[i].tag;
    end
  end

  // order between entries, ties to the older; formed from the next contents
  always_comb begin
    beats_d = '0;
    for (int i = 0; i < D; i++) begin
      for (int j = 0; j < D; j++) begin
        if (j != i) begin
          beats_d[i][j] = tag_lower(next_tag[i], next_tag[j]) || (!tag_lower(next_tag[j], next_tag[i]) && older_d[i][j]);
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

  // row hits, of the entries held and of the entry arriving
  always_comb begin
    for (int i = 0; i < D; i++) begin
      hit[i] = row_valid && open_row == word[i].row;
    end
  end

  assign incoming_hit = row_valid && open_row == load_word.row;

  // V's step, a copy of the tag unit's register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_advance <= 1'b1;
    end else begin
      v_advance <= v_advance_next;
    end
  end

  // entries more than H behind V, and behind V after one more step
  // both are registered, so that the late step of V only selects between them
  always_comb begin
    for (int i = 0; i < D; i++) begin
      behind_d[i] = v_advance ? tag_lower(next_tag[i], v_floor_step) : tag_lower(next_tag[i], v_floor);
      behind_step_d[i] = v_advance ? tag_lower(next_tag[i], v_floor_step2) : tag_lower(next_tag[i], v_floor_step);
    end
  end

  always_ff @(posedge clk) begin
    behind_q <= behind_d;
    behind_step_q <= behind_step_d;
  end

  assign stale_next = |(valid_d & behind_d);

  // entries behind an older one of their own source
  always_comb begin
    incoming_blocked = 1'b0;
    for (int i = 0; i < D; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < D; j++) begin
        if (j != i && valid_q[j] && older_q[j][i] && word[j].source == word[i].source) begin
          blocked[i] = 1'b1;
        end
      end
      if (valid_q[i] && word[i].source == load_word.source) begin
        incoming_blocked = 1'b1;
      end
    end
  end

  // row hits are blocked next cycle while a row miss is then far behind V,
  // unless that miss waits behind an older entry of its own source (which
  // may be the blocked hit), and the late step of V selects between two offers
  assign behind_next = v_advance ? behind_step_q : behind_q;
  assign hits_blocked = |(valid_q & behind_next & ~hit & ~blocked);

  // an arriving miss can only withdraw the offer of a hit, since with two
  // slots it finds at most one entry beside it
  assign incoming_behind = v_advance ? tag_lower(load_word.tag, v_floor_step) : tag_lower(load_word.tag, v_floor);
  assign incoming_blocks = load_any && incoming_behind && !incoming_hit && !incoming_blocked;

  always_comb begin
    overtaken = 1'b0;
    for (int i = 0; i < D; i++) begin
      if (valid_q[i] && word[i].source == load_word.source && tag_lower(load_word.tag, word[i].tag)) begin
        overtaken = 1'b1;
      end
    end
  end

  // eligibility in the next cycle
  always_comb begin
    for (int i = 0; i < D; i++) begin
      if (hit[i]) begin
        timer_ok[i] = word[i].write ? wr_ready : rd_ready;
      end else begin
        timer_ok[i] = act_ready && (pre_ready || !row_valid);
      end
      eligible_open[i] = valid_q[i] && !blocked[i] && timer_ok[i];
    end
  end

  assign eligible_closed = eligible_open & ~hit;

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

  assign select = hits_blocked ? select_closed : select_open;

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
      offer_valid_q <= |select && !(incoming_blocks && |(select & hit));
      offer_slot_q <= select;
      offer_miss_q <= |(select & ~hit);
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

endmodule
