`timescale 1ns/1ps

module commit_hold_tb;

  import prm_pkg::*;
  import prm_tb_pkg::*;

  localparam int SYMBOLS = 48;
  localparam int TRIALS = 6;
  localparam int TRIAL_SYMBOLS = 8;
  localparam int ERROR_LIMIT = 20;
  localparam int DRAIN_CYCLES = 40000;
  localparam int POLL_LIMIT = 300;
  localparam realtime APB_START = 3.217;
  localparam realtime APB_DRIVE = 1.0;
  localparam realtime APB_RESET_MIN = 40.0;
  localparam realtime WATCHDOG = 500000.0;

  // commit moment of each trial, counted in core_clk cycles from the
  // acceptance of the trial's symbol COMMIT_AFTER
  localparam int COMMIT_AFTER [TRIALS] = '{4, 5, 5, 6, 5, 4};
  localparam int COMMIT_DELAY [TRIALS] = '{20, 600, 1000, 300, -1, 300};

  // A trial with COMMIT_DELAY -1 aims its COMMIT write so that its next
  // first beat is accepted between the write and PENDING reading 0. The delay
  // is the interval between the same two acceptances in trial 0 less
  // COMMIT_LEAD, so trial 0 must have a fixed delay.
  localparam int COMMIT_LEAD = 40;

  // clocks and resets
  real period_ns = 0.943;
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

  // grid outputs, every ready held high
  wire [63:0] m_tdata [6];
  wire [9:0] m_tuser [6];
  wire [5:0] m_tlast;
  wire [5:0] m_tvalid;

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
    .m0_axis_tready(1'b1),
    .m1_axis_tdata(m_tdata[1]),
    .m1_axis_tuser(m_tuser[1]),
    .m1_axis_tlast(m_tlast[1]),
    .m1_axis_tvalid(m_tvalid[1]),
    .m1_axis_tready(1'b1),
    .m2_axis_tdata(m_tdata[2]),
    .m2_axis_tuser(m_tuser[2]),
    .m2_axis_tlast(m_tlast[2]),
    .m2_axis_tvalid(m_tvalid[2]),
    .m2_axis_tready(1'b1),
    .m3_axis_tdata(m_tdata[3]),
    .m3_axis_tuser(m_tuser[3]),
    .m3_axis_tlast(m_tlast[3]),
    .m3_axis_tvalid(m_tvalid[3]),
    .m3_axis_tready(1'b1),
    .m4_axis_tdata(m_tdata[4]),
    .m4_axis_tuser(m_tuser[4]),
    .m4_axis_tlast(m_tlast[4]),
    .m4_axis_tvalid(m_tvalid[4]),
    .m4_axis_tready(1'b1),
    .m5_axis_tdata(m_tdata[5]),
    .m5_axis_tuser(m_tuser[5]),
    .m5_axis_tlast(m_tlast[5]),
    .m5_axis_tvalid(m_tvalid[5]),
    .m5_axis_tready(1'b1),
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
  logic [31:0] count_mem [0:1];
  logic [31:0] cfg_mem [0:35];
  logic [31:0] sym_mem [0:SYMBOLS-1];
  logic [127:0] beat_mem [0:SYMBOLS-1];
  logic [63:0] grid0_mem [0:SYMBOLS*NUM_RE-1];
  logic [63:0] grid1_mem [0:SYMBOLS*NUM_RE-1];
  int trial_first [TRIALS];

  // symbol state
  realtime accept_time [SYMBOLS];
  realtime grid_time [SYMBOLS];
  logic match [SYMBOLS][2];
  int miss_k [SYMBOLS][2];
  logic [63:0] miss_data [SYMBOLS][2];
  int used_set [SYMBOLS];
  logic grid_done [SYMBOLS];

  // commits, one per trial
  realtime commit_done [TRIALS];
  realtime pending_clear [TRIALS];
  int old_set [TRIALS];
  logic held_at_commit [TRIALS];
  int commit_after_cycles [TRIALS];

  int errors = 0;
  logic input_held = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic int carrier_of(int s);
    return int'(sym_mem[s][2:0]);
  endfunction

  function automatic logic [8:0] tags_of(int s);
    return sym_mem[s][11:3];
  endfunction

  function automatic logic [63:0] grid_word(int set, int s, int k);
    return (set == 0) ? grid0_mem[s * NUM_RE + k] : grid1_mem[s * NUM_RE + k];
  endfunction

  function automatic int cycles_between(realtime from, realtime to);
    return $rtoi((to - from) / period_ns + ((to >= from) ? 0.5 : -0.5));
  endfunction

  function automatic logic [95:0] set_config(int set, int carrier);
    int base;
    base = set * 18 + carrier * 3;
    return {cfg_mem[base + 2], cfg_mem[base + 1], cfg_mem[base] & CFG_MASK};
  endfunction

  // CELL_ID, MBSFN_ID, MODE, STEP0, STEP1, GAIN0 and GAIN1
  function automatic logic fields_differ(logic [95:0] a, logic [95:0] b);
    return a[8:0] != b[8:0] && a[23:16] != b[23:16] && a[24] != b[24] && a[47:32] != b[47:32]
           && a[63:48] != b[63:48] && a[79:64] != b[79:64] && a[95:80] != b[95:80];
  endfunction

  // case loading
  // Each carrier's symbols form one trial, in the case's order.
  task automatic load_case();
    int count [6];
    $readmemh("tests/cases/commit_hold/count.hex", count_mem);
    if (count_mem[0] !== 32'(SYMBOLS) || count_mem[1] !== 32'(SYMBOLS)) begin
      $error("COMMIT HOLD FAIL: case has %0d symbols and %0d beats, %0d of each expected",
             count_mem[0], count_mem[1], SYMBOLS);
      $finish;
    end
    $readmemh("tests/cases/commit_hold/cfg.hex", cfg_mem);
    $readmemh("tests/cases/commit_hold/sym.hex", sym_mem);
    $readmemh("tests/cases/commit_hold/beats.hex", beat_mem);
    $readmemh("tests/cases/commit_hold/exp.hex", grid0_mem);
    $readmemh("tests/cases/commit_hold/exp1.hex", grid1_mem);

    foreach (count[c]) count[c] = 0;
    for (int s = 0; s < SYMBOLS; s++) begin
      if (sym_mem[s][31:16] != 16'd1 || !sym_mem[s][13] || sym_mem[s][14] || carrier_of(s) != s / TRIAL_SYMBOLS)
        fail($sformatf("case symbol %0d: record %h is not a short one-beat symbol of carrier %0d", s, sym_mem[s],
                       s / TRIAL_SYMBOLS));
      for (int set = 0; set < 2; set++)
        if (needed_beats(set_config(set, carrier_of(s))[31:0], tags_of(s)) <= 1)
          fail($sformatf("case symbol %0d is not short under set %0d", s, set));
      count[carrier_of(s) % 6]++;
      accept_time[s] = -1.0;
      grid_time[s] = -1.0;
      used_set[s] = -1;
      grid_done[s] = 1'b0;
      for (int set = 0; set < 2; set++) begin
        match[s][set] = 1'b1;
        miss_k[s][set] = -1;
      end
    end
    for (int t = 0; t < TRIALS; t++) trial_first[t] = t * TRIAL_SYMBOLS;
    for (int c = 0; c < 6; c++) begin
      if (count[c] != TRIAL_SYMBOLS) fail($sformatf("case has %0d symbols on carrier %0d", count[c], c));
      if (!fields_differ(set_config(0, c), set_config(1, c)))
        fail($sformatf("the two sets of carrier %0d share a field: %h, %h", c, set_config(0, c), set_config(1, c)));
    end
  endtask

  // input driver
  // A carrier's symbols go back to back: the next first beat is valid from
  // the cycle after the previous one was accepted.
  int send_next = 0;
  int send_end = 0;
  int presented = -1;

  always @(posedge core_clk) begin
    if (s_tvalid && s_tready === 1'b1) begin
      accept_time[presented] = $realtime;
      expect_push(carrier_of(presented), presented);
      presented = -1;
    end
    input_held = s_tvalid && s_tready !== 1'b1;
    if (presented < 0 && send_next < send_end) presented = send_next++;
    #(core_drive);
    if (presented >= 0) begin
      s_tdata = beat_mem[presented];
      s_tdest = 3'(carrier_of(presented));
      s_tuser = {1'b1, tags_of(presented)};
      s_tlast = 1'b1;
      s_tvalid = 1'b1;
    end else begin
      s_tvalid = 1'b0;
    end
  end

  // grid monitor
  // Symbols leave each stream in the order of their first beats.
  int expect_ring [6][SYMBOLS];
  int expect_head [6];
  int expect_tail [6];
  int position [6];
  logic framing_reported [6];
  int grids_checked = 0;

  function automatic void expect_push(int n, int s);
    expect_ring[n][expect_tail[n] % SYMBOLS] = s;
    expect_tail[n]++;
  endfunction

  function automatic void take_beat(int n, logic [63:0] data, logic [9:0] user, logic last);
    int s;
    int k;
    if (expect_head[n] == expect_tail[n]) begin
      fail($sformatf("stream %0d: beat %h user %h with no symbol expected", n, data, user));
      return;
    end
    s = expect_ring[n][expect_head[n] % SYMBOLS];
    k = position[n];
    if (k == 0) grid_time[s] = $realtime;
    if ((user !== {k == 0, tags_of(s)} || last !== (k == NUM_RE - 1)) && !framing_reported[n]) begin
      framing_reported[n] = 1'b1;
      fail($sformatf("stream %0d symbol %0d k=%0d: tuser %h tlast %b, expected %h %b", n, s, k, user, last,
                     {k == 0, tags_of(s)}, k == NUM_RE - 1));
    end
    for (int set = 0; set < 2; set++)
      if (match[s][set] && data !== grid_word(set, s, k)) begin
        match[s][set] = 1'b0;
        miss_k[s][set] = k;
        miss_data[s][set] = data;
      end
    if (k < NUM_RE - 1) begin
      position[n] = k + 1;
      return;
    end

    // whole grid taken
    position[n] = 0;
    framing_reported[n] = 1'b0;
    expect_head[n]++;
    grid_done[s] = 1'b1;
    grids_checked++;
    if (match[s][0]) used_set[s] = 0;
    else if (match[s][1]) used_set[s] = 1;
    else
      fail($sformatf("stream %0d symbol %0d matches neither set: k=%0d tdata %h, set 0 %h; k=%0d tdata %h, set 1 %h",
                     n, s, miss_k[s][0], miss_data[s][0], grid_word(0, s, miss_k[s][0]), miss_k[s][1],
                     miss_data[s][1], grid_word(1, s, miss_k[s][1])));
  endfunction

  int core_edges = 0;
  always @(posedge core_clk) begin
    core_edges++;
    if (core_rst_n) begin
      for (int n = 0; n < 6; n++) begin
        if (core_edges > 2 && m_tvalid[n] !== 1'b0 && m_tvalid[n] !== 1'b1)
          fail($sformatf("m%0d_axis_tvalid is %b", n, m_tvalid[n]));
        if (m_tvalid[n] === 1'b1) take_beat(n, m_tdata[n], m_tuser[n], m_tlast[n]);
      end
    end
  end

  // apb master, one access at a time from the main process
  realtime apb_done_time;

  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge apb_clk);
    #(APB_DRIVE);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    #(APB_DRIVE);
    apb_penable = 1'b1;
    do @(posedge apb_clk); while (apb_pready !== 1'b1);
    apb_done_time = $realtime;
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0)
      fail($sformatf("%s of %h answered with pslverr %b", write ? "write" : "read", address, apb_pslverr));
    #(APB_DRIVE);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_access(1'b0, address, 32'h0, data);
    if ((data & 32'hFFFF) !== expected) fail($sformatf("%s reads %h, expected %h", what, data, expected));
  endtask

  task automatic write_set(int set);
    logic [95:0] value;
    for (int c = 0; c < 6; c++) begin
      value = set_config(set, c);
      apb_write(carrier_addr(c, REG_CFG), value[31:0]);
      apb_write(carrier_addr(c, REG_STEP), value[63:32]);
      apb_write(carrier_addr(c, REG_GAIN), value[95:64]);
    end
  endtask

  // poll STATUS until PENDING reads 0
  task automatic wait_pending(string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, data);
      polls++;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("%s: PENDING still 1 after %0d polls", what, polls));
        break;
      end
    end while (data[0] !== 1'b0);
    if (data[1] !== 1'b1) fail($sformatf("%s: STATUS %h, CORE_READY low", what, data));
  endtask

  task automatic wait_drain();
    int cycles;
    cycles = 0;
    while (send_next < send_end || presented >= 0 || !streams_empty()) begin
      @(posedge core_clk);
      if (++cycles > DRAIN_CYCLES) begin
        fail($sformatf("symbols still outstanding after %0d cycles", cycles));
        break;
      end
    end
  endtask

  function automatic logic streams_empty();
    for (int n = 0; n < 6; n++)
      if (expect_head[n] != expect_tail[n]) return 1'b0;
    return 1'b1;
  endfunction

  // one trial: a carrier's symbols back to back, and a COMMIT of the other
  // set while their first beats wait at the input
  task automatic run_trial(int t, int delay);
    int after;
    write_set(1 - old_set[t]);
    after = trial_first[t] + COMMIT_AFTER[t];
    send_end = trial_first[t] + TRIAL_SYMBOLS;
    while (accept_time[after] < 0.0) @(posedge core_clk);
    repeat (delay) @(posedge core_clk);
    apb_write(ADDR_CTRL, 32'h1);
    commit_done[t] = apb_done_time;
    held_at_commit[t] = input_held;
    commit_after_cycles[t] = cycles_between(accept_time[after], commit_done[t]);
    wait_pending($sformatf("commit of trial %0d", t));
    pending_clear[t] = apb_done_time;
    wait_drain();
  endtask

  // set that a symbol must use, -1 when it was accepted inside a commit
  function automatic int required_set(int s);
    int set;
    set = 0;
    for (int t = 0; t < TRIALS; t++) begin
      if (accept_time[s] < commit_done[t]) return set;
      if (accept_time[s] <= pending_clear[t]) return -1;
      set = 1 - old_set[t];
    end
    return set;
  endfunction

  // verdict over the whole run
  // Each trial must have every one of its symbols mapped, the required set on
  // every symbol outside the commit, and at least COMMIT_AFTER + 1 symbols
  // on its old set and one on its new set.
  task automatic judge();
    int required;
    int required_count [3];
    int used_count [2];
    int waiting;
    int total [3];
    int total_used [2];
    string where;
    foreach (total[i]) total[i] = 0;
    foreach (total_used[i]) total_used[i] = 0;
    for (int t = 0; t < TRIALS; t++) begin
      foreach (required_count[i]) required_count[i] = 0;
      foreach (used_count[i]) used_count[i] = 0;
      waiting = 0;
      for (int s = trial_first[t]; s < trial_first[t] + TRIAL_SYMBOLS; s++) begin
        if (accept_time[s] < 0.0 || !grid_done[s]) begin
          fail($sformatf("trial %0d symbol %0d: %s", t, s, (accept_time[s] < 0.0) ? "never accepted" : "grid never completed"));
          continue;
        end
        if (accept_time[s] < commit_done[t] && grid_time[s] > commit_done[t]) waiting++;
        if (used_set[s] >= 0) begin
          used_count[(used_set[s] == old_set[t]) ? 0 : 1]++;
          total_used[used_set[s]]++;
        end
        required = required_set(s);
        if (required < 0) begin
          required_count[2]++;
          $display("trial %0d symbol %0d accepted %0d cycles after the COMMIT write and %0d before PENDING read 0, came out with set %0d",
                   t, s, cycles_between(commit_done[t], accept_time[s]), cycles_between(accept_time[s], pending_clear[t]),
                   used_set[s]);
          continue;
        end
        if (accept_time[s] < commit_done[t]) begin
          required_count[0]++;
          where = $sformatf("%0d cycles before the COMMIT write of trial %0d", cycles_between(accept_time[s], commit_done[t]), t);
        end else begin
          required_count[1]++;
          where = $sformatf("%0d cycles after PENDING read 0 in trial %0d", cycles_between(pending_clear[t], accept_time[s]), t);
        end
        if (used_set[s] >= 0 && used_set[s] != required)
          fail($sformatf("carrier %0d symbol %0d accepted %s came out with set %0d, expected set %0d",
                         carrier_of(s), s, where, used_set[s], required));
      end
      $display("trial %0d, carrier %0d, set %0d to %0d: COMMIT %0d cycles after symbol %0d with the input %s, PENDING 0 %0d cycles later; %0d symbols required the old set, %0d the new, %0d free; %0d came out with the old set, %0d with the new; %0d accepted before the COMMIT were still unmapped",
               t, t, old_set[t], 1 - old_set[t], commit_after_cycles[t], COMMIT_AFTER[t], held_at_commit[t] ? "held off" : "open",
               cycles_between(commit_done[t], pending_clear[t]), required_count[0], required_count[1], required_count[2],
               used_count[0], used_count[1], waiting);
      if (COMMIT_DELAY[t] >= 0 && !held_at_commit[t])
        fail($sformatf("trial %0d: the COMMIT write did not land while the input held first beats off", t));
      if (COMMIT_DELAY[t] < 0 && required_count[2] == 0)
        fail($sformatf("trial %0d: no first beat accepted between the COMMIT write and PENDING reading 0", t));
      if (used_count[0] < COMMIT_AFTER[t] + 1 || used_count[1] < 1)
        fail($sformatf("trial %0d: %0d symbols came out with the old set and %0d with the new, at least %0d and 1 expected",
                       t, used_count[0], used_count[1], COMMIT_AFTER[t] + 1));
      foreach (total[i]) total[i] += required_count[i];
    end
    if (grids_checked != SYMBOLS) fail($sformatf("%0d grids checked, %0d expected", grids_checked, SYMBOLS));
    $display("%0d symbols came out with set 0 and %0d with set 1", total_used[0], total_used[1]);
    if (errors == 0)
      $display("COMMIT HOLD PASS: %0d symbols, %0d required the old set and %0d the new, %0d free", grids_checked,
               total[0], total[1], total[2]);
  endtask

  // counts after the grids are out, once the snapshot has refreshed
  task automatic check_counts();
    repeat (70) @(posedge apb_clk);
    for (int c = 0; c < 6; c++) begin
      read_expect(carrier_addr(c, REG_SHORT), 32'(TRIAL_SYMBOLS), $sformatf("carrier %0d SHORT", c));
      read_expect(carrier_addr(c, REG_LONG), 32'h0, $sformatf("carrier %0d LONG", c));
      read_expect(carrier_addr(c, REG_DROP), 32'h0, $sformatf("carrier %0d DROP", c));
    end
    read_expect(ADDR_BAD_DEST, 32'h0, "BAD_DEST");
  endtask

  always #(period_ns / 2.0) core_clk = ~core_clk;

  initial begin
    #(APB_START);
    forever #5.0 apb_clk = ~apb_clk;
  end

  initial begin
    int delay;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_drive = period_ns / 5.0;
    core_reset_min = (64.0 * period_ns > 50.0) ? 64.0 * period_ns : 50.0;
    for (int n = 0; n < 6; n++) begin
      expect_head[n] = 0;
      expect_tail[n] = 0;
      position[n] = 0;
      framing_reported[n] = 1'b0;
    end
    for (int t = 0; t < TRIALS; t++) begin
      commit_done[t] = 1.0e12;
      pending_clear[t] = 1.0e12;
      old_set[t] = t % 2;
    end
    load_case();

    // both resets, then set 0
    #(APB_START + APB_RESET_MIN + 0.5);
    apb_rst_n = 1'b1;
    #(core_reset_min);
    core_rst_n = 1'b1;
    wait_pending("start-up");
    write_set(0);
    apb_write(ADDR_CTRL, 32'h1);
    wait_pending("commit of set 0");

    for (int t = 0; t < TRIALS; t++) begin
      delay = COMMIT_DELAY[t];
      if (delay < 0)
        delay = cycles_between(accept_time[COMMIT_AFTER[t]], accept_time[COMMIT_AFTER[t] + 1]) - COMMIT_LEAD;
      run_trial(t, delay);
    end
    check_counts();
    judge();
    if (errors > 0) $error("COMMIT HOLD FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $error("COMMIT HOLD FAIL: watchdog at %0.0f ns", WATCHDOG);
    $finish;
  end

endmodule
