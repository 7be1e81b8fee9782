module hailstone_sched
  import hailstone_pkg::*;
#(
    parameter int WINDOW_DEPTH = 1,
    parameter int QUEUE_DEPTH = 64
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        req_valid,
    output logic        req_ready,
    input  logic [1:0]  req_op,
    input  logic [3:0]  req_source,
    input  logic        req_rank,
    input  logic [2:0]  req_bank,
    input  logic [15:0] req_row,
    input  logic [9:0]  req_col,
    input  logic [2:0]  req_burst,
    input  logic [7:0]  req_tag,
    output logic        cmd_valid,
    input  logic        cmd_ready,
    output logic        cmd_rank,
    output logic [2:0]  cmd_bank,
    output logic [15:0] cmd_row,
    output logic [9:0]  cmd_col,
    output logic        cmd_write,
    output logic        cmd_activate,
    output logic [2:0]  cmd_burst,
    output logic [3:0]  cmd_source,
    output logic [7:0]  cmd_tag,
    output logic        sts_valid,
    input  logic        sts_ready,
    output logic [31:0] sts_data,
    input  logic        tck,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    input  logic        trst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

  logic rst_n;
  west_word_t head;
  logic head_read_waiting;
  logic head_request;
  logic [15:0] queue_full;
  logic take_request;
  logic take_cfg_write;
  logic take_cfg_read;
  logic ingress_busy;
  logic tag_busy;
  logic status_busy;
  logic [15:0][5:0] increment;
  logic [7:0] v_prescale_next;
  timing_cfg_t timing;
  logic [11:0] v_floor;
  logic [11:0] v_floor_step;
  logic [11:0] v_floor_step2;
  logic v_advance;
  request_word_t enq_word;
  request_word_t [3:0] enq_word_column;
  logic [15:0] enq_select;
  logic [15:0] bank_full;
  logic [15:0] bank_almost_full;
  logic [15:0] bank_empty;
  logic [15:0] window_stale;
  logic [15:0] offer_valid;
  logic [15:0][11:0] offer_tag;
  logic [15:0] issued_last;
  logic [15:0] bank_free;
  logic [15:0] win;
  logic [15:0] issue;
  request_word_t [15:0] issued;
  logic [15:0] issued_miss;
  logic depart;
  logic [15:0] depart_bank;
  command_word_t cmd_word;
  logic mbist_start_tck;
  logic mbist_start;
  logic queues_empty;
  logic hold_requests;
  logic mbist_done;
  logic [15:0] mbist_fail;
  logic [15:0] sram_fail;
  logic bist_enable;
  logic bist_mem_enable;
  logic bist_write;
  logic bist_read;
  logic [$clog2(QUEUE_DEPTH)-1:0] bist_address;
  logic bist_data;
  logic bist_compare;
  logic bist_expect;
  logic bist_clear;

  // core reset
  reset_sync u_core_reset (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .rst_n_out(rst_n)
  );

  // request path
  req_ingress u_ingress (
      .clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .req_valid(req_valid),
      .req_ready(req_ready),
      .req_op(req_op),
      .req_source(req_source),
      .req_rank(req_rank),
      .req_bank(req_bank),
      .req_row(req_row),
      .req_col(req_col),
      .req_burst(req_burst),
      .req_tag(req_tag),
      .hold_requests(hold_requests),
      .bank_full(bank_full),
      .bank_almost_full(bank_almost_full),
      .status_busy(status_busy),
      .head(head),
      .head_read_waiting(head_read_waiting),
      .head_request(head_request),
      .take_request(take_request),
      .take_cfg_write(take_cfg_write),
      .take_cfg_read(take_cfg_read),
      .busy(ingress_busy)
  );

  tag_unit u_tag (
      .clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .take_request(take_request),
      .head(head),
      .increment(increment),
      .v_prescale_next(v_prescale_next),
      .window_stale(|window_stale),
      .v_floor(v_floor),
      .v_floor_step(v_floor_step),
      .v_floor_step2(v_floor_step2),
      .v_advance(v_advance),
      .enq_word(enq_word),
      .enq_word_column(enq_word_column),
      .enq_select(enq_select),
      .busy(tag_busy)
  );

  cfg_regs #(
      .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_cfg (
      .clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .cfg_write(take_cfg_write),
      .cfg_read(take_cfg_read),
      .head_read_waiting(head_read_waiting),
      .address(head.col[5:0]),
      .write_data(head.row[7:0]),
      .read_tag(head.req_tag),
      .queue_full(queue_full),
      .bist_done(mbist_done),
      .bist_fail(mbist_fail),
      .increment(increment),
      .v_prescale_next(v_prescale_next),
      .timing(timing),
      .status_busy(status_busy),
      .sts_valid(sts_valid),
      .sts_ready(sts_ready),
      .sts_data(sts_data)
  );

  // a queue counts from acceptance, so a request waiting in the input
  // register completes a bank that holds one entry less than its depth
  assign queue_full = bank_full | (bank_almost_full & (head_request ? 16'd1 << head.bank : 16'd0));

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [1:0] window_count;
    logic queued_after_pick;
    logic bypass_load;
    logic port_write;
    logic port_write_staged;
    logic port_read;
    logic [$clog2(QUEUE_DEPTH)-1:0] port_address;
    logic staging_load;
    request_word_t refill_word;
    logic refill_valid;
    logic refill_arrive;
    logic [15:0] open_row;
    logic row_valid;
    logic act_ready;
    logic pre_ready;
    logic rd_ready;
    logic wr_ready;
    logic offer_miss;
    logic [15:0] offer_row;
    logic offer_write;
    logic [2:0] offer_burst;

    bank_queue #(
        .WINDOW_DEPTH(WINDOW_DEPTH),
        .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_queue (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .accept(take_request && head.bank == 4'(b)),
        .pick(win[b]),
        .enq_valid(enq_select[b]),
        .window_count(window_count),
        .refill_arrive(refill_arrive),
        .full(bank_full[b]),
        .almost_full(bank_almost_full[b]),
        .empty(bank_empty[b]),
        .queued_after_pick(queued_after_pick),
        .bypass_load(bypass_load),
        .port_write(port_write),
        .port_write_staged(port_write_staged),
        .port_read(port_read),
        .port_address(port_address),
        .staging_load(staging_load)
    );

    // local reset stage, so that the central reset only reaches one flop pair per
    // tile; the tile leaves reset two cycles after the band, before any enqueue
    logic tile_rst_n;

    reset_sync u_tile_reset (
        .clk(core_clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_n_out(tile_rst_n)
    );

    bank_sram #(
        .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_sram (
        .clk(core_clk),
        .rst_n(tile_rst_n),
        .scan_en(scan_en),
        .port_write(port_write),
        .port_write_staged(port_write_staged),
        .port_read(port_read),
        .port_address(port_address),
        .staging_load(staging_load),
        .enq_word(enq_word_column[b / 4]),
        .refill_word(refill_word),
        .refill_valid(refill_valid),
        .refill_arrive(refill_arrive),
        .hold_requests(hold_requests),
        .bist_enable(bist_enable),
        .bist_mem_enable(bist_mem_enable),
        .bist_write(bist_write),
        .bist_read(bist_read),
        .bist_address(bist_address),
        .bist_data(bist_data),
        .bist_compare(bist_compare),
        .bist_expect(bist_expect),
        .bist_clear(bist_clear),
        .bist_fail(sram_fail[b])
    );

    cand_window #(
        .WINDOW_DEPTH(WINDOW_DEPTH)
    ) u_window (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .bypass_load(bypass_load),
        .bypass_word(enq_word),
        .refill_valid(refill_valid),
        .refill_word(refill_word),
        .pick(win[b]),
        .queued_after_pick(queued_after_pick),
        .v_floor(v_floor),
        .v_floor_step(v_floor_step),
        .v_floor_step2(v_floor_step2),
        .v_advance(v_advance),
        .open_row(open_row),
        .row_valid(row_valid),
        .act_ready(act_ready),
        .pre_ready(pre_ready),
        .rd_ready(rd_ready),
        .wr_ready(wr_ready),
        .count(window_count),
        .stale(window_stale[b]),
        .offer_valid(offer_valid[b]),
        .offer_tag(offer_tag[b]),
        .offer_miss(offer_miss),
        .offer_row(offer_row),
        .offer_write(offer_write),
        .offer_burst(offer_burst),
        .issued(issued[b]),
        .issued_miss(issued_miss[b])
    );

    bank_timing u_timing (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .pick(win[b]),
        .depart(depart_bank[b]),
        .pick_write(offer_write),
        .pick_miss(offer_miss),
        .pick_burst(offer_burst),
        .pick_row(offer_row),
        .timing(timing),
        .open_row(open_row),
        .row_valid(row_valid),
        .act_ready(act_ready),
        .pre_ready(pre_ready),
        .rd_ready(rd_ready),
        .wr_ready(wr_ready),
        .issued_last(issued_last[b]),
        .bank_free(bank_free[b])
    );
  end

  // pick and command path
  pick_tree u_pick (
      .clk(core_clk),
      .rst_n(rst_n),
      .offer_valid(offer_valid),
      .offer_tag(offer_tag),
      .issued_last(issued_last),
      .bank_free(bank_free),
      .depart(depart),
      .win(win),
      .issue_q(issue)
  );

  cmd_egress u_egress (
      .clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .issue(issue),
      .issued(issued),
      .issued_miss(issued_miss),
      .cmd_valid(cmd_valid),
      .cmd_ready(cmd_ready),
      .cmd_word(cmd_word),
      .depart(depart),
      .depart_bank(depart_bank)
  );

  assign cmd_rank = cmd_word.bank[3];
  assign cmd_bank = cmd_word.bank[2:0];
  assign cmd_row = cmd_word.row;
  assign cmd_col = cmd_word.col;
  assign cmd_write = cmd_word.write;
  assign cmd_activate = cmd_word.activate;
  assign cmd_burst = cmd_word.burst;
  assign cmd_source = cmd_word.source;
  assign cmd_tag = cmd_word.req_tag;

  // memory test
  assign queues_empty = &bank_empty && !ingress_busy && !tag_busy;

  jtag_tap #(
      .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_tap (
      .tck(tck),
      .trst_n(trst_n),
      .tms(tms),
      .tdi(tdi),
      .tdo(tdo),
      .mbist_start(mbist_start_tck),
      .mbist_done(mbist_done),
      .mbist_fail(mbist_fail)
  );

  sync_2ff #(
      .RESET_VALUE(1'b1)
  ) u_start_sync (
      .clk(core_clk),
      .rst_n(rst_n),
      .d(mbist_start_tck),
      .q(mbist_start)
  );

  mbist_ctrl #(
      .ADDRESS_BITS($clog2(QUEUE_DEPTH))
  ) u_mbist (
      .clk(core_clk),
      .rst_n(rst_n),
      .start(mbist_start),
      .queues_empty(queues_empty),
      .hold_requests(hold_requests),
      .done(mbist_done),
      .fail_in(sram_fail),
      .fail(mbist_fail),
      .bist_enable(bist_enable),
      .bist_mem_enable(bist_mem_enable),
      .bist_write(bist_write),
      .bist_read(bist_read),
      .bist_address(bist_address),
      .bist_data(bist_data),
      .bist_compare(bist_compare),
      .bist_expect(bist_expect),
      .bist_clear(bist_clear)
  );

  // scan chains are stitched in the layout
  assign scan_out = 9'd0;

endmodule
