package prm_tb_pkg;

  import prm_pkg::*;

  // one beat waiting in a carrier queue of the driver
  typedef struct packed {
    int beat;
    int sym;
    int rank;
    logic [2:0] dest;
    logic [9:0] user;
    logic last;
    logic timed;
  } beat_t;

  // one symbol expected on a grid stream
  // beats is the count that the symbol closed with, -1 while it is open
  typedef struct packed {
    int sym;
    int beats;
    logic check_data;
    logic timed;
  } expect_t;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BAD_DEST = 12'h00C;
  localparam logic [11:0] ADDR_REVISION = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h5052_4D31;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0000;
  localparam logic [31:0] CFG_MASK = 32'h01FF_01FF;
  localparam logic [31:0] GAIN_RESET = 32'h4000_4000;

  localparam int REG_CFG = 0;
  localparam int REG_STEP = 1;
  localparam int REG_GAIN = 2;
  localparam int REG_SHORT = 3;
  localparam int REG_LONG = 4;
  localparam int REG_DROP = 5;

  function automatic logic [11:0] carrier_addr(int carrier, int register);
    return 12'h100 + 12'(carrier * 32) + 12'(register * 4);
  endfunction

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int subcarrier(int k);
    return (k < 600) ? k - 600 : k - 599;
  endfunction

  function automatic int tag_symbol(logic [8:0] tags);
    return int'(tags[3:0]);
  endfunction

  function automatic int tag_subframe(logic [8:0] tags);
    return int'(tags[7:4]);
  endfunction

  function automatic logic [2:0] re_class(logic [31:0] cfg, logic [8:0] tags, int k);
    int sym;
    int sf;
    int v_shift;
    int l;
    int v0;
    int v1;
    sym = tag_symbol(tags);
    sf = tag_subframe(tags);
    v_shift = int'(cfg[8:0]) % 6;

    if (tags[8] && sym >= 2) begin
      if ((sym == 2 || sym == 10) && k % 2 == 0) return CLASS_MBSFN_RS;
      if (sym == 6 && k % 2 == 1) return CLASS_MBSFN_RS;
      return CLASS_DATA;
    end

    if (sym == 0 || (!tags[8] && (sym == 4 || sym == 7 || sym == 11))) begin
      l = sym % 7;
      v0 = (l == 0) ? 0 : 3;
      v1 = (l == 0) ? 3 : 0;
      if (k % 6 == (v0 + v_shift) % 6) return CLASS_CRS0;
      if (k % 6 == (v1 + v_shift) % 6) return CLASS_CRS1;
    end

    if ((sf == 0 || sf == 5) && (sym == 5 || sym == 6) && k >= 564 && k <= 635) return CLASS_SYNC;
    if (sf == 0 && sym >= 7 && sym <= 10 && k >= 564 && k <= 635) return CLASS_PBCH;
    return CLASS_DATA;
  endfunction

  function automatic int data_count(logic [31:0] cfg, logic [8:0] tags);
    int count;
    count = 0;
    for (int k = 0; k < NUM_RE; k++)
      if (re_class(cfg, tags, k) == CLASS_DATA) count++;
    return count;
  endfunction

  function automatic int needed_beats(logic [31:0] cfg, logic [8:0] tags);
    int count;
    count = data_count(cfg, tags);
    return cfg[24] ? (count + 1) / 2 : (count + 3) / 4;
  endfunction

  // c(n) of the length-31 gold sequence, bit n of the result
  function automatic logic [1279:0] gold_bits(logic [30:0] c_init);
    logic [30:0] x1;
    logic [30:0] x2;
    logic [1279:0] bits;
    x1 = 31'd1;
    x2 = c_init;
    bits = '0;
    for (int n = 0; n < 1600 + 1280; n++) begin
      if (n >= 1600) bits[n - 1600] = x1[0] ^ x2[0];
      x1 = {x1[3] ^ x1[0], x1[30:1]};
      x2 = {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
    end
    return bits;
  endfunction

  function automatic logic [30:0] cell_rs_init(logic [31:0] cfg, logic [8:0] tags);
    longint identity;
    longint ns;
    longint l;
    identity = longint'(cfg[8:0]);
    ns = 2 * tag_subframe(tags) + ((tag_symbol(tags) >= 7) ? 1 : 0);
    l = tag_symbol(tags) % 7;
    return 31'((longint'(1024) * (7 * (ns + 1) + l + 1) * (2 * identity + 1) + 2 * identity + 1) % (longint'(1) << 31));
  endfunction

  function automatic logic [30:0] mbsfn_rs_init(logic [31:0] cfg, logic [8:0] tags);
    longint id;
    longint ns;
    longint l;
    int sym;
    sym = tag_symbol(tags);
    id = longint'(cfg[23:16]);
    ns = 2 * tag_subframe(tags) + ((sym >= 6) ? 1 : 0);
    l = (sym < 6) ? sym : sym - 6;
    return 31'((longint'(512) * (7 * (ns + 1) + l + 1) * (2 * id + 1) + id) % (longint'(1) << 31));
  endfunction

  // reference value r(m) as {Q, I}
  function automatic logic [31:0] rs_value(logic [1279:0] bits, int m);
    logic signed [15:0] re;
    logic signed [15:0] im;
    re = bits[2 * m] ? -RS_AMP : RS_AMP;
    im = bits[2 * m + 1] ? -RS_AMP : RS_AMP;
    return {im, re};
  endfunction

  function automatic logic signed [15:0] sat16(longint value);
    if (value > 32767) return 16'sd32767;
    if (value < -32768) return -16'sd32768;
    return 16'(value);
  endfunction

  // rotator and gain at phase zero and unity gain
  function automatic logic [15:0] plain_scale(logic signed [15:0] value);
    longint k_coef;
    longint z;
    k_coef = (longint'(1) << (ROT_COEF_W - 1)) - 1;
    z = (longint'(value) * k_coef + (longint'(1) << (ROT_COEF_W - 2))) >>> (ROT_COEF_W - 1);
    return sat16((z * 16384 + 8192) >>> 14);
  endfunction

  function automatic real magnitude(real re, real im);
    return $sqrt(re * re + im * im);
  endfunction

endpackage
