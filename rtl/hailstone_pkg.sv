package hailstone_pkg;

  localparam int BANKS = 16;
  localparam int SOURCES = 16;

  // tag arithmetic is modulo 4096
  localparam logic [11:0] LEAD = 12'd768;
  localparam logic [11:0] STALE_LAG = 12'd256;
  localparam logic [11:0] SWEEP_LAG = 12'd1024;

  localparam logic [2:0] CREDITS = 3'd4;

  // request opcodes
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_CFG_WRITE = 2'd2;
  localparam logic [1:0] OP_CFG_READ = 2'd3;

  // configuration addresses
  localparam logic [5:0] ADDR_V_PRESCALE = 6'h10;
  localparam logic [5:0] ADDR_T_BURST = 6'h18;
  localparam logic [5:0] ADDR_STS_CTRL = 6'h19;
  localparam logic [5:0] ADDR_QUEUE_FULL = 6'h1A;
  localparam logic [5:0] ADDR_BIST_STATUS = 6'h1B;
  localparam logic [5:0] ADDR_VERSION = 6'h1F;
  localparam logic [15:0] VERSION = 16'h5C02;
  localparam logic [31:0] IDCODE_BASE = 32'h2A5C_0001;

  // bits 5:4 of VERSION and 13:12 of IDCODE: log2 of the queue depth over 64
  function automatic logic [1:0] depth_code(input int depth);
    return 2'($clog2(depth) - 6);
  endfunction

  // status word kinds
  localparam logic [1:0] STS_READBACK = 2'b01;
  localparam logic [1:0] STS_QUEUE_FULL = 2'b10;

  // request as held in the input register
  typedef struct packed {
    logic [1:0] op;
    logic [3:0] source;
    logic [3:0] bank;
    logic [15:0] row;
    logic [9:0] col;
    logic [2:0] burst;
    logic [7:0] req_tag;
  } west_word_t;

  // request as queued, 54 bits of the 64-bit SRAM word
  typedef struct packed {
    logic [11:0] tag;
    logic [3:0] source;
    logic [15:0] row;
    logic [9:0] col;
    logic write;
    logic [2:0] burst;
    logic [7:0] req_tag;
  } request_word_t;

  localparam int WORD_BITS = 54;

  // command as held in the east buffer
  typedef struct packed {
    logic [3:0] bank;
    logic [15:0] row;
    logic [9:0] col;
    logic write;
    logic activate;
    logic [2:0] burst;
    logic [3:0] source;
    logic [7:0] req_tag;
  } command_word_t;

  typedef struct packed {
    logic [5:0] t_act;
    logic [5:0] t_rd_pre;
    logic [5:0] t_wr_pre;
    logic [5:0] t_rd_rd;
    logic [5:0] t_rd_wr;
    logic [5:0] t_wr_rd;
    logic [5:0] t_wr_wr;
    logic [2:0] t_burst;
  } timing_cfg_t;

  // a is lower than b across the wrap
  function automatic logic tag_lower(input logic [11:0] a, input logic [11:0] b);
    logic [11:0] difference;
    difference = a - b;
    return difference[11];
  endfunction

endpackage
