module hailstone_sched_q256 (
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

  hailstone_sched #(
      .QUEUE_DEPTH(256)
  ) u_sched (.*);

endmodule
