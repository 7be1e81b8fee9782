module jtag_tap
  import hailstone_pkg::*;
#(
    parameter int QUEUE_DEPTH = 64
) (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        mbist_start,
    input  logic        mbist_done,
    input  logic [15:0] mbist_fail
);

  // state codes as listed in IEEE 1149.1
  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_IDLE         = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST = 4'b1000;
  localparam logic [31:0] IDCODE_VALUE = IDCODE_BASE | {18'd0, depth_code(QUEUE_DEPTH), 12'd0};

  tap_state_t state_q;
  tap_state_t state_next;
  logic [3:0] ir_shift_q;
  logic [3:0] instruction_q;
  logic [31:0] dr_shift_q;
  logic bypass_q;
  logic start_q;
  logic tdo_q;
  logic done_sync;
  logic idcode_selected;
  logic mbist_selected;
  logic bypass_selected;
  logic shifting;
  logic shift_out;
  logic [17:0] mbist_capture;

  // controller
  always_comb begin
    unique case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_IDLE;
      RUN_IDLE:         state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // updates take the falling edge inside Update-IR, Update-DR and
  // Test-Logic-Reset, as IEEE 1149.1 requires, so they also happen when tck
  // stops low in that state
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_q <= IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      instruction_q <= IDCODE;
    end else if (state_q == UPDATE_IR) begin
      instruction_q <= ir_shift_q;
    end
  end

  assign idcode_selected = instruction_q == IDCODE;
  assign mbist_selected = instruction_q == MBIST;
  assign bypass_selected = !idcode_selected && !mbist_selected;

  // done is synchronized into tck, and the flags are captured only while it is high
  sync_2ff #(
      .RESET_VALUE(1'b0)
  ) u_done_sync (
      .clk  (tck),
      .rst_n(trst_n),
      .d    (mbist_done),
      .q    (done_sync)
  );

  assign mbist_capture = {done_sync ? mbist_fail : 16'h0000, done_sync, start_q};

  // data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift_q <= '0;
      bypass_q <= 1'b0;
    end else if (state_q == CAPTURE_DR) begin
      bypass_q <= 1'b0;
      if (idcode_selected) begin
        dr_shift_q <= IDCODE_VALUE;
      end else if (mbist_selected) begin
        dr_shift_q[17:0] <= mbist_capture;
      end
    end else if (state_q == SHIFT_DR) begin
      bypass_q <= tdi;
      if (idcode_selected) begin
        dr_shift_q <= {tdi, dr_shift_q[31:1]};
      end else if (mbist_selected) begin
        dr_shift_q[17:0] <= {tdi, dr_shift_q[17:1]};
      end
    end
  end

  // start bit
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      start_q <= 1'b0;
    end else if (state_q == UPDATE_DR && mbist_selected) begin
      start_q <= dr_shift_q[0];
    end
  end

  assign mbist_start = start_q;

  // serial output on the falling edge
  assign shifting = state_q == SHIFT_IR || state_q == SHIFT_DR;

  always_comb begin
    if (state_q == SHIFT_IR) begin
      shift_out = ir_shift_q[0];
    end else if (bypass_selected) begin
      shift_out = bypass_q;
    end else begin
      shift_out = dr_shift_q[0];
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else begin
      tdo_q <= shifting && shift_out;
    end
  end

  assign tdo = tdo_q;

endmodule
