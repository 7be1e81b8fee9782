module mbist_ctrl #(
    parameter int ADDRESS_BITS = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        queues_empty,
    output logic        hold_requests,
    output logic        done,
    input  logic [15:0] fail_in,
    output logic [15:0] fail,
    output logic        bist_enable,
    output logic        bist_mem_enable,
    output logic        bist_write,
    output logic        bist_read,
    output logic [ADDRESS_BITS-1:0] bist_address,
    output logic        bist_data,
    output logic        bist_compare,
    output logic        bist_expect,
    output logic        bist_clear
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    SETTLE_IN,
    MARCH,
    SETTLE_OUT,
    LEAVE
  } state_t;

  state_t state_q;
  state_t state_next;
  logic [1:0] wait_count_q;
  logic wait_over;
  logic start_last_q;
  logic start_rise;
  logic finish;
  logic [2:0] element_q;
  logic second_op_q;
  logic [2:0] element_next;
  logic second_op_next;
  logic [ADDRESS_BITS-1:0] address_next;
  logic paired;
  logic descending;
  logic address_last;
  logic address_done;
  logic march_over;
  logic issue_next;
  logic write_next;
  logic hold_q;
  logic done_q;
  logic [15:0] fail_q;
  logic bist_enable_q;
  logic mem_enable_q;
  logic write_q;
  logic read_q;
  logic [ADDRESS_BITS-1:0] address_q;
  logic data_q;
  logic expect_q;
  logic clear_q;

  // start detection
  // start_last_q resets to 1 to avoid taking a start bit that stays high
  // through either reset as a rise
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_last_q <= 1'b1;
    end else begin
      start_last_q <= start;
    end
  end

  assign start_rise = start && !start_last_q;

  // sequence
  assign wait_over = wait_count_q == 2'd3;

  always_comb begin
    state_next = state_q;
    unique case (state_q)
      IDLE:       if (start_rise) state_next = DRAIN;
      DRAIN:      if (wait_over && queues_empty) state_next = ENTER;
      ENTER:      if (wait_over) state_next = SETTLE_IN;
      SETTLE_IN:  if (wait_over) state_next = MARCH;
      MARCH:      if (march_over) state_next = SETTLE_OUT;
      SETTLE_OUT: if (wait_over) state_next = LEAVE;
      LEAVE:      if (wait_over) state_next = IDLE;
      default:    state_next = IDLE;
    endcase
  end

  assign finish = state_q == LEAVE && wait_over;

  // every wait state lasts at least four cycles. In DRAIN this lets a request
  // accepted just before req_ready falls reach the queues before
  // queues_empty is trusted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      wait_count_q <= 2'd0;
    end else begin
      state_q <= state_next;
      if (state_next != state_q) begin
        wait_count_q <= 2'd0;
      end else if (!wait_over) begin
        wait_count_q <= wait_count_q + 2'd1;
      end
    end
  end

  // march elements: w0, r0 w1, r1 w0, down r0 w1, down r1 w0, r0
  assign paired = element_q != 3'd0 && element_q != 3'd5;
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign address_last = descending ? address_q == '0 : address_q == '1;
  assign address_done = !paired || second_op_q;
  assign march_over = address_done && address_last && element_q == 3'd5;

  always_comb begin
    element_next = 3'd0;
    second_op_next = 1'b0;
    address_next = '0;
    if (state_q == MARCH) begin
      element_next = element_q;
      address_next = address_q;
      if (!address_done) begin
        second_op_next = 1'b1;
      end else if (!address_last) begin
        address_next = descending ? address_q - ADDRESS_BITS'(1) : address_q + ADDRESS_BITS'(1);
      end else begin
        element_next = element_q + 3'd1;
        address_next = element_q == 3'd2 || element_q == 3'd3 ? '1 : '0;
      end
    end
  end

  assign issue_next = state_next == MARCH;
  assign write_next = element_next == 3'd0 || second_op_next;

  // broadcast to the collars
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_q <= 3'd0;
      second_op_q <= 1'b0;
      address_q <= '0;
      mem_enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      data_q <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      element_q <= element_next;
      second_op_q <= second_op_next;
      address_q <= address_next;
      mem_enable_q <= issue_next;
      write_q <= issue_next && write_next;
      read_q <= issue_next && !write_next;
      data_q <= element_next == 3'd1 || element_next == 3'd3;
      expect_q <= element_next == 3'd2 || element_next == 3'd4;
    end
  end

  // test port select
  // the macro allows no access in the cycle before or after A_BIST_EN
  // changes, so the select moves only inside four idle cycles each side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_q <= 1'b0;
    end else if (state_q == ENTER && wait_over) begin
      bist_enable_q <= 1'b1;
    end else if (state_q == SETTLE_OUT && wait_over) begin
      bist_enable_q <= 1'b0;
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      done_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      hold_q <= state_next != IDLE;
      clear_q <= state_q == IDLE && start_rise;
      if (state_q == IDLE && start_rise) begin
        done_q <= 1'b0;
      end else if (finish) begin
        done_q <= 1'b1;
      end
    end
  end

  // The fail flags have no reset and change only as done rises. The TAP's
  // synchronized done stays high for up to two tck edges after done falls,
  // at a core reset too, and the flags must hold still while it does. Both
  // readers gate them with done.
  always_ff @(posedge clk) begin
    if (finish) begin
      fail_q <= fail_in;
    end
  end

  assign hold_requests = hold_q;
  assign done = done_q;
  assign fail = fail_q;
  assign bist_enable = bist_enable_q;
  assign bist_mem_enable = mem_enable_q;
  assign bist_write = write_q;
  assign bist_read = read_q;
  assign bist_address = address_q;
  assign bist_data = data_q;
  assign bist_compare = read_q;
  assign bist_expect = expect_q;
  assign bist_clear = clear_q;

  // checks
  a_access_in_test: assert property (@(posedge clk) disable iff (!rst_n)
    bist_mem_enable |-> bist_enable && hold_requests);

  // The select stays put for four cycles before and after any cycle in which
  // a queue holds a request or the test port is used. A functional SRAM
  // access needs a queue that held a request a cycle earlier, and the collars
  // copy the select a cycle later, so each macro sees four idle cycles on
  // each side of a change.
  a_select_idle_margin: assert property (@(posedge clk) disable iff (!rst_n)
    (mem_enable_q || !queues_empty || $past(mem_enable_q || !queues_empty, 4)) |->
      bist_enable_q == $past(bist_enable_q, 1) && bist_enable_q == $past(bist_enable_q, 2)
      && bist_enable_q == $past(bist_enable_q, 3) && bist_enable_q == $past(bist_enable_q, 4));

endmodule
