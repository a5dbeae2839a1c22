package hds_pkg;

  // sizing
  localparam int GROUP_WINDOW = 2;

  // sample and profile
  localparam int SMP_W = 16;
  localparam int BIN_W = 9;
  localparam int POS_W = 12;

  // runs and objects
  localparam int SUM_W = 20;
  localparam int EXT_W = 12;
  localparam int ID_W = 8;
  localparam int OBJECTS = 256;
  localparam int RUN_MAX_SETS = 1024;
  localparam int RUN_FIFO_DEPTH = 16;
  localparam int STORE_HALF = 256;
  localparam int ALIAS_ENTRIES = 16;

  // outputs
  localparam int DFCT_FIFO_DEPTH = 8;
  localparam int HAZE_FIFO_DEPTH = 8;

  // clear sweep: drain cycles, then one write per bin
  localparam int SWEEP_DRAIN = 4;
  localparam int SWEEP_CYCLES = SWEEP_DRAIN + 512;
  localparam int LEARN_SHIFT = 2;

  // lfsr seeds of the filter dither, one per channel
  localparam logic [15:0] DITHER_SEED [4] = '{16'h1D2B, 16'h3A5C, 16'h4E71, 16'h6B93};
  localparam logic [15:0] DITHER_TAPS = 16'hB400;

  // status index of an access
  localparam int STAT_STATUS = 0;
  localparam int STAT_SETS = 1;
  localparam int STAT_OVF_RUNFIFO = 2;
  localparam int STAT_OVF_WINDOW = 3;
  localparam int STAT_OVF_ALIAS = 4;
  localparam int STAT_OVF_IDS = 5;
  localparam int STAT_OVF_STORE = 6;
  localparam int STAT_OVF_DFCT = 7;
  localparam int STAT_OVF_HAZE = 8;
  localparam int STAT_COUNT = 9;

  // configuration, as held on both sides of the crossing
  typedef struct packed {
    logic [3:0][15:0] minres;
    logic [3:0][7:0] k;
    logic [1:0] refch;
    logic [3:0] mask;
    logic [3:0] shift;
    logic clear;
    logic enable;
  } cfg_t;

  localparam cfg_t CFG_DEFAULT = '{minres: '0, k: {4{8'h40}}, refch: 2'd0, mask: 4'hF, shift: 4'd6, clear: 1'b0, enable: 1'b0};

  // per-set control broadcast by the sequencer, aligned with stage E1
  typedef struct packed {
    logic take;
    logic first;
    logic learn;
    logic [BIN_W-1:0] bin;
    logic [3:0] shift;
    logic sweep;
    logic sweep_write;
    logic [BIN_W-1:0] sweep_addr;
  } ctl_t;

  // run fifo entry; marker set means a track ends after this entry
  typedef struct packed {
    logic is_run;
    logic marker;
    logic cont;
    logic [POS_W-1:0] start;
    logic [POS_W-1:0] stop;
    logic [3:0][SUM_W-1:0] sum;
    logic [EXT_W-1:0] peak;
  } run_t;

  // object slice operations
  typedef enum logic [2:0] {
    OP_NONE = 3'd0,
    OP_NEW = 3'd1,
    OP_ADD = 3'd2,
    OP_FOLD_READ = 3'd3,
    OP_FOLD_ADD = 3'd4,
    OP_CLOSE = 3'd5
  } obj_op_e;

  typedef struct packed {
    obj_op_e op;
    logic [ID_W-1:0] id;
  } obj_cmd_t;

  // memory self-test: macro numbers, register queries and the broadcast operation
  localparam int BIST_MACROS = 10;
  localparam int MACRO_STORE = 4;
  localparam int MACRO_SLICE0 = 5;
  localparam int MACRO_TABLE = 9;

  typedef enum logic [1:0] {
    QUERY_NONE = 2'd0,
    QUERY_FLAGS = 2'd1,
    QUERY_MASK = 2'd2,
    QUERY_ADDR = 2'd3
  } bist_query_e;

  typedef struct packed {
    logic hold;
    logic enable;
    logic read;
    logic write;
    logic clear;
    bist_query_e query;
    logic [3:0] query_macro;
    logic [8:0] addr;
    logic [1:0] pattern;
    logic [BIST_MACROS-1:0] inject;
  } bist_op_t;

endpackage
