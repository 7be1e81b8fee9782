module tag_unit
  import hailstone_pkg::*;
(
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               take_request,
    input  west_word_t         head,
    input  logic [15:0][5:0]   increment,
    input  logic [7:0]         v_prescale_next,
    input  logic               window_stale,
    output logic [11:0]        v_floor,
    output logic [11:0]        v_floor_step,
    output logic [11:0]        v_floor_step2,
    output logic               v_advance,
    output request_word_t      enq_word,
    output request_word_t [3:0] enq_word_column,
    output logic [15:0]        enq_select,
    output logic               busy
);

  logic [11:0] v_q;
  logic [7:0] prescale_q;
  logic [7:0] prescale_d;
  logic prescale_done_q;
  logic advance;
  logic [11:0] floor_q;
  logic [11:0] floor_step_q;
  logic [11:0] floor_step2_q;
  logic [15:0][11:0] last_q;
  logic [3:0] sweep_source_q;
  logic [11:0] sweep_floor;
  logic sweep_fire;
  logic [3:0] burst_count;
  logic [8:0] head_increment;
  logic [11:0] table_last;
  logic chain_select;
  logic sweep_select;
  logic [11:0] head_last;
  logic [11:0] head_above;
  logic s1_valid_q;
  logic [3:0] s1_source_q;
  logic [3:0] s1_bank_q;
  logic [15:0] s1_row_q;
  logic [9:0] s1_col_q;
  logic s1_write_q;
  logic [2:0] s1_burst_q;
  logic [7:0] s1_req_tag_q;
  logic [8:0] s1_increment_q;
  logic [11:0] s1_increment_lead_q;
  logic [11:0] s1_last_q;
  logic [11:0] s1_above_q;
  logic [11:0] above_sum;
  logic [11:0] excess;
  logic last_lower;
  logic [11:0] v_sum;
  logic [11:0] last_sum;
  logic [11:0] lead_limit;
  logic [11:0] finish_tag;
  logic [11:0] finish_above;
  logic enq_valid_q;
  request_word_t enq_word_q;
  request_word_t enq_word_next;
  request_word_t [3:0] enq_word_column_q;
  logic [15:0] enq_select_q;
  logic s1_clk;
  logic s2_clk;

  // virtual time
  // the step of V is a gate over flops, the prescaler's flag and the stale
  // flags that each window registers for its next contents, and the windows
  // take it only as a late select
  assign prescale_d = prescale_done_q ? 8'd0 : prescale_q + 8'd1;
  assign advance = prescale_done_q && !window_stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale_q <= 8'd0;
      prescale_done_q <= 1'b1;
      v_q <= 12'd0;
      floor_q <= 12'd0 - STALE_LAG;
      floor_step_q <= 12'd1 - STALE_LAG;
      floor_step2_q <= 12'd2 - STALE_LAG;
    end else begin
      prescale_q <= prescale_d;
      prescale_done_q <= prescale_d >= v_prescale_next;
      if (advance) begin
        v_q <= v_q + 12'd1;
        floor_q <= floor_step_q;
        floor_step_q <= floor_step2_q;
        floor_step2_q <= floor_step2_q + 12'd1;
      end
    end
  end

  // V - H and the two values above it, for the windows
  assign v_floor = floor_q;
  assign v_floor_step = floor_step_q;
  assign v_floor_step2 = floor_step2_q;
  assign v_advance = advance;

  // stale sweep
  assign sweep_floor = v_q - SWEEP_LAG;
  assign sweep_fire = tag_lower(last_q[sweep_source_q], sweep_floor) && !(s1_valid_q && s1_source_q == sweep_source_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_source_q <= 4'd0;
    end else begin
      sweep_source_q <= sweep_source_q + 4'd1;
    end
  end

  // last tag of the request in the input register, and its distance above V
  // the last tag comes from the table, or from the sweep or the tag stage when
  // they write that source at the same edge
  assign burst_count = {1'b0, head.burst} + 4'd1;
  assign head_increment = {3'd0, increment[head.source]} * {5'd0, burst_count};
  assign table_last = last_q[head.source];
  assign chain_select = s1_valid_q && s1_source_q == head.source;
  assign sweep_select = sweep_fire && sweep_source_q == head.source;

  // the distance is taken against V as it will be in the tag stage
  always_comb begin
    if (chain_select) begin
      head_last = finish_tag;
      head_above = finish_above - {11'd0, advance};
    end else if (sweep_select) begin
      head_last = sweep_floor;
      head_above = 12'd0 - SWEEP_LAG - {11'd0, advance};
    end else begin
      head_last = table_last;
      head_above = table_last - v_q - {11'd0, advance};
    end
  end

  // tag stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= take_request;
    end
  end

  clock_gate u_s1_gate (
      .clk(clk),
      .enable(take_request),
      .test_enable(scan_en),
      .gclk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_source_q <= head.source;
    s1_bank_q <= head.bank;
    s1_row_q <= head.row;
    s1_col_q <= head.col;
    s1_write_q <= head.op == OP_WRITE;
    s1_burst_q <= head.burst;
    s1_req_tag_q <= head.req_tag;
    s1_increment_q <= head_increment;
    s1_increment_lead_q <= {3'd0, head_increment} - LEAD;
    s1_last_q <= head_last;
    s1_above_q <= head_above;
  end

  // finish tag: min(max(last, V) + increment, V + LEAD) in wrap order
  assign above_sum = s1_above_q + {3'd0, s1_increment_q};
  assign excess = s1_above_q + s1_increment_lead_q;
  assign last_lower = s1_above_q[11];
  assign v_sum = v_q + {3'd0, s1_increment_q};
  assign last_sum = s1_last_q + {3'd0, s1_increment_q};
  assign lead_limit = v_q + LEAD;

  always_comb begin
    if (last_lower) begin
      finish_tag = v_sum;
      finish_above = {3'd0, s1_increment_q};
    end else if (excess[11]) begin
      finish_tag = last_sum;
      finish_above = above_sum;
    end else begin
      finish_tag = lead_limit;
      finish_above = LEAD;
    end
  end

  // last tag table, the tag wins over the sweep
  // row gates also open in reset, as in the configuration registers
  for (genvar s = 0; s < SOURCES; s++) begin : g_last
    logic tag_write;
    logic sweep_write;
    logic row_clk;
    logic [11:0] value_q;

    assign tag_write = s1_valid_q && s1_source_q == 4'(s);
    assign sweep_write = sweep_fire && sweep_source_q == 4'(s);

    clock_gate u_row_gate (
        .clk(clk),
        .enable(tag_write | sweep_write | !rst_n),
        .test_enable(scan_en),
        .gclk(row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= 12'd0;
      end else begin
        value_q <= tag_write ? finish_tag : sweep_floor;
      end
    end

    assign last_q[s] = value_q;
  end

  // enqueue stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enq_valid_q <= 1'b0;
      enq_select_q <= '0;
    end else begin
      enq_valid_q <= s1_valid_q;
      enq_select_q <= s1_valid_q ? 16'(1) << s1_bank_q : '0;
    end
  end

  clock_gate u_s2_gate (
      .clk(clk),
      .enable(s1_valid_q),
      .test_enable(scan_en),
      .gclk(s2_clk)
  );

  assign enq_word_next = {finish_tag, s1_source_q, s1_row_q, s1_col_q, s1_write_q, s1_burst_q, s1_req_tag_q};

  // one copy of the word for each SRAM column (banks 0-3, 4-7, 8-11, 12-15),
  // so that the enqueue bus to the tiles never spans the die in one cycle
  always_ff @(posedge s2_clk) begin
    enq_word_q <= enq_word_next;
    enq_word_column_q <= {4{enq_word_next}};
  end

  assign enq_word = enq_word_q;
  assign enq_word_column = enq_word_column_q;
  assign enq_select = enq_select_q;
  assign busy = s1_valid_q | enq_valid_q;

endmodule
