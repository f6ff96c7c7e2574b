`timescale 1ns / 1ps

module four_state_reset_top;

  // minimum reset lengths of the interface document, section Clocks and
  // resets: 64 core periods and at least 50 ns, and 4 APB periods
  localparam realtime CORE_PERIOD = 0.943;
  localparam realtime APB_PERIOD = 10.0;
  localparam realtime CORE_RESET_TIME = 64 * CORE_PERIOD > 50.0 ? 64 * CORE_PERIOD : 50.0;
  localparam realtime APB_RESET_TIME = 4 * APB_PERIOD;
  localparam realtime WATCH_TIME = 2000.0;
  localparam logic [31:0] ID_VALUE = 32'h50524D31;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n;
  logic apb_rst_n;

  logic [127:0] s_axis_tdata;
  logic [2:0]   s_axis_tdest;
  logic [9:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;

  wire  [5:0]        m_tvalid;
  wire  [5:0]        m_tlast;
  wire  [5:0][9:0]   m_tuser;
  wire  [5:0][63:0]  m_tdata;
  logic [5:0]        m_tready = '1;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  logic        scan_en = 1'b0;
  logic [51:0] scan_in;
  wire  [51:0] scan_out;

  prm_top dut (
    .core_clk       (core_clk),
    .apb_clk        (apb_clk),
    .core_rst_n     (core_rst_n),
    .apb_rst_n      (apb_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m0_axis_tdata  (m_tdata[0]),
    .m0_axis_tuser  (m_tuser[0]),
    .m0_axis_tlast  (m_tlast[0]),
    .m0_axis_tvalid (m_tvalid[0]),
    .m0_axis_tready (m_tready[0]),
    .m1_axis_tdata  (m_tdata[1]),
    .m1_axis_tuser  (m_tuser[1]),
    .m1_axis_tlast  (m_tlast[1]),
    .m1_axis_tvalid (m_tvalid[1]),
    .m1_axis_tready (m_tready[1]),
    .m2_axis_tdata  (m_tdata[2]),
    .m2_axis_tuser  (m_tuser[2]),
    .m2_axis_tlast  (m_tlast[2]),
    .m2_axis_tvalid (m_tvalid[2]),
    .m2_axis_tready (m_tready[2]),
    .m3_axis_tdata  (m_tdata[3]),
    .m3_axis_tuser  (m_tuser[3]),
    .m3_axis_tlast  (m_tlast[3]),
    .m3_axis_tvalid (m_tvalid[3]),
    .m3_axis_tready (m_tready[3]),
    .m4_axis_tdata  (m_tdata[4]),
    .m4_axis_tuser  (m_tuser[4]),
    .m4_axis_tlast  (m_tlast[4]),
    .m4_axis_tvalid (m_tvalid[4]),
    .m4_axis_tready (m_tready[4]),
    .m5_axis_tdata  (m_tdata[5]),
    .m5_axis_tuser  (m_tuser[5]),
    .m5_axis_tlast  (m_tlast[5]),
    .m5_axis_tvalid (m_tvalid[5]),
    .m5_axis_tready (m_tready[5]),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // 943 ps core clock, APB clock of 10 ns on an unrelated phase
  always begin
    #0.471 core_clk = 1'b1;
    #0.472 core_clk = 1'b0;
  end

  initial begin
    #3.3;
    forever begin
      #(APB_PERIOD / 2) apb_clk = 1'b1;
      #(APB_PERIOD / 2) apb_clk = 1'b0;
    end
  end

  // outputs that must never be unknown once the resets have acted
  localparam int CONTROLS = 9;
  string control_names [CONTROLS] = '{
    "s_axis_tready", "apb_pready", "apb_pslverr",
    "m0_axis_tvalid", "m1_axis_tvalid", "m2_axis_tvalid",
    "m3_axis_tvalid", "m4_axis_tvalid", "m5_axis_tvalid"
  };
  wire [CONTROLS-1:0] controls = {m_tvalid[5], m_tvalid[4], m_tvalid[3], m_tvalid[2], m_tvalid[1],
                                  m_tvalid[0], apb_pslverr, apb_pready, s_axis_tready};
  int unknown_count [CONTROLS];

  bit   watching = 1'b0;
  bit   core_in_reset = 1'b0;
  bit   apb_in_reset = 1'b0;
  int   errors = 0;

  // sampled at both falling edges, away from the launching edges
  always @(negedge core_clk or negedge apb_clk) begin
    if (watching) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown_count[index] == 0) begin
            $error("reset: %s is %b at %.3f ns, after both resets", control_names[index],
                   controls[index], $realtime);
            errors++;
          end
          unknown_count[index]++;
        end
      end
      // tlast and tuser count only with tvalid, as AXI4-Stream qualifies them
      for (int stream = 0; stream < 6; stream++) begin
        if (m_tvalid[stream] === 1'b1 && $isunknown({m_tlast[stream], m_tuser[stream]})) begin
          $error("reset: m%0d_axis_tlast or tuser unknown with tvalid at %.3f ns", stream, $realtime);
          errors++;
        end
      end
    end

    // handshakes are held low while their domain is in reset
    if (core_in_reset && (s_axis_tready !== 1'b0 || m_tvalid !== '0)) begin
      $error("reset: s_axis_tready %b, tvalid %b during the core reset at %.3f ns",
             s_axis_tready, m_tvalid, $realtime);
      errors++;
    end
    if (apb_in_reset && apb_pready !== 1'b0) begin
      $error("reset: apb_pready is %b during the APB reset at %.3f ns", apb_pready, $realtime);
      errors++;
    end
  end

  initial begin
    realtime released;

    // Without an unknown start the check would prove nothing.
    #1.0;
    if (!$isunknown(controls)) begin
      $error("reset: every control output is known before the reset, so the start was not unknown");
      errors++;
    end

    // both resets asserted together for their minimum lengths
    #1.0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #0.001;
    core_in_reset = 1'b1;
    apb_in_reset = 1'b1;
    fork
      begin
        #(CORE_RESET_TIME - 0.001);
        core_in_reset = 1'b0;
        core_rst_n = 1'b1;
        $display("reset: core reset released at %.3f ns", $realtime);
      end
      begin
        #(APB_RESET_TIME - 0.001);
        apb_in_reset = 1'b0;
        apb_rst_n = 1'b1;
        $display("reset: APB reset released at %.3f ns", $realtime);
      end
    join
    released = $realtime;
    watching = 1'b1;

    // one read of ID
    @(posedge apb_clk);
    #1.0;
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h000;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
    do begin
      @(posedge apb_clk);
    end while (apb_pready !== 1'b1);
    if (apb_pslverr !== 1'b0 || apb_prdata !== ID_VALUE) begin
      $error("reset: ID read gave %h with pslverr %b", apb_prdata, apb_pslverr);
      errors++;
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;

    // the reset configuration reaches the core
    fork
      wait (s_axis_tready === 1'b1);
      #(WATCH_TIME);
    join_any
    disable fork;
    if (s_axis_tready !== 1'b1) begin
      $error("reset: s_axis_tready has not risen %.0f ns after the reset", WATCH_TIME);
      errors++;
    end else begin
      $display("reset: s_axis_tready rose %.3f ns after the later release", $realtime - released);
    end
    #(WATCH_TIME);

    for (int stream = 0; stream < 6; stream++) begin
      if ($isunknown(m_tlast[stream])) begin
        $display("reset: m%0d_axis_tlast unknown while tvalid is low", stream);
      end
    end
    if (errors == 0) begin
      $display("reset: PASS, %0d control outputs known after both resets", CONTROLS);
    end else begin
      $display("reset: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule

module four_state_reset_lane;

  // lane_rst_n follows core_rst_n for the same 64 periods
  localparam int RESET_CYCLES = 64;
  localparam int WATCH_CYCLES = 2000;

  logic core_clk = 1'b0;
  logic lane_rst_n;

  logic         lyr_valid = 1'b0;
  logic [127:0] lyr_data;
  logic         lyr_first;
  logic         lyr_last;
  wire          lyr_credit;
  logic         sym_valid = 1'b0;
  wire          sym_ready;
  logic [90:0]  sym_record;
  logic         rsv_valid = 1'b0;
  wire          rsv_ready;
  logic [2:0]   rsv_class;
  wire          grd_valid;
  logic         grd_ready = 1'b1;
  wire  [63:0]  grd_data;
  wire  [9:0]   grd_user;
  wire          grd_last;
  wire          sym_short;
  wire          sym_long;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  prm_lane dut (
    .core_clk   (core_clk),
    .lane_rst_n (lane_rst_n),
    .lyr_valid  (lyr_valid),
    .lyr_data   (lyr_data),
    .lyr_first  (lyr_first),
    .lyr_last   (lyr_last),
    .lyr_credit (lyr_credit),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_record (sym_record),
    .rsv_valid  (rsv_valid),
    .rsv_ready  (rsv_ready),
    .rsv_class  (rsv_class),
    .grd_valid  (grd_valid),
    .grd_ready  (grd_ready),
    .grd_data   (grd_data),
    .grd_user   (grd_user),
    .grd_last   (grd_last),
    .sym_short  (sym_short),
    .sym_long   (sym_long),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always begin
    #0.471 core_clk = 1'b1;
    #0.472 core_clk = 1'b0;
  end

  localparam int CONTROLS = 6;
  string control_names [CONTROLS] = '{
    "lyr_credit", "sym_ready", "rsv_ready", "grd_valid", "sym_short", "sym_long"
  };
  wire [CONTROLS-1:0] controls = {sym_long, sym_short, grd_valid, rsv_ready, sym_ready, lyr_credit};
  int unknown_count [CONTROLS];
  int errors = 0;

  initial begin
    #1.0;
    if (!$isunknown(controls)) begin
      $error("reset: every control output is known before the reset, so the start was not unknown");
      errors++;
    end
    #1.0;
    lane_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.2;
    lane_rst_n = 1'b1;

    repeat (WATCH_CYCLES) begin
      @(negedge core_clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown_count[index] == 0) begin
            $error("reset: %s is %b at %.3f ns, after lane_rst_n", control_names[index],
                   controls[index], $realtime);
            errors++;
          end
          unknown_count[index]++;
        end
      end
      if (grd_valid === 1'b1 && $isunknown({grd_last, grd_user})) begin
        $error("reset: grd_last or grd_user unknown with grd_valid at %.3f ns", $realtime);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("reset: PASS, %0d control outputs of the lane known after lane_rst_n", CONTROLS);
    end else begin
      $display("reset: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
