module cfg_regs
  import hailstone_pkg::*;
#(
    parameter int QUEUE_DEPTH = 64
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               cfg_write,
    input  logic               cfg_read,
    input  logic               head_read_waiting,
    input  logic [5:0]         address,
    input  logic [7:0]         write_data,
    input  logic [7:0]         read_tag,
    input  logic [15:0]        queue_full,
    input  logic               bist_done,
    input  logic [15:0]        bist_fail,
    output logic [15:0][5:0]   increment,
    output logic [7:0]         v_prescale_next,
    output timing_cfg_t        timing,
    output logic               status_busy,
    output logic               sts_valid,
    input  logic               sts_ready,
    output logic [31:0]        sts_data
);

  localparam logic [6:0][5:0] TIMER_RESET = {6'd2, 6'd4, 6'd3, 6'd2, 6'd6, 6'd2, 6'd7};

  logic [25:0] write_select;
  logic [6:0][5:0] timer_q;
  logic [7:0] prescale_q;
  logic [2:0] burst_gap_q;
  logic sts_ctrl_q;
  logic pending_q;
  logic [5:0] pending_address_q;
  logic [7:0] pending_tag_q;
  logic [15:0] read_value;
  logic [15:0] last_sent_q;
  logic flags_changed;
  logic status_free;
  logic load_readback;
  logic load_flags;
  logic sts_valid_q;
  logic [31:0] sts_data_q;
  logic prescale_clk;
  logic burst_clk;
  logic sts_ctrl_clk;
  logic pending_clk;
  logic sts_clk;

  // write decode
  assign write_select = (cfg_write && !address[5]) ? 26'd1 << address[4:0] : 26'd0;

  // gates of registers with a reset value also open while reset is low, so
  // that a simulation which starts in reset gives them an edge to reset on

  // increments
  for (genvar s = 0; s < SOURCES; s++) begin : g_increment
    logic reg_clk;
    logic [5:0] value_q;

    clock_gate u_gate (
        .clk(clk),
        .enable(write_select[s] | !rst_n),
        .test_enable(scan_en),
        .gclk(reg_clk)
    );

    always_ff @(posedge reg_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= 6'd16;
      end else begin
        value_q <= write_data[5:0];
      end
    end

    assign increment[s] = value_q;
  end

  // timer reloads, 0x11 to 0x17
  for (genvar t = 0; t < 7; t++) begin : g_timer
    logic reg_clk;
    logic [5:0] value_q;

    clock_gate u_gate (
        .clk(clk),
        .enable(write_select[17+t] | !rst_n),
        .test_enable(scan_en),
        .gclk(reg_clk)
    );

    always_ff @(posedge reg_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= TIMER_RESET[t];
      end else begin
        value_q <= write_data[5:0];
      end
    end

    assign timer_q[t] = value_q;
  end

  clock_gate u_prescale_gate (
      .clk(clk),
      .enable(write_select[16] | !rst_n),
      .test_enable(scan_en),
      .gclk(prescale_clk)
  );

  always_ff @(posedge prescale_clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale_q <= 8'd0;
    end else begin
      prescale_q <= write_data[7:0];
    end
  end

  clock_gate u_burst_gate (
      .clk(clk),
      .enable(write_select[24] | !rst_n),
      .test_enable(scan_en),
      .gclk(burst_clk)
  );

  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_gap_q <= 3'd2;
    end else begin
      burst_gap_q <= write_data[2:0];
    end
  end

  clock_gate u_sts_ctrl_gate (
      .clk(clk),
      .enable(write_select[25] | !rst_n),
      .test_enable(scan_en),
      .gclk(sts_ctrl_clk)
  );

  always_ff @(posedge sts_ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_ctrl_q <= 1'b1;
    end else begin
      sts_ctrl_q <= write_data[0];
    end
  end

  assign v_prescale_next = write_select[16] ? write_data[7:0] : prescale_q;
  assign timing = {timer_q[0], timer_q[1], timer_q[2], timer_q[3], timer_q[4], timer_q[5], timer_q[6], burst_gap_q};

  // read-back, one cycle after the read leaves the input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= cfg_read;
    end
  end

  clock_gate u_pending_gate (
      .clk(clk),
      .enable(cfg_read),
      .test_enable(scan_en),
      .gclk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_address_q <= address;
    pending_tag_q <= read_tag;
  end

  always_comb begin
    read_value = 16'd0;
    if (pending_address_q[5:4] == 2'b00) begin
      read_value = {10'd0, increment[pending_address_q[3:0]]};
    end else begin
      case (pending_address_q)
        ADDR_V_PRESCALE: read_value = {8'd0, prescale_q};
        6'h11: read_value = {10'd0, timer_q[0]};
        6'h12: read_value = {10'd0, timer_q[1]};
        6'h13: read_value = {10'd0, timer_q[2]};
        6'h14: read_value = {10'd0, timer_q[3]};
        6'h15: read_value = {10'd0, timer_q[4]};
        6'h16: read_value = {10'd0, timer_q[5]};
        6'h17: read_value = {10'd0, timer_q[6]};
        ADDR_T_BURST: read_value = {13'd0, burst_gap_q};
        ADDR_STS_CTRL: read_value = {15'd0, sts_ctrl_q};
        ADDR_QUEUE_FULL: read_value = queue_full;
        // the memory test's outcome reads 0 until done, like the TAP's flags
        ADDR_BIST_STATUS: read_value = {14'd0, bist_done && bist_fail != 16'h0000, bist_done};
        ADDR_VERSION: read_value = VERSION | {10'd0, depth_code(QUEUE_DEPTH), 4'd0};
        default: read_value = 16'd0;
      endcase
    end
  end

  // status register
  // a read in the input register or in flight blocks queue-full words, so it
  // always finds the status register free one cycle after it leaves
  assign flags_changed = sts_ctrl_q && queue_full != last_sent_q;
  assign status_free = !sts_valid_q || sts_ready;
  assign load_readback = pending_q;
  assign load_flags = flags_changed && status_free && !pending_q && !head_read_waiting;
  assign status_busy = sts_valid_q | pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_valid_q <= 1'b0;
      last_sent_q <= 16'd0;
    end else begin
      sts_valid_q <= load_readback || load_flags || (sts_valid_q && !sts_ready);
      if (load_flags) begin
        last_sent_q <= queue_full;
      end
    end
  end

  clock_gate u_sts_gate (
      .clk(clk),
      .enable(load_readback | load_flags),
      .test_enable(scan_en),
      .gclk(sts_clk)
  );

  always_ff @(posedge sts_clk) begin
    if (load_readback) begin
      sts_data_q <= {STS_READBACK, pending_tag_q, pending_address_q, read_value};
    end else begin
      sts_data_q <= {STS_QUEUE_FULL, 14'd0, queue_full};
    end
  end

  assign sts_valid = sts_valid_q;
  assign sts_data = sts_data_q;

  // checks
  a_status_taken: assert property (@(posedge clk) disable iff (!rst_n) !(load_readback && sts_valid_q));

endmodule
