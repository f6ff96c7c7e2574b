`timescale 1ns/1ps

module prm_tb;

  import prm_pkg::*;
  import prm_tb_pkg::*;

  localparam int MAX_SYMBOLS = 96;
  localparam int MAX_BEATS = 40000;
  localparam int CASE_SYMBOLS = 48;
  localparam int CASE_BEATS = 24000;
  localparam int PLAIN_BEATS = 300;
  localparam int QUEUE_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 256;
  localparam int ERROR_LIMIT = 10;
  localparam int FIGURE_GOAL = 3780;
  localparam int CLOSE_BOUND = 1380;
  localparam int RATE_BOUND = 1260;
  localparam int BUFFER_BEATS = 128;
  localparam int SWEEP_LENGTH = 5;
  localparam int SWEEP_AHEAD = 4;
  localparam int SATURATE_EXTRA = 100;
  localparam int SATURATE_CARRIER = 3;
  localparam int HOLD_SYMBOLS = 6;
  localparam int HOLD_BEATS = 12;
  localparam int HOLD_LAG = 4;
  localparam int HOLD_MARGIN = 13;
  localparam int DRAIN_CYCLES = 20000;
  localparam int SET_RESET = 2;
  localparam realtime APB_PERIOD = 10.0;
  localparam realtime APB_START = 3.217;
  localparam realtime APB_DRIVE = 1.0;
  localparam realtime APB_RESET_MIN = 40.0;
  localparam realtime WATCHDOG = 1000000.0;

  typedef enum int {ROUND_ROBIN, SEQUENTIAL, RUNS16} schedule_t;
  typedef enum int {READY_ALWAYS, READY_LIGHT, READY_HALF, READY_HEAVY} ready_t;

  // clocks and resets
  real period_ns;
  realtime core_high;
  realtime core_low;
  realtime core_drive;
  realtime core_reset_min;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // layer symbol input
  logic [127:0] s_tdata = '0;
  logic [2:0] s_tdest = '0;
  logic [9:0] s_tuser = '0;
  logic s_tlast = 1'b0;
  logic s_tvalid = 1'b0;
  wire s_tready;

  // grid outputs
  wire [63:0] m_tdata [6];
  wire [9:0] m_tuser [6];
  wire [5:0] m_tlast;
  wire [5:0] m_tvalid;
  logic [5:0] m_tready = '0;

  // apb
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [51:0] scan_out;

  prm_top dut (
    .core_clk(core_clk),
    .apb_clk(apb_clk),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .s_axis_tdata(s_tdata),
    .s_axis_tdest(s_tdest),
    .s_axis_tuser(s_tuser),
    .s_axis_tlast(s_tlast),
    .s_axis_tvalid(s_tvalid),
    .s_axis_tready(s_tready),
    .m0_axis_tdata(m_tdata[0]),
    .m0_axis_tuser(m_tuser[0]),
    .m0_axis_tlast(m_tlast[0]),
    .m0_axis_tvalid(m_tvalid[0]),
    .m0_axis_tready(m_tready[0]),
    .m1_axis_tdata(m_tdata[1]),
    .m1_axis_tuser(m_tuser[1]),
    .m1_axis_tlast(m_tlast[1]),
    .m1_axis_tvalid(m_tvalid[1]),
    .m1_axis_tready(m_tready[1]),
    .m2_axis_tdata(m_tdata[2]),
    .m2_axis_tuser(m_tuser[2]),
    .m2_axis_tlast(m_tlast[2]),
    .m2_axis_tvalid(m_tvalid[2]),
    .m2_axis_tready(m_tready[2]),
    .m3_axis_tdata(m_tdata[3]),
    .m3_axis_tuser(m_tuser[3]),
    .m3_axis_tlast(m_tlast[3]),
    .m3_axis_tvalid(m_tvalid[3]),
    .m3_axis_tready(m_tready[3]),
    .m4_axis_tdata(m_tdata[4]),
    .m4_axis_tuser(m_tuser[4]),
    .m4_axis_tlast(m_tlast[4]),
    .m4_axis_tvalid(m_tvalid[4]),
    .m4_axis_tready(m_tready[4]),
    .m5_axis_tdata(m_tdata[5]),
    .m5_axis_tuser(m_tuser[5]),
    .m5_axis_tlast(m_tlast[5]),
    .m5_axis_tvalid(m_tvalid[5]),
    .m5_axis_tready(m_tready[5]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(52'd0),
    .scan_out(scan_out)
  );

  // case data
  string case_name = "";
  logic [31:0] count_mem [0:1];
  logic [31:0] cfg_mem [0:35];
  logic [31:0] sym_mem [0:MAX_SYMBOLS-1];
  logic [127:0] beat_mem [0:MAX_BEATS-1];
  logic [63:0] exp_mem [0:MAX_SYMBOLS*NUM_RE-1];
  int case_symbols = 0;
  int symbol_total = 0;
  int beat_total = 0;
  int sym_carrier [MAX_SYMBOLS];
  logic [8:0] sym_tags [MAX_SYMBOLS];
  int sym_set [MAX_SYMBOLS];
  int sym_beats [MAX_SYMBOLS];
  int sym_first_beat [MAX_SYMBOLS];
  int sym_rank [MAX_SYMBOLS];
  logic [95:0] sym_cfg [MAX_SYMBOLS];
  int sym_accepted [MAX_SYMBOLS];

  // run state
  string test = "";
  int errors = 0;
  int seed = 1;
  int unsigned main_random = 1;
  int unsigned driver_random = 1;
  int unsigned ready_random [6];
  realtime last_progress = 0.0;
  int loose_allowed = 0;
  int loose_symbols = 0;

  // configuration as seen from the bench
  logic [95:0] shadow [6];
  logic [95:0] committed [6];
  logic [95:0] core_cfg [6];
  logic core_valid [6];
  logic commit_pending = 1'b0;
  int apb_resets = 0;
  int core_resets = 0;
  int apb_since_release = 0;
  realtime core_release_time = 0.0;
  realtime tready_rise_time = -1.0;

  // driver
  // Rings stand in for arrays of queues, which one of the simulators indexes
  // wrongly.
  beat_t beat_ring [7][QUEUE_DEPTH];
  int beat_head [7];
  int beat_tail [7];
  beat_t presented;
  logic have_beat = 1'b0;
  logic driver_paused = 1'b0;
  logic hold_set1 = 1'b0;
  schedule_t schedule = ROUND_ROBIN;
  int next_carrier = 0;
  int runs_pair = 0;
  int runs_member = 0;
  int runs_left = 8;
  int runs_round = 0;
  int runs_history [$];
  int accepted_beats = 0;
  realtime first_accept_time = -1.0;
  realtime pick_time = -1.0;
  realtime last_accept_time = -1.0;
  int last_accept_dest = -1;

  // framing model of each carrier
  logic carrier_open [6];
  int open_sym [6];
  int open_slot [6];
  int open_beats [6];
  logic open_known [6];
  logic [95:0] open_cfg [6];
  int expect_short [6];
  int expect_long [6];
  int expect_drop [6];
  logic counts_known [6];
  int expect_bad_dest = 0;

  // grid stream checks
  expect_t expect_ring [6][EXPECT_DEPTH];
  realtime close_time [6][EXPECT_DEPTH];
  int data_seen [6];
  int timed_checked = 0;
  int close_latency_max = 0;
  logic sweep_on = 1'b0;
  int sweep_starts [6];
  realtime sweep_first [6];
  realtime sweep_last [6];
  int expect_head [6];
  int expect_tail [6];
  int position [6];
  logic held_valid [6];
  logic [74:0] held_beat [6];
  logic [63:0] captured [6][NUM_RE];
  logic mismatch_reported [6];
  realtime first_output_time [6];
  realtime last_output_time = 0.0;
  int output_beats [6];
  ready_t ready_mode = READY_ALWAYS;
  int stall_left [6];
  logic check_ramp_on = 1'b0;
  logic check_mbsfn_on = 1'b0;
  int ramp_checked = 0;
  int ramp_sides [2][2];
  int mbsfn_checked = 0;
  int mbsfn_reference_checked = 0;

  // input hold-off of back-to-back runs
  int hold_run [6];
  realtime hold_run_start [6];
  int hold_slot [6][HOLD_LAG + 1];
  int hold_beats [6][HOLD_LAG + 1];
  realtime hold_accept [6][EXPECT_DEPTH];
  int hold_bound [6][EXPECT_DEPTH];
  realtime hold_from [6][EXPECT_DEPTH];
  realtime ready_low_time [6];
  int hold_checked = 0;
  int hold_at_bound = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.3f ns (%s): %s", $realtime, test, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  function automatic logic [95:0] set_config(int set, int carrier);
    int base;
    if (set == SET_RESET) return {GAIN_RESET, 32'h0, 32'h0};
    base = set * 18 + carrier * 3;
    return {cfg_mem[base + 2], cfg_mem[base + 1], cfg_mem[base] & CFG_MASK};
  endfunction

  function automatic int draw(int range);
    return int'(next_random(main_random) % (range > 0 ? range : 1));
  endfunction

  function automatic logic [15:0] draw_part();
    int unsigned value;
    value = next_random(main_random);
    if (value[3:0] == 4'd0) return value[4] ? 16'h7FFF : 16'h8000;
    return value[31:16];
  endfunction

  // case loading
  function automatic logic file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string folder;
    int need;
    int beat;
    int rank [6];
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (rank[c]) rank[c] = 0;
    foreach (count_mem[i]) count_mem[i] = '0;
    if (!file_present({folder, "count.hex"}) || !file_present({folder, "cfg.hex"}) || !file_present({folder, "sym.hex"})
        || !file_present({folder, "beats.hex"}) || !file_present({folder, "exp.hex"})) begin
      fail($sformatf("case %s is incomplete in %s", name, folder));
      finish_run();
    end
    $readmemh({folder, "count.hex"}, count_mem);
    case_symbols = int'(count_mem[0]);
    beat_total = int'(count_mem[1]);
    if (case_symbols < 1 || case_symbols > CASE_SYMBOLS || beat_total < 1 || beat_total > CASE_BEATS) begin
      fail($sformatf("case %s has %0d symbols and %0d beats", name, case_symbols, beat_total));
      finish_run();
    end
    $readmemh({folder, "cfg.hex"}, cfg_mem);
    $readmemh({folder, "sym.hex"}, sym_mem, 0, case_symbols - 1);
    $readmemh({folder, "beats.hex"}, beat_mem, 0, beat_total - 1);
    $readmemh({folder, "exp.hex"}, exp_mem, 0, case_symbols * NUM_RE - 1);

    beat = 0;
    for (int s = 0; s < case_symbols; s++) begin
      sym_carrier[s] = int'(sym_mem[s][2:0]);
      sym_tags[s] = sym_mem[s][11:3];
      sym_set[s] = int'(sym_mem[s][12]);
      sym_beats[s] = int'(sym_mem[s][31:16]);
      sym_first_beat[s] = beat;
      sym_accepted[s] = 0;
      beat += sym_beats[s];
      if (sym_carrier[s] > 5 || sym_beats[s] < 1) begin
        fail($sformatf("case %s symbol %0d: carrier %0d, %0d beats", name, s, sym_carrier[s], sym_beats[s]));
        continue;
      end
      sym_rank[s] = rank[sym_carrier[s]]++;
      sym_cfg[s] = set_config(sym_set[s], sym_carrier[s]);
      need = needed_beats(sym_cfg[s][31:0], sym_tags[s]);
      if (sym_mem[s][13] != (sym_beats[s] < need) || sym_mem[s][14] != (sym_beats[s] > need))
        fail($sformatf("case %s symbol %0d: SHORT/LONG flags %b%b disagree with %0d beats against %0d needed",
                       name, s, sym_mem[s][13], sym_mem[s][14], sym_beats[s], need));
    end
    if (beat != beat_total) fail($sformatf("case %s: symbols hold %0d beats, count.hex says %0d", name, beat, beat_total));
    symbol_total = case_symbols;
    $display("case %s: %0d symbols, %0d beats", name, case_symbols, beat_total);
  endtask

  // symbol at phase zero and unity gain, checked under the reset configuration
  function automatic int make_plain_symbol(int carrier, int rank);
    int s;
    int p;
    logic [127:0] data;
    logic [31:0] x0;
    logic [31:0] x1;
    logic [31:0] y0;
    logic [31:0] y1;
    int symbols [10] = '{1, 2, 3, 5, 6, 8, 9, 10, 12, 13};
    int subframes [8] = '{1, 2, 3, 4, 6, 7, 8, 9};
    s = symbol_total++;
    sym_carrier[s] = carrier;
    sym_tags[s] = {1'b0, 4'(subframes[draw(8)]), 4'(symbols[draw(10)])};
    sym_set[s] = SET_RESET;
    sym_beats[s] = PLAIN_BEATS;
    sym_first_beat[s] = beat_total;
    sym_rank[s] = rank;
    sym_cfg[s] = set_config(SET_RESET, carrier);
    sym_accepted[s] = 0;
    for (int j = 0; j < PLAIN_BEATS; j++) begin
      for (int part = 0; part < 8; part++) data[part * 16 +: 16] = draw_part();
      beat_mem[beat_total + j] = data;
    end
    for (int i = 0; i < NUM_RE; i++) begin
      p = i / 2;
      data = beat_mem[beat_total + p / 2];
      x0 = data[(p % 2) * 32 +: 32];
      x1 = data[64 + (p % 2) * 32 +: 32];
      if (i % 2 == 0) begin
        y0 = x0;
        y1 = {x1[31:16], sat16(-longint'($signed(x1[15:0])))};
      end else begin
        y0 = x1;
        y1 = {sat16(-longint'($signed(x0[31:16]))), x0[15:0]};
      end
      exp_mem[s * NUM_RE + i] = {plain_scale(y1[31:16]), plain_scale(y1[15:0]), plain_scale(y0[31:16]), plain_scale(y0[15:0])};
    end
    beat_total += PLAIN_BEATS;
    return s;
  endfunction

  // driver queues
  function automatic int queued(int c);
    return beat_tail[c] - beat_head[c];
  endfunction

  function automatic void push_beat(int c, beat_t b);
    if (queued(c) == QUEUE_DEPTH) begin
      fail($sformatf("carrier %0d queue full", c));
      return;
    end
    beat_ring[c][beat_tail[c] % QUEUE_DEPTH] = b;
    beat_tail[c]++;
  endfunction

  function automatic beat_t pop_beat(int c);
    beat_t b;
    b = beat_ring[c][beat_head[c] % QUEUE_DEPTH];
    beat_head[c]++;
    return b;
  endfunction

  // timed holds the grid to CLOSE_BOUND from the beat that closes the symbol
  function automatic void queue_symbol(int s, int from_beat = 0, logic with_last = 1'b1, int count = -1,
                                       logic timed = 1'b0);
    beat_t b;
    int beats;
    beats = (count < 0) ? sym_beats[s] : count;
    for (int j = from_beat; j < beats; j++) begin
      b.beat = sym_first_beat[s] + j;
      b.sym = s;
      b.rank = sym_rank[s];
      b.dest = 3'(sym_carrier[s]);
      b.user = (j == 0) ? {1'b1, sym_tags[s]} : {1'b0, 9'(next_random(main_random))};
      b.last = with_last && j == beats - 1;
      b.timed = timed;
      push_beat(sym_carrier[s], b);
    end
  endfunction

  function automatic void queue_case(int set);
    for (int s = 0; s < case_symbols; s++)
      if (set < 0 || sym_set[s] == set) queue_symbol(s);
  endfunction

  function automatic void queue_bad_beats(int count);
    beat_t b;
    for (int i = 0; i < count; i++) begin
      b.beat = -1;
      b.sym = -1;
      b.rank = 0;
      b.dest = 3'(6 + draw(2));
      b.user = 10'(draw(1024));
      b.last = draw(4) == 0;
      b.timed = 1'b0;
      push_beat(6, b);
    end
  endfunction

  // beats without first for a carrier that is idle, so each one counts DROP
  function automatic void queue_idle_beats(int c, int count);
    beat_t b;
    for (int i = 0; i < count; i++) begin
      b.beat = -1;
      b.sym = -1;
      b.rank = 0;
      b.dest = 3'(c);
      b.user = {1'b0, 9'(draw(512))};
      b.last = draw(4) == 0;
      b.timed = 1'b0;
      push_beat(c, b);
    end
  endfunction

  function automatic int find_symbol(int carrier, int set);
    for (int s = 0; s < symbol_total; s++)
      if (sym_carrier[s] == carrier && sym_set[s] == set) return s;
    return -1;
  endfunction

  function automatic logic input_idle();
    if (have_beat) return 1'b0;
    for (int c = 0; c < 7; c++)
      if (queued(c) > 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic output_idle();
    for (int n = 0; n < 6; n++)
      if (expect_tail[n] != expect_head[n]) return 1'b0;
    return 1'b1;
  endfunction

  // scheduling
  function automatic logic eligible(int c);
    beat_t head;
    if (queued(c) == 0) return 1'b0;
    head = beat_ring[c][beat_head[c] % QUEUE_DEPTH];
    if (hold_set1 && head.user[9] && head.sym >= 0 && sym_set[head.sym] == 1) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic runs_has(int c);
    return queued(c) > 0 && beat_ring[c][beat_head[c] % QUEUE_DEPTH].rank == runs_round;
  endfunction

  function automatic int runs_window(int c);
    int count;
    count = 0;
    foreach (runs_history[i])
      if (runs_history[i] == c) count++;
    return count;
  endfunction

  // Pairs (0, 1), (2, 3) and (4, 5) take turns, and the two carriers of a pair
  // alternate in runs of 16 beats. The first run of a pair is 8 beats long, so
  // that two runs of one carrier never meet where 600-beat symbols end.
  function automatic logic pick_runs16(output beat_t b);
    int c;
    for (int step = 0; step < 400; step++) begin
      if (input_queues_empty()) return 1'b0;
      c = 2 * runs_pair + runs_member;
      if (!runs_has(c) && !runs_has(c ^ 1)) begin
        runs_pair++;
        if (runs_pair == 3) begin
          runs_pair = 0;
          runs_round++;
        end
        runs_member = 0;
        runs_left = 8;
        continue;
      end
      if (runs_left == 0 || !runs_has(c)) begin
        if (runs_has(c ^ 1)) begin
          runs_member ^= 1;
          c ^= 1;
        end
        runs_left = 16;
      end
      if (runs_window(c) >= 16) return 1'b0;
      b = pop_beat(c);
      runs_left--;
      runs_history.push_back(c);
      if (runs_history.size() > 31) void'(runs_history.pop_front());
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic input_queues_empty();
    for (int c = 0; c < 6; c++)
      if (queued(c) > 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic pick_beat(output beat_t b);
    int c;
    if (driver_paused) return 1'b0;
    if (queued(6) > 0) begin
      b = pop_beat(6);
      return 1'b1;
    end
    if (schedule == RUNS16) return pick_runs16(b);
    for (int i = 0; i < 6; i++) begin
      c = (schedule == SEQUENTIAL) ? i : (next_carrier + i) % 6;
      if (eligible(c)) begin
        b = pop_beat(c);
        next_carrier = (c + 1) % 6;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // framing model
  function automatic void close_symbol(int c);
    int need;
    int slot;
    expect_t e;
    carrier_open[c] = 1'b0;
    slot = open_slot[c] % EXPECT_DEPTH;
    if (open_slot[c] >= expect_head[c] && open_slot[c] < expect_tail[c]) begin
      e = expect_ring[c][slot];
      e.beats = open_beats[c];
      expect_ring[c][slot] = e;
      close_time[c][slot] = $realtime;
    end
    if (!open_known[c]) begin
      counts_known[c] = 1'b0;
      return;
    end
    need = needed_beats(open_cfg[c][31:0], sym_tags[open_sym[c]]);
    if (open_beats[c] < need && expect_short[c] < 16'hFFFF) expect_short[c]++;
    if (open_beats[c] > need && expect_long[c] < 16'hFFFF) expect_long[c]++;
  endfunction

  function automatic void on_accept(beat_t b);
    int c;
    expect_t e;
    last_progress = $realtime;
    accepted_beats++;
    if (first_accept_time < 0.0) first_accept_time = $realtime;
    c = int'(b.dest);
    if (c > 5) begin
      if (expect_bad_dest < 16'hFFFF) expect_bad_dest++;
      return;
    end
    if (b.sym >= 0) sym_accepted[b.sym]++;
    if (b.user[9]) begin
      if (carrier_open[c]) close_symbol(c);
      carrier_open[c] = 1'b1;
      open_sym[c] = b.sym;
      open_beats[c] = 0;
      open_known[c] = core_valid[c];
      open_cfg[c] = core_cfg[c];
      e.sym = b.sym;
      e.beats = -1;
      e.timed = b.timed;
      e.check_data = core_valid[c] && core_cfg[c] == sym_cfg[b.sym];
      if (!e.check_data) begin
        loose_symbols++;
        if (loose_symbols > loose_allowed)
          fail($sformatf("carrier %0d: symbol %0d started while its configuration was not committed", c, b.sym));
      end
      open_slot[c] = expect_tail[c];
      expect_ring[c][expect_tail[c] % EXPECT_DEPTH] = e;
      expect_tail[c]++;
    end else if (!carrier_open[c]) begin
      if (expect_drop[c] < 16'hFFFF) expect_drop[c]++;
      return;
    end
    open_beats[c]++;
    if (b.last) close_symbol(c);
  endfunction

  // A run is a carrier's beats sent back to back, each picked at the edge that
  // accepted the one before, with no other beat between them.
  function automatic void note_hold_off(beat_t b, logic back_to_back);
    int c;
    int i;
    int lag_slot;
    int bound;
    c = int'(b.dest);
    if (c > 5) return;
    if (!back_to_back) hold_run[c] = -1;
    if (!b.user[9]) begin
      if (hold_run[c] >= 0) hold_beats[c][hold_run[c] % (HOLD_LAG + 1)]++;
      return;
    end
    if (hold_run[c] < 0) hold_run_start[c] = $realtime;
    i = ++hold_run[c];
    hold_slot[c][i % (HOLD_LAG + 1)] = open_slot[c];
    hold_beats[c][i % (HOLD_LAG + 1)] = 1;
    if (i < HOLD_LAG || ready_low_time[c] >= hold_run_start[c]) return;
    for (int j = i - HOLD_LAG; j < i; j++)
      if (hold_beats[c][j % (HOLD_LAG + 1)] > HOLD_BEATS) return;
    lag_slot = hold_slot[c][(i - HOLD_LAG) % (HOLD_LAG + 1)];
    bound = HOLD_MARGIN - hold_beats[c][(i - 1) % (HOLD_LAG + 1)];
    if (lag_slot < expect_head[c] || (lag_slot == expect_head[c] && position[c] > 0)) begin
      fail($sformatf("carrier %0d: first beat of run symbol %0d accepted after the grid of run symbol %0d started",
                     c, i, i - HOLD_LAG));
      return;
    end
    hold_accept[c][lag_slot % EXPECT_DEPTH] = $realtime;
    hold_bound[c][lag_slot % EXPECT_DEPTH] = bound;
    hold_from[c][lag_slot % EXPECT_DEPTH] = hold_run_start[c];
  endfunction

  function automatic void check_hold_off(int n);
    int slot;
    int cycles;
    slot = expect_head[n] % EXPECT_DEPTH;
    if (hold_accept[n][slot] < 0.0) return;
    if (ready_low_time[n] < hold_from[n][slot]) begin
      cycles = cycles_between(hold_accept[n][slot], $realtime);
      hold_checked++;
      if (cycles == hold_bound[n][slot]) hold_at_bound++;
      if (cycles < hold_bound[n][slot])
        fail($sformatf("carrier %0d: first beat accepted %0d cycles before the grid of the symbol four before it, bound %0d",
                       n, cycles, hold_bound[n][slot]));
    end
    hold_accept[n][slot] = -1.0;
  endfunction

  // grid stream checks
  // A symbol closed before its last data beat keeps the expected grid of the
  // whole symbol on every RE whose layer symbols arrived, and zero on the rest.
  function automatic logic [63:0] expected_beat(int n, expect_t e, int k);
    int s;
    int arrived;
    s = e.sym;
    if (k == 0) data_seen[n] = 0;
    if (e.beats < 0 || e.beats >= sym_beats[s]) return exp_mem[s * NUM_RE + k];
    if (re_class(sym_cfg[s][31:0], sym_tags[s], k) != CLASS_DATA) return exp_mem[s * NUM_RE + k];
    arrived = sym_cfg[s][24] ? 2 * e.beats : 4 * e.beats;
    data_seen[n]++;
    return (data_seen[n] <= arrived) ? exp_mem[s * NUM_RE + k] : 64'h0;
  endfunction

  function automatic void check_close_latency(int n, expect_t e);
    int latency;
    if (e.beats < 0) begin
      fail($sformatf("stream %0d symbol %0d: grid started before the symbol was closed", n, e.sym));
      return;
    end
    latency = cycles_between(close_time[n][expect_head[n] % EXPECT_DEPTH], $realtime);
    timed_checked++;
    if (latency > close_latency_max) close_latency_max = latency;
    if (latency > CLOSE_BOUND)
      fail($sformatf("stream %0d symbol %0d of %0d beats: grid started %0d cycles after its close, bound %0d",
                     n, e.sym, e.beats, latency, CLOSE_BOUND));
  endfunction

  function automatic void take_beat(int n, logic [63:0] data, logic [9:0] user, logic last);
    expect_t e;
    int k;
    int s;
    logic [63:0] expected;
    last_progress = $realtime;
    last_output_time = $realtime;
    output_beats[n]++;
    if (expect_tail[n] == expect_head[n]) begin
      fail($sformatf("stream %0d: beat %h user %h with no symbol expected", n, data, user));
      return;
    end
    e = expect_ring[n][expect_head[n] % EXPECT_DEPTH];
    s = e.sym;
    k = position[n];
    if (k == 0 && e.timed) check_close_latency(n, e);
    if (k == 0) check_hold_off(n);
    if (k == 0 && sweep_on) begin
      if (sweep_starts[n] == 0) sweep_first[n] = $realtime;
      sweep_last[n] = $realtime;
      sweep_starts[n]++;
    end
    expected = e.check_data ? expected_beat(n, e, k) : 64'h0;
    if (user !== {k == 0, sym_tags[s]} || last !== (k == NUM_RE - 1)) begin
      if (!mismatch_reported[n])
        fail($sformatf("stream %0d symbol %0d k=%0d: tuser %h tlast %b, expected %h %b",
                       n, s, k, user, last, {k == 0, sym_tags[s]}, k == NUM_RE - 1));
      mismatch_reported[n] = 1'b1;
    end else if (e.check_data && data !== expected) begin
      if (!mismatch_reported[n])
        fail($sformatf("stream %0d symbol %0d (rank %0d, %0d beats) k=%0d: tdata %h, expected %h",
                       n, s, sym_rank[s], e.beats, k, data, expected));
      mismatch_reported[n] = 1'b1;
    end
    captured[n][k] = data;
    if (k == 0 && sym_rank[s] == 0 && first_output_time[n] < 0.0) first_output_time[n] = $realtime;
    if (k == NUM_RE - 1) begin
      expect_head[n]++;
      position[n] = 0;
      mismatch_reported[n] = 1'b0;
      if (e.check_data && check_ramp_on) check_ramp(n, s);
      if (e.check_data && check_mbsfn_on) check_mbsfn(n, s);
    end else begin
      position[n] = k + 1;
    end
  endfunction

  function automatic logic next_ready(int n);
    int unsigned value;
    int unsigned state;
    // The state goes through a local copy, because an array element passed by
    // reference is not written back by one of the simulators.
    state = ready_random[n];
    value = next_random(state);
    ready_random[n] = state;
    case (ready_mode)
      READY_LIGHT: return value[2:0] != 3'd0;
      READY_HALF: return value[0];
      READY_HEAVY: begin
        if (stall_left[n] > 0) begin
          stall_left[n]--;
          return 1'b0;
        end
        if (value[10:0] == 11'd0) begin
          stall_left[n] = 200 + int'(value[31:20]) % 2500;
          return 1'b0;
        end
        return value[1] | (value[2] & value[3]);
      end
      default: return 1'b1;
    endcase
  endfunction

  // output phase of the reference REs against a true cyclic shift
  function automatic void check_ramp(int n, int s);
    logic [31:0] cfg;
    logic [1279:0] bits;
    logic [2:0] kind;
    logic [31:0] value;
    logic [31:0] other;
    logic [31:0] reference;
    int p;
    int step;
    longint phase;
    real gain;
    real angle;
    real ideal_re;
    real ideal_im;
    real error;
    real limit;
    real k_coef;
    cfg = sym_cfg[s][31:0];
    bits = gold_bits(cell_rs_init(cfg, sym_tags[s]));
    k_coef = real'((1 << (ROT_COEF_W - 1)) - 1);
    for (int k = 0; k < NUM_RE; k++) begin
      kind = re_class(cfg, sym_tags[s], k);
      if (kind != CLASS_CRS0 && kind != CLASS_CRS1) continue;
      p = (kind == CLASS_CRS1) ? 1 : 0;
      step = int'(sym_cfg[s][32 + 16 * p +: 16]);
      gain = real'(sym_cfg[s][64 + 16 * p +: 16]) / 16384.0;
      reference = rs_value(bits, k / 6 + 10);
      phase = (longint'(step) * subcarrier(k)) % 65536;
      if (phase < 0) phase += 65536;
      angle = 2.0 * 3.141592653589793 * real'(phase) / 65536.0;
      ideal_re = gain * (real'($signed(reference[15:0])) * $cos(angle) - real'($signed(reference[31:16])) * $sin(angle));
      ideal_im = gain * (real'($signed(reference[15:0])) * $sin(angle) + real'($signed(reference[31:16])) * $cos(angle));
      value = captured[n][k][32 * p +: 32];
      other = captured[n][k][32 * (1 - p) +: 32];
      error = magnitude(real'($signed(value[15:0])) - ideal_re, real'($signed(value[31:16])) - ideal_im);
      limit = magnitude(ideal_re, ideal_im) * (2.0 * 3.141592653589793 / 1024.0 + 2.0 / k_coef) + 3.0;
      if (error > limit) begin
        fail($sformatf("stream %0d symbol %0d k=%0d port %0d: reference RE %h is %0.1f from the shifted value (%0.1f, %0.1f), limit %0.1f",
                       n, s, k, p, value, error, ideal_re, ideal_im, limit));
        return;
      end
      if (other !== 32'h0) begin
        fail($sformatf("stream %0d symbol %0d k=%0d: port %0d carries %h at the other port's reference RE", n, s, k, 1 - p, other));
        return;
      end
      ramp_checked++;
      if (step != 0) ramp_sides[p][k < 600 ? 0 : 1]++;
    end
  endfunction

  function automatic logic layers_equal(int s, int beats);
    logic [127:0] data;
    for (int j = 0; j < beats && j < sym_beats[s]; j++) begin
      data = beat_mem[sym_first_beat[s] + j];
      if (data[63:0] != data[127:64]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // equalize an MBSFN symbol's port 0 with the channel seen on its own reference REs
  function automatic void check_mbsfn(int n, int s);
    logic [31:0] cfg;
    logic [8:0] tags;
    logic [1279:0] bits;
    logic [31:0] reference;
    logic [31:0] value;
    logic [31:0] layer;
    logic [127:0] data;
    logic is_reference [NUM_RE];
    real channel_magnitude [NUM_RE];
    real channel_angle [NUM_RE];
    real ref_re;
    real ref_im;
    real out_re;
    real out_im;
    real power;
    real h_re;
    real h_im;
    real weight;
    real turn;
    real est_magnitude;
    real est_angle;
    real x_re;
    real x_im;
    real error;
    real limit;
    real gain;
    int sym;
    int need;
    int i;
    int low;
    int high;
    cfg = sym_cfg[s][31:0];
    tags = sym_tags[s];
    sym = tag_symbol(tags);
    if (!tags[8] || !(sym == 2 || sym == 6 || sym == 10)) return;
    bits = gold_bits(mbsfn_rs_init(cfg, tags));

    // channel on the reference REs, port 1 empty there
    for (int k = 0; k < NUM_RE; k++) begin
      is_reference[k] = re_class(cfg, tags, k) == CLASS_MBSFN_RS;
      if (!is_reference[k]) continue;
      if (captured[n][k][63:32] !== 32'h0) begin
        fail($sformatf("stream %0d symbol %0d k=%0d: port 1 carries %h on an MBSFN reference RE", n, s, k, captured[n][k][63:32]));
        return;
      end
      reference = rs_value(bits, k / 2 + 30);
      ref_re = real'($signed(reference[15:0]));
      ref_im = real'($signed(reference[31:16]));
      out_re = real'($signed(captured[n][k][15:0]));
      out_im = real'($signed(captured[n][k][31:16]));
      power = ref_re * ref_re + ref_im * ref_im;
      h_re = (out_re * ref_re + out_im * ref_im) / power;
      h_im = (out_im * ref_re - out_re * ref_im) / power;
      channel_magnitude[k] = magnitude(h_re, h_im);
      channel_angle[k] = $atan2(h_im, h_re);
    end
    mbsfn_reference_checked++;

    need = needed_beats(cfg, tags);
    if (!cfg[24] || sym_beats[s] < need || !layers_equal(s, need)) return;
    gain = real'(sym_cfg[s][79:64]) / 16384.0;
    if (gain < 0.05) return;

    // data REs against the layer symbols
    i = 0;
    for (int k = 0; k < NUM_RE; k++) begin
      if (is_reference[k]) continue;
      if (captured[n][k][63:32] !== 32'h0) begin
        fail($sformatf("stream %0d symbol %0d k=%0d: port 1 carries %h with equal layers", n, s, k, captured[n][k][63:32]));
        return;
      end
      low = (k > 0 && is_reference[k - 1]) ? k - 1 : -1;
      high = (k < NUM_RE - 1 && is_reference[k + 1]) ? k + 1 : -1;
      if (low < 0 && high >= 0 && high + 2 < NUM_RE && is_reference[high + 2]) begin
        low = high;
        high = high + 2;
      end
      if (high < 0 && low >= 2 && is_reference[low - 2]) begin
        high = low;
        low = low - 2;
      end
      if (low < 0 && high < 0) begin
        i++;
        continue;
      end
      if (low < 0) low = high;
      if (high < 0) high = low;
      if (low == high) begin
        est_magnitude = channel_magnitude[low];
        est_angle = channel_angle[low];
      end else begin
        weight = real'(subcarrier(k) - subcarrier(low)) / real'(subcarrier(high) - subcarrier(low));
        turn = channel_angle[high] - channel_angle[low];
        while (turn > 3.141592653589793) turn -= 2.0 * 3.141592653589793;
        while (turn <= -3.141592653589793) turn += 2.0 * 3.141592653589793;
        est_magnitude = channel_magnitude[low] + weight * (channel_magnitude[high] - channel_magnitude[low]);
        est_angle = channel_angle[low] + weight * turn;
      end
      value = captured[n][k][31:0];
      data = beat_mem[sym_first_beat[s] + i / 2];
      layer = data[(i % 2) * 32 +: 32];
      i++;
      if (value[15:0] == 16'h7FFF || value[15:0] == 16'h8000 || value[31:16] == 16'h7FFF || value[31:16] == 16'h8000) continue;
      out_re = real'($signed(value[15:0]));
      out_im = real'($signed(value[31:16]));
      x_re = (out_re * $cos(est_angle) + out_im * $sin(est_angle)) / est_magnitude;
      x_im = (out_im * $cos(est_angle) - out_re * $sin(est_angle)) / est_magnitude;
      error = magnitude(x_re - real'($signed(layer[15:0])), x_im - real'($signed(layer[31:16])));
      limit = 0.02 * magnitude(real'($signed(layer[15:0])), real'($signed(layer[31:16]))) + 4.0 / gain + 2.0;
      if (error > limit) begin
        fail($sformatf("stream %0d symbol %0d k=%0d: equalized RE (%0.1f, %0.1f) is %0.1f from layer symbol %h, limit %0.1f",
                       n, s, k, x_re, x_im, error, layer, limit));
        return;
      end
    end
    mbsfn_checked++;
  endfunction

  // resets as seen by the bench
  function automatic void on_core_reset();
    core_resets++;
    for (int c = 0; c < 6; c++) begin
      expect_head[c] = expect_tail[c];
      position[c] = 0;
      hold_run[c] = -1;
      for (int slot = 0; slot < EXPECT_DEPTH; slot++) hold_accept[c][slot] = -1.0;
      held_valid[c] = 1'b0;
      mismatch_reported[c] = 1'b0;
      carrier_open[c] = 1'b0;
      expect_short[c] = 0;
      expect_long[c] = 0;
      expect_drop[c] = 0;
      counts_known[c] = 1'b1;
      core_cfg[c] = apb_rst_n ? committed[c] : set_config(SET_RESET, c);
      core_valid[c] = 1'b1;
    end
    expect_bad_dest = 0;
    tready_rise_time = -1.0;
  endfunction

  function automatic void on_apb_reset();
    apb_resets++;
    for (int c = 0; c < 6; c++) begin
      shadow[c] = set_config(SET_RESET, c);
      committed[c] = set_config(SET_RESET, c);
      if (commit_pending) core_valid[c] = 1'b0;
      if (!core_rst_n) core_cfg[c] = set_config(SET_RESET, c);
    end
    commit_pending = 1'b0;
  endfunction

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    on_core_reset();
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic assert_apb_reset();
    apb_rst_n = 1'b0;
    on_apb_reset();
  endtask

  task automatic release_apb_reset();
    apb_rst_n = 1'b1;
  endtask

  task automatic core_phase();
    @(posedge core_clk);
    #(period_ns * real'(50 + draw(900)) / 1000.0);
  endtask

  task automatic apb_phase();
    @(posedge apb_clk);
    #(APB_DRIVE + 0.5 + real'(draw(800)) / 100.0);
  endtask

  // input driver
  // Inputs change a fifth of a period after the edge. A write at the edge
  // itself reaches the design's registers at that edge in one of the simulators.
  always @(posedge core_clk) begin
    beat_t next;
    if (s_tvalid && s_tready === 1'b1) begin
      on_accept(presented);
      note_hold_off(presented, pick_time == last_accept_time && last_accept_dest == int'(presented.dest));
      last_accept_time = $realtime;
      last_accept_dest = int'(presented.dest);
      have_beat = 1'b0;
    end
    if (!have_beat && pick_beat(next)) begin
      presented = next;
      have_beat = 1'b1;
      pick_time = $realtime;
    end
    #(core_drive);
    if (have_beat) begin
      s_tdata = (presented.beat >= 0) ? beat_mem[presented.beat]
                                      : {next_random(driver_random), next_random(driver_random), next_random(driver_random), next_random(driver_random)};
      s_tdest = presented.dest;
      s_tuser = presented.user;
      s_tlast = presented.last;
      s_tvalid = 1'b1;
    end else begin
      s_tdata = {next_random(driver_random), next_random(driver_random), next_random(driver_random), next_random(driver_random)};
      s_tdest = 3'(next_random(driver_random));
      s_tuser = 10'(next_random(driver_random));
      s_tlast = next_random(driver_random) % 2 == 0;
      s_tvalid = 1'b0;
    end
  end

  // grid stream monitor
  int core_edges = 0;
  always @(posedge core_clk) begin
    logic [5:0] ready_next;
    core_edges++;
    for (int n = 0; n < 6; n++) begin
      if (!core_rst_n) begin
        if (core_edges > 2 && m_tvalid[n] !== 1'b0) fail($sformatf("m%0d_axis_tvalid is %b in core reset", n, m_tvalid[n]));
        held_valid[n] = 1'b0;
        continue;
      end
      if (core_edges > 2 && m_tvalid[n] !== 1'b0 && m_tvalid[n] !== 1'b1) fail($sformatf("m%0d_axis_tvalid is %b", n, m_tvalid[n]));
      if (held_valid[n]) begin
        if (m_tvalid[n] !== 1'b1) fail($sformatf("stream %0d: tvalid withdrawn before tready", n));
        else if ({m_tdata[n], m_tuser[n], m_tlast[n]} !== held_beat[n]) fail($sformatf("stream %0d: beat changed while stalled", n));
      end
      held_valid[n] = 1'b0;
      if (!m_tready[n]) ready_low_time[n] = $realtime;
      if (m_tvalid[n] === 1'b1) begin
        if (m_tready[n]) take_beat(n, m_tdata[n], m_tuser[n], m_tlast[n]);
        else begin
          held_valid[n] = 1'b1;
          held_beat[n] = {m_tdata[n], m_tuser[n], m_tlast[n]};
        end
      end
    end
    if (!core_rst_n) begin
      if (core_edges > 2 && s_tready !== 1'b0) fail($sformatf("s_axis_tready is %b in core reset", s_tready));
    end else if (s_tready === 1'b1 && tready_rise_time < 0.0) begin
      tready_rise_time = $realtime;
    end
    for (int n = 0; n < 6; n++) ready_next[n] = next_ready(n);
    #(core_drive);
    m_tready = ready_next;
  end

  // apb reset monitor
  int apb_edges = 0;
  always @(posedge apb_clk) begin
    apb_edges++;
    if (!apb_rst_n) begin
      apb_since_release = 0;
      if (apb_edges > 1 && apb_pready !== 1'b0) fail($sformatf("apb_pready is %b in APB reset", apb_pready));
    end else begin
      apb_since_release++;
    end
  end

  // apb master
  typedef struct packed {
    logic write;
    logic [11:0] address;
    logic [31:0] data;
    logic start_now;
  } apb_request_t;
  apb_request_t apb_requests [$];
  int apb_issued = 0;
  int apb_completed = 0;
  logic [31:0] apb_result_data;
  logic apb_result_error;

  function automatic void note_access(apb_request_t request, logic [31:0] rdata, logic slverr);
    if (slverr !== 1'b0 && slverr !== 1'b1) fail($sformatf("apb_pslverr is %b", slverr));
    if (request.write && slverr === 1'b0) note_write(request.address, request.data);
    if (!request.write && request.address == ADDR_STATUS && slverr === 1'b0 && rdata[31:2] !== 30'h0)
      fail($sformatf("STATUS reads %h, bits 31:2 should be 0", rdata));
    if (!request.write && request.address == ADDR_STATUS && slverr === 1'b0 && rdata[0] === 1'b0 && commit_pending) begin
      for (int c = 0; c < 6; c++) begin
        core_cfg[c] = committed[c];
        core_valid[c] = 1'b1;
      end
      commit_pending = 1'b0;
    end
  endfunction

  function automatic void note_write(logic [11:0] address, logic [31:0] data);
    int c;
    int register;
    if (address == ADDR_CTRL && data[0]) begin
      for (c = 0; c < 6; c++) begin
        if (core_cfg[c] != shadow[c]) core_valid[c] = 1'b0;
        committed[c] = shadow[c];
      end
      commit_pending = 1'b1;
      return;
    end
    if (address < 12'h100 || address >= 12'h1C0) return;
    c = int'(address - 12'h100) / 32;
    register = int'(address[4:2]);
    if (register > REG_GAIN) return;
    shadow[c][32 * register +: 32] = (register == REG_CFG) ? data & CFG_MASK : data;
  endfunction

  // Accesses run one at a time in this process. The tasks below queue a request
  // and wait, which keeps each call site small where the simulator inlines tasks.
  initial begin : apb_master
    apb_request_t request;
    int waits;
    int since;
    int resets;
    forever begin
      wait (apb_requests.size() > 0);
      request = apb_requests.pop_front();
      if (!request.start_now) begin
        @(posedge apb_clk);
        #(APB_DRIVE);
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request.write;
      apb_paddr = request.address;
      apb_pwdata = request.write ? request.data : next_random(main_random);
      since = apb_rst_n ? apb_since_release : 0;
      resets = apb_resets;
      @(posedge apb_clk);
      #(APB_DRIVE);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(posedge apb_clk);
        if (apb_pready === 1'b1) break;
        waits++;
        if (waits > 200) begin
          fail($sformatf("APB access to %h never completed", request.address));
          break;
        end
      end
      apb_result_data = apb_prdata;
      apb_result_error = apb_pslverr;
      #(APB_DRIVE);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_paddr = 12'(next_random(main_random));
      if (waits > 0 && since >= 4 && resets == apb_resets)
        fail($sformatf("APB access to %h took %0d wait states outside reset", request.address, waits));
      note_access(request, apb_result_data, apb_result_error);
      apb_completed++;
    end
  end

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, input logic start_now = 1'b0);
    int ticket;
    apb_request_t request;
    ticket = apb_issued++;
    request.write = write;
    request.address = address;
    request.data = wdata;
    request.start_now = start_now;
    apb_requests.push_back(request);
    wait (apb_completed > ticket);
    rdata = apb_result_data;
    slverr = apb_result_error;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, output logic slverr);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, slverr);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic slverr);
    apb_access(1'b0, address, 32'h0, data, slverr);
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] data);
    logic slverr;
    apb_write(address, data, slverr);
    if (slverr !== 1'b0) fail($sformatf("write of %h to %h answered with pslverr", data, address));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, string what, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    logic slverr;
    apb_read(address, data, slverr);
    if (slverr !== 1'b0 || (data & mask) !== (expected & mask))
      fail($sformatf("%s at %h reads %h (pslverr %b), expected %h", what, address, data, slverr, expected));
  endtask

  task automatic expect_error(logic write, logic [11:0] address, string what);
    logic [31:0] data;
    logic slverr;
    apb_access(write, address, 32'hFFFF_FFFF, data, slverr);
    if (slverr !== 1'b1) fail($sformatf("%s at %h did not answer with pslverr", what, address));
    if (!write && data !== 32'h0) fail($sformatf("%s at %h returned %h, expected 0", what, address, data));
  endtask

  task automatic write_carrier(int c, logic [95:0] value);
    write_ok(carrier_addr(c, REG_CFG), value[31:0]);
    write_ok(carrier_addr(c, REG_STEP), value[63:32]);
    write_ok(carrier_addr(c, REG_GAIN), value[95:64]);
  endtask

  task automatic read_carrier(int c, logic [95:0] value, string what);
    read_expect(carrier_addr(c, REG_CFG), value[31:0], {what, " CFG"});
    read_expect(carrier_addr(c, REG_STEP), value[63:32], {what, " STEP"});
    read_expect(carrier_addr(c, REG_GAIN), value[95:64], {what, " GAIN"});
  endtask

  // poll STATUS until PENDING reads 0
  task automatic wait_pending(string what, output int polls);
    logic [31:0] data;
    logic slverr;
    polls = 0;
    forever begin
      apb_read(ADDR_STATUS, data, slverr);
      polls++;
      if (data[0] === 1'b0) begin
        if (data[1] !== 1'b1 && core_rst_n) fail($sformatf("%s: STATUS %h, CORE_READY low after PENDING fell", what, data));
        break;
      end
      if (polls > 300) begin
        fail($sformatf("%s: PENDING still 1 after %0d polls", what, polls));
        break;
      end
    end
  endtask

  task automatic commit(string what);
    int polls;
    write_ok(ADDR_CTRL, 32'h1);
    wait_pending(what, polls);
  endtask

  task automatic configure(int set);
    for (int c = 0; c < 6; c++) write_carrier(c, set_config(set, c));
    commit($sformatf("commit of set %0d", set));
  endtask

  // both resets from time zero, at their minimum lengths
  task automatic start_up();
    int polls;
    fork
      begin
        #(APB_START + APB_RESET_MIN + 0.5);
        release_apb_reset();
      end
      begin
        #(core_reset_min);
        release_core_reset();
      end
    join
    repeat (2) @(posedge apb_clk);
    read_expect(ADDR_ID, ID_VALUE, "ID");
    read_expect(ADDR_REVISION, REVISION_VALUE, "REVISION after start-up");
    wait_pending("start-up", polls);
    repeat (4) @(posedge core_clk);
    if (s_tready !== 1'b1) fail("s_axis_tready low after start-up with the reset configuration loaded");
  endtask

  task automatic wait_beats(int count);
    while (accepted_beats < count) @(posedge core_clk);
  endtask

  // wait until every queued beat is accepted and every expected beat is out
  task automatic wait_drain(int limit = DRAIN_CYCLES);
    last_progress = $realtime;
    while (!(input_idle() && output_idle())) begin
      @(posedge core_clk);
      if ($realtime - last_progress > limit * period_ns) begin
        fail($sformatf("no progress for %0d cycles: %0d beats queued, symbols pending %0d %0d %0d %0d %0d %0d",
                       limit, queued(0) + queued(1) + queued(2) + queued(3) + queued(4) + queued(5) + queued(6),
                       expect_tail[0] - expect_head[0], expect_tail[1] - expect_head[1], expect_tail[2] - expect_head[2],
                       expect_tail[3] - expect_head[3], expect_tail[4] - expect_head[4], expect_tail[5] - expect_head[5]));
        finish_run();
      end
    end
  endtask

  task automatic check_counts();
    repeat (70) @(posedge apb_clk);
    for (int c = 0; c < 6; c++) begin
      if (!counts_known[c]) continue;
      read_expect(carrier_addr(c, REG_SHORT), 32'(expect_short[c]), $sformatf("carrier %0d SHORT", c), 32'hFFFF);
      read_expect(carrier_addr(c, REG_LONG), 32'(expect_long[c]), $sformatf("carrier %0d LONG", c), 32'hFFFF);
      read_expect(carrier_addr(c, REG_DROP), 32'(expect_drop[c]), $sformatf("carrier %0d DROP", c), 32'hFFFF);
    end
    read_expect(ADDR_BAD_DEST, 32'(expect_bad_dest), "BAD_DEST", 32'hFFFF);
  endtask

  function automatic int cycles_between(realtime from, realtime to);
    return $rtoi((to - from) / period_ns + 0.5);
  endfunction

  function automatic int symbol_cycles();
    realtime last;
    last = 0.0;
    for (int n = 0; n < 6; n++) begin
      if (first_output_time[n] < 0.0) return -1;
      if (first_output_time[n] > last) last = first_output_time[n];
    end
    return cycles_between(first_accept_time, last);
  endfunction

  task automatic finish_run();
    if (hold_checked > 0)
      $display("input hold-off: %0d first beats checked, %0d of them at the bound", hold_checked, hold_at_bound);
    if (loose_symbols > loose_allowed)
      fail($sformatf("%0d symbols were checked without data", loose_symbols));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  task automatic plain_run(string name, schedule_t order, ready_t ready);
    load_case(name);
    start_up();
    configure(0);
    schedule = order;
    ready_mode = ready;
    queue_case(-1);
    wait_drain();
    check_counts();
  endtask

  // runs
  task automatic run_workload();
    int cycles;
    plain_run("workload", ROUND_ROBIN, READY_ALWAYS);
    cycles = symbol_cycles();
    if (cycles < 0) fail("a stream never started its first symbol");
    $display("FIGURE symbol_cycles %0d", cycles);
    $display("FIGURE traffic_from_ns %0.1f", first_accept_time);
    $display("FIGURE traffic_to_ns %0.1f", last_output_time);
    $display("symbol_cycles %0d against a goal of %0d", cycles, FIGURE_GOAL);
  endtask

  task automatic run_runs16();
    int cycles;
    plain_run("workload", RUNS16, READY_ALWAYS);
    cycles = symbol_cycles();
    $display("FIGURE runs16_cycles %0d", cycles);
    if (cycles < 0 || cycles > FIGURE_GOAL)
      fail($sformatf("runs of 16 beats took %0d cycles to the last stream, over %0d", cycles, FIGURE_GOAL));
  endtask

  // After the case, each carrier in turn gets a run of short symbols of 2 to
  // HOLD_BEATS beats, whose first beats wait for the carrier's symbol queue.
  task automatic run_sequential();
    int s;
    plain_run("mixed", SEQUENTIAL, READY_ALWAYS);
    for (int c = 0; c < 6; c++)
      for (int i = 0; i < HOLD_SYMBOLS; i++) begin
        s = sweep_symbol(c, i, HOLD_BEATS);
        if (s < 0) fail($sformatf("carrier %0d has no symbol of %0d beats", c, HOLD_BEATS));
        else queue_symbol(s, 0, 1'b1, 2 + (5 * i + c) % (HOLD_BEATS - 1));
      end
    wait_drain();
    check_counts();
    if (hold_checked < 6 * (HOLD_SYMBOLS - HOLD_LAG))
      fail($sformatf("%0d first beats checked for hold-off, %0d expected", hold_checked, 6 * (HOLD_SYMBOLS - HOLD_LAG)));
  endtask

  task automatic run_delay_gain();
    check_ramp_on = 1'b1;
    plain_run("delay_gain", ROUND_ROBIN, READY_ALWAYS);
    $display("reference REs checked against the cyclic shift: %0d", ramp_checked);
    for (int p = 0; p < 2; p++)
      if (ramp_sides[p][0] == 0 || ramp_sides[p][1] == 0)
        fail($sformatf("no port %0d reference RE with a non-zero STEP on both sides of DC", p));
  endtask

  task automatic run_mbsfn();
    check_mbsfn_on = 1'b1;
    plain_run("mbsfn", ROUND_ROBIN, READY_ALWAYS);
    $display("MBSFN RS symbols checked: %0d, equalized: %0d", mbsfn_reference_checked, mbsfn_checked);
    if (mbsfn_checked == 0) fail("no MBSFN symbol with equal layers in CDD to equalize");
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    logic slverr;
    int target;
    int reads;
    realtime stop;
    load_case("short_long");
    start_up();
    configure(0);
    queue_case(-1);
    target = 0;
    while (sym_beats[target] < 8 && target < case_symbols - 1) target++;
    while (sym_accepted[target] < sym_beats[target] / 2 && !input_idle()) @(posedge core_clk);
    if (sym_accepted[target] == 0 || sym_accepted[target] >= sym_beats[target]) fail("core reset did not land inside a symbol");
    $display("core reset after beat %0d of %0d of symbol %0d on carrier %0d", sym_accepted[target], sym_beats[target],
             target, sym_carrier[target]);

    // long reset, with CORE_READY watched
    core_phase();
    assert_core_reset();
    stop = $realtime + 400.0;
    read_expect(ADDR_REVISION, REVISION_VALUE, "REVISION during core reset");
    while ($realtime < stop - 3 * APB_PERIOD) apb_read(ADDR_STATUS, data, slverr);
    if (data[1] !== 1'b0) fail($sformatf("STATUS %h during core reset, CORE_READY should be 0", data));
    #(stop - $realtime);
    release_core_reset();

    // reload without a new commit
    reads = 0;
    forever begin
      apb_read(ADDR_STATUS, data, slverr);
      reads++;
      if (tready_rise_time < 0.0 && data[0] !== 1'b1)
        fail($sformatf("STATUS %h while s_axis_tready is still low after core reset", data));
      if (data[0] === 1'b0) begin
        if (tready_rise_time < 0.0) fail("PENDING fell before s_axis_tready rose");
        if (data[1] !== 1'b1) fail($sformatf("STATUS %h after the reload", data));
        break;
      end
      if (reads > 300) begin
        fail("reload after core reset never completed");
        break;
      end
    end
    $display("reload after core reset: %0d STATUS reads, s_axis_tready rose %0d cycles after release",
             reads, cycles_between(core_release_time, tready_rise_time));
    for (int c = 0; c < 6; c++) read_carrier(c, set_config(0, c), $sformatf("carrier %0d after core reset", c));
    read_expect(ADDR_REVISION, REVISION_VALUE, "REVISION after core reset");

    wait_drain();
    $display("DROP after core reset: %0d %0d %0d %0d %0d %0d",
             expect_drop[0], expect_drop[1], expect_drop[2], expect_drop[3], expect_drop[4], expect_drop[5]);
    check_counts();
  endtask

  task automatic run_commit();
    logic [31:0] data;
    logic [95:0] value;
    logic slverr;
    int polls;
    int remaining;
    int open_count;
    load_case("commit");
    start_up();

    // registers at reset
    read_expect(ADDR_CTRL, 32'h0, "CTRL");
    read_expect(ADDR_STATUS, 32'h2, "STATUS", 32'h3);
    read_expect(ADDR_BAD_DEST, 32'h0, "BAD_DEST", 32'hFFFF);
    for (int c = 0; c < 6; c++) begin
      read_carrier(c, set_config(SET_RESET, c), $sformatf("carrier %0d at reset", c));
      for (int r = REG_SHORT; r <= REG_DROP; r++) read_expect(carrier_addr(c, r), 32'h0, "count at reset", 32'hFFFF);
    end

    // errors
    expect_error(1'b0, 12'h014, "read of an unmapped address");
    expect_error(1'b0, 12'h01C, "read of an unmapped address");
    expect_error(1'b0, 12'h0FC, "read of an unmapped address");
    expect_error(1'b0, carrier_addr(0, 6), "read of an unmapped carrier offset");
    expect_error(1'b0, carrier_addr(6, 0), "read of carrier 6");
    expect_error(1'b1, 12'h040, "write to an unmapped address");
    expect_error(1'b1, ADDR_ID, "write to ID");
    expect_error(1'b1, ADDR_STATUS, "write to STATUS");
    expect_error(1'b1, ADDR_BAD_DEST, "write to BAD_DEST");
    expect_error(1'b1, ADDR_REVISION, "write to REVISION");
    expect_error(1'b1, carrier_addr(2, REG_SHORT), "write to SHORT");
    expect_error(1'b1, carrier_addr(3, REG_DROP), "write to DROP");
    read_expect(ADDR_ID, ID_VALUE, "ID after a write");
    read_expect(ADDR_REVISION, REVISION_VALUE, "REVISION after a write");
    read_expect(carrier_addr(2, REG_SHORT), 32'h0, "SHORT after a write", 32'hFFFF);
    write_ok(carrier_addr(4, REG_CFG), 32'hFFFF_FFFF);
    read_expect(carrier_addr(4, REG_CFG), CFG_MASK, "CFG with every bit written");

    // a write changes its own register only
    for (int c = 0; c < 6; c++) begin
      value = {next_random(main_random), next_random(main_random), next_random(main_random) & CFG_MASK};
      write_carrier(c, value);
      for (int r = REG_CFG; r <= REG_GAIN; r++) begin
        data = next_random(main_random);
        write_ok(carrier_addr(c, r), data);
        value[32 * r +: 32] = (r == REG_CFG) ? data & CFG_MASK : data;
        read_carrier(c, value, $sformatf("carrier %0d after a write to register %0d", c, r));
      end
    end

    // set 0 through a commit, then a refused one during a core reset
    configure(0);
    core_phase();
    assert_core_reset();
    repeat (12) @(posedge apb_clk);
    apb_read(ADDR_STATUS, data, slverr);
    if (data[0] === 1'b1) begin
      for (int c = 0; c < 6; c++) write_carrier(c, set_config(1, c));
      expect_error(1'b1, ADDR_CTRL, "COMMIT while a reload is pending");
      read_carrier(0, set_config(1, 0), "carrier 0 written while pending");
    end else begin
      $display("note: PENDING reads 0 during core reset, so the refused COMMIT was not tried");
    end
    #(core_reset_min);
    release_core_reset();
    wait_pending("reload", polls);
    for (int c = 0; c < 6; c++) write_carrier(c, set_config(0, c));

    // set 1 committed while set-0 symbols are still arriving
    schedule = ROUND_ROBIN;
    ready_mode = READY_LIGHT;
    hold_set1 = 1'b1;
    queue_case(-1);
    wait_beats(200);
    for (int c = 0; c < 6; c++) write_carrier(c, set_config(1, c));
    for (int c = 0; c < 6; c++) read_carrier(c, set_config(1, c), $sformatf("carrier %0d set 1", c));
    forever begin
      remaining = 0;
      for (int s = 0; s < case_symbols; s++)
        if (sym_set[s] == 0 && sym_accepted[s] == 0) remaining++;
      if (remaining == 0) break;
      @(posedge core_clk);
    end
    open_count = 0;
    for (int c = 0; c < 6; c++) open_count += carrier_open[c] ? 1 : 0;
    if (open_count == 0) fail("no set-0 symbol was open when COMMIT was written");
    write_ok(ADDR_CTRL, 32'h1);
    value = set_config(0, 3);
    write_ok(carrier_addr(3, REG_CFG), value[31:0]);
    wait_pending("commit of set 1", polls);
    hold_set1 = 1'b0;
    $display("commit of set 1 with %0d carriers inside a symbol, %0d polls", open_count, polls);
    read_expect(carrier_addr(3, REG_CFG), value[31:0], "carrier 3 CFG written while pending");

    wait_drain();
    check_counts();
  endtask

  task automatic run_backpressure();
    plain_run("mixed", ROUND_ROBIN, READY_HEAVY);
  endtask

  task automatic run_bad_dest();
    load_case("mixed");
    start_up();
    configure(0);
    ready_mode = READY_LIGHT;
    queue_bad_beats(5);
    queue_case(-1);
    wait_beats(300);
    queue_bad_beats(37);
    wait_beats(1500);
    queue_bad_beats(200);
    wait_drain();
    if (expect_bad_dest != 242) fail($sformatf("%0d bad beats accepted, 242 sent", expect_bad_dest));
    check_counts();
  endtask

  // the i-th symbol of a carrier with at least min_beats beats, in turn
  function automatic int sweep_symbol(int c, int i, int min_beats = SWEEP_LENGTH);
    int found;
    int count;
    count = 0;
    for (int s = 0; s < case_symbols; s++)
      if (sym_carrier[s] == c && sym_beats[s] >= min_beats) count++;
    if (count == 0) return -1;
    found = 0;
    for (int s = 0; s < case_symbols; s++)
      if (sym_carrier[s] == c && sym_beats[s] >= min_beats) begin
        if (found == i % count) return s;
        found++;
      end
    return -1;
  endfunction

  // SWEEP_LENGTH is odd, so the ends of BUFFER_BEATS symbols in a row fall on
  // every position of a lane's layer buffer. SWEEP_AHEAD symbols per carrier keep
  // its lane busy.
  task automatic sweep_symbol_ends(logic with_last, int bad_beats, int idle_carrier, int idle_beats);
    int sent [6];
    int total;
    int burst;
    int ready;
    real cycles;
    string kind;
    kind = "first beats";
    if (with_last) kind = "TLAST";
    total = with_last ? BUFFER_BEATS : BUFFER_BEATS + 1;
    for (int c = 0; c < 6; c++) begin
      sent[c] = 0;
      sweep_starts[c] = 0;
      if (sweep_symbol(c, 0) < 0) begin
        fail($sformatf("carrier %0d has no symbol of %0d beats", c, SWEEP_LENGTH));
        sent[c] = total;
      end
    end
    sweep_on = 1'b1;
    forever begin
      ready = 0;
      for (int c = 0; c < 6; c++) begin
        if (sent[c] == total) begin
          ready++;
          continue;
        end
        if (queued(c) == 0 && expect_tail[c] - expect_head[c] < SWEEP_AHEAD) begin
          queue_symbol(sweep_symbol(c, sent[c]), 0, with_last || sent[c] == total - 1, SWEEP_LENGTH);
          sent[c]++;
        end
      end

      // bursts of bad and idle beats while the input is free
      if (bad_beats > 0 && queued(6) == 0 && input_queues_empty()) begin
        burst = (bad_beats < 64) ? bad_beats : 64;
        queue_bad_beats(burst);
        bad_beats -= burst;
      end
      if (with_last && idle_beats > 0 && queued(idle_carrier) == 0 && !carrier_open[idle_carrier]
          && (sent[idle_carrier] == total || expect_tail[idle_carrier] - expect_head[idle_carrier] >= SWEEP_AHEAD)) begin
        burst = (idle_beats < 256) ? idle_beats : 256;
        queue_idle_beats(idle_carrier, burst);
        idle_beats -= burst;
      end
      if (ready == 6 && bad_beats == 0 && (idle_beats == 0 || !with_last)) break;
      @(posedge core_clk);
    end
    wait_drain();
    sweep_on = 1'b0;

    // mapping rate with the lane kept busy
    for (int n = 0; n < 6; n++) begin
      if (sweep_starts[n] < 2) begin
        fail($sformatf("stream %0d sent %0d symbols of the sweep", n, sweep_starts[n]));
        continue;
      end
      cycles = (sweep_last[n] - sweep_first[n]) / period_ns / real'(sweep_starts[n] - 1);
      $display("stream %0d: %0d symbols closed by %s, %0.1f cycles each", n, sweep_starts[n], kind, cycles);
      if (cycles > real'(RATE_BOUND))
        fail($sformatf("stream %0d took %0.1f cycles per symbol with its lane busy, over %0d", n, cycles, RATE_BOUND));
    end
  endtask

  // every stream must start a grid within CLOSE_BOUND cycles of the last beat sent
  task automatic grids_within_bound();
    int started [6];
    for (int n = 0; n < 6; n++) started[n] = output_beats[n];
    while (!input_idle()) @(posedge core_clk);
    repeat (CLOSE_BOUND) @(posedge core_clk);
    for (int n = 0; n < 6; n++)
      if (output_beats[n] == started[n]) fail($sformatf("stream %0d started no grid within %0d cycles of the close", n, CLOSE_BOUND));
    wait_drain();
  endtask

  task automatic run_first_flag();
    int last_of [6];
    int shorts_closed;
    int cut;
    int after [6];
    logic was_cut [6];
    logic [31:0] data;
    logic slverr;
    int counted;
    load_case("short_long");
    start_up();
    configure(0);

    // one-beat symbols with first and TLAST, then symbols closed by such a beat,
    // each on an idle lane and followed by nothing until its grid is out
    ready_mode = READY_ALWAYS;
    for (int c = 0; c < 6; c++) queue_symbol(sweep_symbol(c, 0), 0, 1'b1, 1, 1'b1);
    grids_within_bound();
    for (int c = 0; c < 6; c++) begin
      queue_symbol(sweep_symbol(c, 1), 0, 1'b0, SWEEP_LENGTH, 1'b1);
      queue_symbol(sweep_symbol(c, 2), 0, 1'b1, 1);
    end
    grids_within_bound();
    if (timed_checked != 12) fail($sformatf("%0d grids timed from their close, 12 expected", timed_checked));
    $display("grids on idle lanes started at most %0d cycles after the close, bound %0d", close_latency_max, CLOSE_BOUND);
    ready_mode = READY_HALF;

    // a symbol's tail with no first beat on every idle carrier
    for (int c = 0; c < 6; c++) begin
      last_of[c] = -1;
      for (int s = 0; s < case_symbols; s++)
        if (sym_carrier[s] == c) last_of[c] = s;
    end
    for (int c = 0; c < 6; c++)
      for (int s = 0; s < case_symbols; s++)
        if (sym_carrier[s] == c && sym_beats[s] >= 4) begin
          queue_symbol(s, sym_beats[s] / 2);
          break;
        end

    // symbols closed by the next first beat instead of TLAST
    shorts_closed = 0;
    for (int s = 0; s < case_symbols; s++) begin
      if (s != last_of[sym_carrier[s]] && (sym_mem[s][13] || sym_rank[s] % 2 == 1)) begin
        queue_symbol(s, 0, 1'b0);
        if (sym_mem[s][13]) shorts_closed++;
      end else begin
        queue_symbol(s);
      end
    end
    if (shorts_closed == 0) fail("no short symbol is followed by another of its carrier");
    $display("%0d short symbols closed by the next first beat", shorts_closed);

    // core reset while grid symbols are partly sent
    forever begin
      @(posedge core_clk);
      cut = 0;
      for (int n = 0; n < 6; n++) cut += (position[n] > 100 && position[n] < 1100) ? 1 : 0;
      if (cut >= 2 || input_idle()) break;
    end
    for (int n = 0; n < 6; n++) begin
      was_cut[n] = position[n] > 0;
      after[n] = output_beats[n];
    end
    if (cut == 0) fail("no grid symbol was partly sent at the core reset");
    $display("core reset with %0d grid symbols partly sent", cut);
    core_phase();
    assert_core_reset();
    #(core_reset_min);
    release_core_reset();
    for (int c = 0; c < 6; c++) queue_symbol(find_symbol(c, 0));

    wait_drain();
    for (int n = 0; n < 6; n++)
      if (was_cut[n] && output_beats[n] == after[n]) fail($sformatf("stream %0d sent nothing after its symbol was cut", n));

    // symbol ends over the whole layer buffer, with BAD_DEST and one DROP count
    // driven past saturation
    ready_mode = READY_ALWAYS;
    sweep_symbol_ends(1'b0, 16'hFFFF + SATURATE_EXTRA, 0, 0);
    sweep_symbol_ends(1'b1, 0, SATURATE_CARRIER, 16'hFFFF + SATURATE_EXTRA);
    if (expect_bad_dest != 16'hFFFF || expect_drop[SATURATE_CARRIER] != 16'hFFFF)
      fail($sformatf("BAD_DEST at %h and carrier %0d DROP at %h in the model, short of saturation",
                     expect_bad_dest, SATURATE_CARRIER, expect_drop[SATURATE_CARRIER]));
    check_counts();

    // APB reset alone keeps the counts, and the first read after it gives the reset value
    counted = -1;
    for (int c = 5; c >= 0; c--)
      if (expect_drop[c] > 0) counted = c;
    if (counted < 0) fail("no DROP count to keep over an APB reset");
    else begin
      apb_phase();
      assert_apb_reset();
      #(APB_RESET_MIN);
      release_apb_reset();
      apb_access(1'b0, carrier_addr(counted, REG_DROP), 32'h0, data, slverr, 1'b1);
      if (slverr !== 1'b0 || data !== 32'h0)
        fail($sformatf("carrier %0d DROP read %h (pslverr %b) in the first access after APB reset, expected 0",
                       counted, data, slverr));
      check_counts();
    end
  endtask

  // resets run pieces
  task automatic apb_reset_in_access(logic write, int cycle);
    logic [31:0] data;
    logic [31:0] value;
    logic slverr;
    value = next_random(main_random);
    fork
      apb_access(write, write ? carrier_addr(2, REG_GAIN) : ADDR_ID, value, data, slverr);
      begin
        @(posedge apb_clk);
        repeat (cycle) @(posedge apb_clk);
        #(APB_DRIVE + 0.5 + real'(draw(800)) / 100.0);
        assert_apb_reset();
        #(APB_RESET_MIN);
        release_apb_reset();
      end
    join
    if (slverr !== 1'b0) fail($sformatf("access held over an APB reset ended with pslverr (cycle %0d)", cycle));
    if (write) read_expect(carrier_addr(2, REG_GAIN), value, "GAIN written across an APB reset");
    else if (data !== ID_VALUE) fail($sformatf("ID read across an APB reset returned %h", data));
  endtask

  task automatic apb_reset_then_access(logic write);
    logic [31:0] data;
    logic [31:0] value;
    logic slverr;
    value = next_random(main_random);
    apb_phase();
    assert_apb_reset();
    #(APB_RESET_MIN);
    release_apb_reset();
    apb_access(write, write ? carrier_addr(4, REG_STEP) : ADDR_ID, value, data, slverr, 1'b1);
    if (slverr !== 1'b0) fail("access in the first cycle after APB reset ended with pslverr");
    if (write) read_expect(carrier_addr(4, REG_STEP), value, "STEP written in the first cycle after APB reset");
    else if (data !== ID_VALUE) fail($sformatf("ID read in the first cycle after APB reset returned %h", data));
  endtask

  task automatic send_and_drain(int s);
    if (s < 0) begin
      fail("the case has no symbol for this carrier and set");
      return;
    end
    queue_symbol(s);
    wait_drain();
  endtask

  task automatic apb_reset_in_commit(int offset, int set, int c);
    int polls;
    write_carrier(c, set_config(set, c));
    write_ok(ADDR_CTRL, 32'h1);
    repeat (offset) @(posedge apb_clk);
    #(APB_DRIVE + 0.5 + real'(draw(800)) / 100.0);
    assert_apb_reset();
    #(APB_RESET_MIN);
    release_apb_reset();
    read_expect(carrier_addr(c, REG_CFG), 32'h0, "CFG after APB reset");
    read_expect(ADDR_REVISION, REVISION_VALUE, "REVISION after APB reset");
    wait_pending($sformatf("APB reset %0d cycles into a commit", offset), polls);
    write_carrier(c, set_config(set, c));
    commit("commit after APB reset");
    send_and_drain(find_symbol(c, set));
  endtask

  task automatic core_reset_in_commit(int offset, int set, int c);
    logic [95:0] value;
    int polls;
    write_carrier(c, set_config(set, c));
    write_ok(ADDR_CTRL, 32'h1);
    repeat (offset) @(posedge apb_clk);
    #(APB_DRIVE + 0.5 + real'(draw(800)) / 100.0);
    assert_core_reset();
    queue_symbol(find_symbol(c, set));
    #(core_reset_min);
    release_core_reset();
    wait_pending($sformatf("core reset %0d cycles into a commit", offset), polls);
    value = set_config(set, c);
    read_expect(carrier_addr(c, REG_CFG), value[31:0], "CFG after core reset");
    read_expect(ADDR_REVISION, REVISION_VALUE, "REVISION after core reset");
    wait_drain();
  endtask

  task automatic both_resets_in_commit(int offset, int set, int c, int plain);
    logic [31:0] data;
    logic slverr;
    int polls;
    realtime apb_length;
    write_carrier(c, set_config(set, c));
    write_ok(ADDR_CTRL, 32'h1);
    repeat (offset) @(posedge apb_clk);
    #(APB_DRIVE + 0.5 + real'(draw(800)) / 100.0);
    apb_length = (offset % 2 == 1) ? APB_RESET_MIN + 60.0 : APB_RESET_MIN;
    assert_apb_reset();
    assert_core_reset();
    queue_symbol(plain);
    fork
      begin
        #(apb_length);
        release_apb_reset();
        apb_access(1'b0, ADDR_ID, 32'h0, data, slverr, 1'b1);
        if (data !== ID_VALUE || slverr !== 1'b0) fail($sformatf("ID read right after both resets returned %h", data));
        read_expect(ADDR_REVISION, REVISION_VALUE, "REVISION after both resets");
      end
      begin
        #(core_reset_min);
        release_core_reset();
      end
    join
    wait_pending($sformatf("both resets %0d cycles into a commit", offset), polls);
    read_expect(carrier_addr(c, REG_CFG), 32'h0, "CFG after both resets");
    wait_drain();
  endtask

  // Both resets overlap, and the APB reset's first edge falls two to four
  // core_clk edges after the core reset's release, while the core still sees
  // the reload request high. The reset configuration must be loaded.
  task automatic apb_reset_at_core_release(int plain [6]);
    int polls;
    realtime apb_rise;
    core_phase();
    assert_core_reset();
    #(core_reset_min);
    @(posedge apb_clk);
    apb_rise = $realtime;
    #(APB_DRIVE);
    assert_apb_reset();
    while ($realtime < apb_rise + APB_PERIOD - 3.0 * period_ns) @(posedge core_clk);
    #(core_drive);
    release_core_reset();
    for (int c = 0; c < 6; c++) queue_symbol(plain[c]);
    #(APB_RESET_MIN);
    release_apb_reset();
    wait_pending("APB reset at the core's release", polls);
    wait_drain();
  endtask

  task automatic run_resets();
    int polls;
    int length;
    int plain [6];
    int base;
    load_case("commit");
    for (int c = 0; c < 6; c++) plain[c] = make_plain_symbol(c, 0);
    loose_allowed = 1;
    start_up();
    configure(0);

    // APB reset in each cycle of an access, traffic going on
    ready_mode = READY_LIGHT;
    queue_case(0);
    wait_beats(100);
    for (int cycle = 0; cycle < 2; cycle++) begin
      apb_reset_in_access(1'b1, cycle);
      apb_reset_in_access(1'b0, cycle);
    end
    apb_reset_then_access(1'b0);
    apb_reset_then_access(1'b1);
    for (int c = 0; c < 6; c++) begin
      read_expect(carrier_addr(c, REG_CFG), 32'h0, "CFG after APB reset");
      if (c != 4) read_expect(carrier_addr(c, REG_STEP), 32'h0, "STEP after APB reset");
    end
    wait_drain();
    check_counts();

    // length of an undisturbed commit in apb_clk cycles
    for (int c = 0; c < 6; c++) write_carrier(c, set_config(1, c));
    write_ok(ADDR_CTRL, 32'h1);
    base = apb_edges;
    wait_pending("measured commit", polls);
    length = apb_edges - base;
    $display("commit handshake: PENDING read 0 after %0d apb_clk cycles", length);

    // each reset in each cycle of a commit
    for (int offset = 0; offset <= length + 2; offset++) apb_reset_in_commit(offset, offset % 2, offset % 6);
    for (int offset = 0; offset <= length + 2; offset++) core_reset_in_commit(offset, (offset + 1) % 2, (offset + 3) % 6);
    for (int offset = 0; offset <= length + 2; offset++) both_resets_in_commit(offset, offset % 2, offset % 6, plain[offset % 6]);
    configure(0);
    apb_reset_at_core_release(plain);

    // resets in mid-stream
    configure(0);
    queue_case(0);
    base = accepted_beats;
    wait_beats(base + 150);
    core_phase();
    assert_core_reset();
    #(core_reset_min);
    release_core_reset();
    wait_beats(base + 600);
    core_phase();
    assert_core_reset();
    #(core_reset_min);
    release_core_reset();
    wait_beats(base + 1000);
    driver_paused = 1'b1;
    core_phase();
    assert_apb_reset();
    assert_core_reset();
    #(core_reset_min);
    release_core_reset();
    release_apb_reset();
    configure(0);
    driver_paused = 1'b0;
    wait_drain();
    check_counts();
    $display("resets: %0d core, %0d APB, %0d symbols checked without data", core_resets, apb_resets, loose_symbols);
  endtask

  // main
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($value$plusargs("seed=%d", seed));
    core_high = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    core_low = period_ns - core_high;
    core_drive = period_ns / 5.0;
    core_reset_min = (64.0 * period_ns > 50.0) ? 64.0 * period_ns : 50.0;

    for (int c = 0; c < 7; c++) begin
      beat_head[c] = 0;
      beat_tail[c] = 0;
    end
    for (int c = 0; c < 6; c++) begin
      expect_head[c] = 0;
      expect_tail[c] = 0;
      shadow[c] = set_config(SET_RESET, c);
      committed[c] = set_config(SET_RESET, c);
      core_cfg[c] = set_config(SET_RESET, c);
      core_valid[c] = 1'b1;
      carrier_open[c] = 1'b0;
      open_sym[c] = 0;
      open_slot[c] = 0;
      data_seen[c] = 0;
      sweep_starts[c] = 0;
      sweep_first[c] = 0.0;
      sweep_last[c] = 0.0;
      open_beats[c] = 0;
      open_known[c] = 1'b0;
      open_cfg[c] = '0;
      expect_short[c] = 0;
      expect_long[c] = 0;
      expect_drop[c] = 0;
      counts_known[c] = 1'b1;
      position[c] = 0;
      held_valid[c] = 1'b0;
      held_beat[c] = '0;
      mismatch_reported[c] = 1'b0;
      first_output_time[c] = -1.0;
      output_beats[c] = 0;
      stall_left[c] = 0;
      ready_random[c] = 32'h9E37_79B9 * (seed * 8 + c + 1);
      hold_run[c] = -1;
      hold_run_start[c] = 0.0;
      ready_low_time[c] = -1.0;
      for (int slot = 0; slot < EXPECT_DEPTH; slot++) hold_accept[c][slot] = -1.0;
    end
    for (int p = 0; p < 2; p++) begin
      ramp_sides[p][0] = 0;
      ramp_sides[p][1] = 0;
    end
    main_random = 32'h2545_F491 * (seed * 2 + 1);
    driver_random = 32'h6C07_8965 * (seed * 2 + 1);
    presented = '0;

    fork
      forever begin
        #(core_low);
        core_clk = 1'b1;
        #(core_high);
        core_clk = 1'b0;
      end
      begin
        #(APB_START);
        forever begin
          apb_clk = 1'b1;
          #(APB_PERIOD / 2.0);
          apb_clk = 1'b0;
          #(APB_PERIOD / 2.0);
        end
      end
      begin
        #(WATCHDOG);
        fail("watchdog");
        finish_run();
      end
    join_none

    $display("run %s, seed %0d, core_clk %0.3f ns", test, seed, period_ns);
    case (test)
      "workload": run_workload();
      "sfbc_rsv": plain_run("sfbc_rsv", ROUND_ROBIN, READY_LIGHT);
      "sequential": run_sequential();
      "delay_gain": run_delay_gain();
      "core_reset": run_core_reset();
      "commit": run_commit();
      "mbsfn": run_mbsfn();
      "resets": run_resets();
      "backpressure": run_backpressure();
      "bad_dest": run_bad_dest();
      "runs16": run_runs16();
      "first_flag": run_first_flag();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
