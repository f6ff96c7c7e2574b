package prm_pkg;

  // sizing
  localparam int ROT_COEF_W = 16;
  localparam int LYR_CREDITS = 12;
  localparam int NUM_CARRIERS = 6;
  localparam int NUM_RE = 1200;

  // reserved-position classes
  localparam logic [2:0] CLASS_DATA = 3'd0;
  localparam logic [2:0] CLASS_CRS0 = 3'd1;
  localparam logic [2:0] CLASS_CRS1 = 3'd2;
  localparam logic [2:0] CLASS_MBSFN_RS = 3'd3;
  localparam logic [2:0] CLASS_SYNC = 3'd4;
  localparam logic [2:0] CLASS_PBCH = 3'd5;

  // precoding modes
  localparam logic MODE_SFBC = 1'b0;
  localparam logic MODE_CDD = 1'b1;

  // reference symbol amplitude, 1/sqrt(2) of 2^13
  localparam logic signed [15:0] RS_AMP = 16'sd5793;

  // symbol tags, as in TUSER bits 8:0
  typedef struct packed {
    logic mbsfn;
    logic [3:0] subframe;
    logic [3:0] symbol;
  } tags_t;

  // one carrier's committed configuration
  typedef struct packed {
    logic mode;
    logic [7:0] mbsfn_id;
    logic [8:0] cell_id;
    logic [15:0] step0;
    logic [15:0] step1;
    logic [15:0] gain0;
    logic [15:0] gain1;
  } carrier_cfg_t;

  // start record of one symbol on the lane's sym_ port
  typedef struct packed {
    tags_t tags;
    carrier_cfg_t cfg;
  } sym_record_t;

  localparam int TAGS_W = $bits(tags_t);
  localparam int CFG_W = $bits(carrier_cfg_t);
  localparam int SYM_W = $bits(sym_record_t);

endpackage
