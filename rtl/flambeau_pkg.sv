package flambeau_pkg;

  // sizes
  localparam int LANES = 16;
  localparam int HEAD_DIM = 64;

  // stream and token widths
  localparam int BEAT_W = 256;
  localparam int TOKEN_W = 512;

  // store geometry
  localparam int BANKS = 4;
  localparam int BANK_W = 128;
  localparam int ADDR_W = 8;
  localparam int KEYS_W = 9;

  // macros of a K or V store
  // The memory derivative builds each store from two 256-bit words, each of which holds two banks.
`ifdef FLAMBEAU_KV256
  localparam int STORE_MACROS = 2;
`else
  localparam int STORE_MACROS = BANKS;
`endif

  // arithmetic widths
  localparam int SCORE_W = 22;
  localparam int ACC_W = 24;
  localparam int PROB_W = 8;
  localparam int BF16_W = 16;
  localparam int FP32_W = 32;

  // beat kinds on s_axis_tuser
  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_QUERY = 2'd1;
  localparam logic [1:0] KIND_KEY = 2'd2;
  localparam logic [1:0] KIND_VALUE = 2'd3;

endpackage
