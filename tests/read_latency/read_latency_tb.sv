`timescale 1ns/1ps

module read_latency_tb;

  localparam int BEATS = 300;
  localparam realtime PERIOD = 0.943;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [127:0] s_tdata = '0;
  logic [9:0] s_tuser = '0;
  logic s_tlast = 1'b0;
  logic s_tvalid = 1'b0;
  wire s_tready;
  wire [63:0] m0_tdata;
  wire [9:0] m0_tuser;
  wire m0_tlast;
  wire m0_tvalid;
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
    .s_axis_tdest(3'd0),
    .s_axis_tuser(s_tuser),
    .s_axis_tlast(s_tlast),
    .s_axis_tvalid(s_tvalid),
    .s_axis_tready(s_tready),
    .m0_axis_tdata(m0_tdata),
    .m0_axis_tuser(m0_tuser),
    .m0_axis_tlast(m0_tlast),
    .m0_axis_tvalid(m0_tvalid),
    .m0_axis_tready(1'b1),
    .m1_axis_tdata(),
    .m1_axis_tuser(),
    .m1_axis_tlast(),
    .m1_axis_tvalid(),
    .m1_axis_tready(1'b1),
    .m2_axis_tdata(),
    .m2_axis_tuser(),
    .m2_axis_tlast(),
    .m2_axis_tvalid(),
    .m2_axis_tready(1'b1),
    .m3_axis_tdata(),
    .m3_axis_tuser(),
    .m3_axis_tlast(),
    .m3_axis_tvalid(),
    .m3_axis_tready(1'b1),
    .m4_axis_tdata(),
    .m4_axis_tuser(),
    .m4_axis_tlast(),
    .m4_axis_tvalid(),
    .m4_axis_tready(1'b1),
    .m5_axis_tdata(),
    .m5_axis_tuser(),
    .m5_axis_tlast(),
    .m5_axis_tvalid(),
    .m5_axis_tready(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(52'd0),
    .scan_out(scan_out)
  );

  // port 0 grid reads of lane 0, as {buffer, bank}
  wire [5:0] read_enable = {
    dut.u_lane_0.u_grid_p0_b1_bank2.ce_in && !dut.u_lane_0.u_grid_p0_b1_bank2.we_in,
    dut.u_lane_0.u_grid_p0_b1_bank1.ce_in && !dut.u_lane_0.u_grid_p0_b1_bank1.we_in,
    dut.u_lane_0.u_grid_p0_b1_bank0.ce_in && !dut.u_lane_0.u_grid_p0_b1_bank0.we_in,
    dut.u_lane_0.u_grid_p0_b0_bank2.ce_in && !dut.u_lane_0.u_grid_p0_b0_bank2.we_in,
    dut.u_lane_0.u_grid_p0_b0_bank1.ce_in && !dut.u_lane_0.u_grid_p0_b0_bank1.we_in,
    dut.u_lane_0.u_grid_p0_b0_bank0.ce_in && !dut.u_lane_0.u_grid_p0_b0_bank0.we_in
  };
  wire [7:0] read_address [6] = '{
    dut.u_lane_0.u_grid_p0_b0_bank0.addr_in,
    dut.u_lane_0.u_grid_p0_b0_bank1.addr_in,
    dut.u_lane_0.u_grid_p0_b0_bank2.addr_in,
    dut.u_lane_0.u_grid_p0_b1_bank0.addr_in,
    dut.u_lane_0.u_grid_p0_b1_bank1.addr_in,
    dut.u_lane_0.u_grid_p0_b1_bank2.addr_in
  };

  int bound = 6;
  int cycle = 0;
  int read_word [4096];
  int read_cycle [4096];
  int reads = 0;
  int matched = 0;
  int beats_out = 0;
  int worst = -1;
  int failures = 0;
  int histogram [16];

  always #(PERIOD / 2.0) core_clk = ~core_clk;
  always #5.0 apb_clk = ~apb_clk;

  // A read is counted at the edge where the macro takes it and a beat at the
  // edge before its transfer, where it became valid with tready held high.
  always @(posedge core_clk) begin
    int word;
    int k;
    int latency;
    cycle++;
    for (int unit = 0; unit < 6; unit++) begin
      if (read_enable[unit] && reads < 4096) begin
        read_word[reads] = (unit % 3) * 256 + int'(read_address[unit]);
        read_cycle[reads] = cycle;
        reads++;
      end
    end
    if (m0_tvalid === 1'b1) begin
      k = beats_out++;
      if (k % 2 == 0) begin
        word = k / 2;
        while (matched < reads && read_word[matched] != word) matched++;
        if (matched == reads) begin
          $display("ERROR: beat k=%0d left with no read of word %0d", k, word);
          failures++;
        end else begin
          latency = cycle - 1 - read_cycle[matched];
          if (latency > worst) worst = latency;
          if (latency >= 0 && latency < 16) histogram[latency]++;
          if (latency > bound) begin
            if (failures < 5) $display("ERROR: word %0d read in cycle %0d reached m0_axis_tdata %0d cycles later", word, read_cycle[matched], latency);
            failures++;
          end
          matched++;
        end
      end
    end
  end

  initial begin
    void'($value$plusargs("bound=%d", bound));
    #(70.0);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    wait (s_tready === 1'b1);

    // one data-only SFBC symbol under the reset configuration
    for (int j = 0; j < BEATS; j++) begin
      @(posedge core_clk);
      #(PERIOD / 5.0);
      s_tdata = {$urandom, $urandom, $urandom, $urandom};
      s_tuser = {j == 0, 9'h011};
      s_tlast = j == BEATS - 1;
      s_tvalid = 1'b1;
      @(posedge core_clk);
      while (s_tready !== 1'b1) @(posedge core_clk);
      #(PERIOD / 5.0);
      s_tvalid = 1'b0;
    end
    wait (beats_out == 1200 || $realtime > 20000.0);
    repeat (10) @(posedge core_clk);

    $display("grid reads of lane 0 port 0: %0d, beats: %0d, longest read to m0_axis_tdata: %0d cycles, bound %0d",
             reads, beats_out, worst, bound);
    for (int latency = 0; latency < 16; latency++)
      if (histogram[latency] > 0) $display("  %0d cycles: %0d words", latency, histogram[latency]);
    if (beats_out != 1200 || worst < 0) failures++;
    if (failures == 0) $display("READ LATENCY PASS");
    else $display("READ LATENCY FAIL");
    $finish;
  end

endmodule
