`timescale 1ns/1ps

module long_count_tb;

  import prm_tb_pkg::*;

  localparam int SATURATED = 65535;
  localparam int EXTRA = 5;
  localparam int CHECKPOINT = 16384;
  localparam int STALL_CYCLES = 20000;
  localparam realtime APB_DRIVE = 1.0;
  localparam realtime APB_RESET_MIN = 40.0;
  localparam realtime WATCHDOG = 100000000.0;

  // In MBSFN subframe 1, symbol 2, every odd subcarrier carries MBSFN RS, so
  // an SFBC symbol needs 150 beats and six carriers fit in one beat per cycle.
  localparam logic [8:0] TAGS = 9'h112;

  // clocks and resets
  real period_ns = 0.943;
  realtime core_drive;
  realtime core_reset_min;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // layer symbol input
  logic [127:0] s_tdata = 128'h0123_4567_89AB_CDEF_0246_8ACE_1357_9BDF;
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

  // apb
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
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
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(52'd0),
    .scan_out(scan_out)
  );

  int errors = 0;
  int symbol_beats = 0;
  int target = 0;
  int sent [6] = '{default: 0};
  int beat_index [6] = '{default: 0};
  int grid_symbols [6] = '{default: 0};
  int turn = 0;
  int stalled = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic logic all_sent();
    for (int c = 0; c < 6; c++)
      if (sent[c] < target) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic all_mapped();
    for (int c = 0; c < 6; c++)
      if (grid_symbols[c] < target) return 1'b0;
    return 1'b1;
  endfunction

  // next carrier in turn that is still short of the target
  function automatic int next_carrier(int after);
    for (int step = 1; step <= 6; step++)
      if (sent[(after + step) % 6] < target) return (after + step) % 6;
    return -1;
  endfunction

  always #(period_ns / 2.0) core_clk = ~core_clk;

  initial begin
    #3.217;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // input driver, carriers in turn, one beat per cycle
  always @(posedge core_clk) begin
    int carrier;
    if (s_tvalid && s_tready === 1'b1) begin
      if (++beat_index[turn] == symbol_beats) begin
        beat_index[turn] = 0;
        sent[turn]++;
      end
      turn = (turn + 1) % 6;
    end
    carrier = (sent[turn] < target) ? turn : next_carrier(turn);
    #(core_drive);
    if (carrier >= 0) begin
      turn = carrier;
      s_tdest = 3'(carrier);
      s_tuser = {beat_index[carrier] == 0, TAGS};
      s_tlast = beat_index[carrier] == symbol_beats - 1;
      s_tvalid = 1'b1;
    end else begin
      s_tvalid = 1'b0;
    end
  end

  // grid symbols and progress
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int n = 0; n < 6; n++)
        if (m_tvalid[n] === 1'b1 && m_tlast[n] === 1'b1) grid_symbols[n]++;
      if (m_tvalid != 6'b0 || all_mapped()) stalled = 0;
      else if (++stalled == STALL_CYCLES) fail($sformatf("no grid beat for %0d cycles", STALL_CYCLES));
    end
  end

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    @(posedge apb_clk);
    #(APB_DRIVE);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_clk);
    #(APB_DRIVE);
    apb_penable = 1'b1;
    do @(posedge apb_clk); while (apb_pready !== 1'b1);
    data = apb_prdata;
    if (apb_pslverr !== 1'b0) fail($sformatf("read of %h answered with pslverr %b", address, apb_pslverr));
    #(APB_DRIVE);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic read_count(int carrier, int register, string name, int expected);
    logic [31:0] data;
    apb_read(carrier_addr(carrier, register), data);
    if (data !== 32'(expected)) fail($sformatf("%s of carrier %0d reads %h, expected %h", name, carrier, data, expected));
  endtask

  // Every count is read after the grids are out and 70 apb_clk cycles more,
  // so that the snapshot holds the final value.
  task automatic run_to(int symbols);
    logic [31:0] data;
    target = symbols;
    do @(posedge core_clk); while (!(all_sent() && all_mapped()) && errors == 0);
    repeat (70) @(posedge apb_clk);
    for (int c = 0; c < 6; c++) read_count(c, REG_LONG, "LONG", (symbols < SATURATED) ? symbols : SATURATED);
    apb_read(carrier_addr(0, REG_LONG), data);
    $display("long_count: %0d long symbols a carrier at %0.3f ms, LONG of carrier 0 reads %h", symbols, $realtime / 1.0e6, data);
  endtask

  initial begin
    logic [31:0] data;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_drive = period_ns / 5.0;
    core_reset_min = (64.0 * period_ns > 50.0) ? 64.0 * period_ns : 50.0;
    symbol_beats = needed_beats(32'h0, TAGS) + 1;
    $display("long_count: symbols of %0d beats, one beyond the data, on carriers 0 to 5", symbol_beats);

    #(APB_RESET_MIN);
    apb_rst_n = 1'b1;
    #(core_reset_min - APB_RESET_MIN);
    core_rst_n = 1'b1;
    wait (s_tready === 1'b1);
    apb_read(ADDR_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));

    for (int symbols = CHECKPOINT; symbols < SATURATED && errors == 0; symbols += CHECKPOINT) run_to(symbols);
    if (errors == 0) run_to(SATURATED);
    if (errors == 0) run_to(SATURATED + EXTRA);

    for (int c = 0; c < 6; c++) begin
      read_count(c, REG_SHORT, "SHORT", 0);
      read_count(c, REG_DROP, "DROP", 0);
    end
    if (errors == 0) $display("LONG COUNT PASS");
    else $error("LONG COUNT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $error("LONG COUNT FAIL: watchdog at %0.0f ns", WATCHDOG);
    $finish;
  end

endmodule
