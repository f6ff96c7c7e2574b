module prm_lane
  import prm_pkg::*;
(
  input  logic             core_clk,
  input  logic             lane_rst_n,

  input  logic             lyr_valid,
  input  logic [127:0]     lyr_data,
  input  logic             lyr_first,
  input  logic             lyr_last,
  output logic             lyr_credit,

  input  logic             sym_valid,
  output logic             sym_ready,
  input  logic [SYM_W-1:0] sym_record,

  input  logic             rsv_valid,
  output logic             rsv_ready,
  input  logic [2:0]       rsv_class,

  output logic             grd_valid,
  input  logic             grd_ready,
  output logic [63:0]      grd_data,
  output logic [9:0]       grd_user,
  output logic             grd_last,

  output logic             sym_short,
  output logic             sym_long,

  input  logic             scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]       scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= lane_rst_n;
  end

  // layer buffers
  logic        buf_ce;
  logic        buf_we;
  logic [6:0]  buf_addr;
  logic [63:0] buf_wd0;
  logic [63:0] buf_wd1;
  logic [63:0] buf_rd0;
  logic [63:0] buf_rd1;
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_layer0;
  logic [63:0] beat_layer1;
  logic        beat_last;

  prm_lane_input u_input (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .lyr_valid  (lyr_valid),
    .lyr_data   (lyr_data),
    .lyr_first  (lyr_first),
    .lyr_last   (lyr_last),
    .lyr_credit (lyr_credit),
    .buf_ce     (buf_ce),
    .buf_we     (buf_we),
    .buf_addr   (buf_addr),
    .buf_wd0    (buf_wd0),
    .buf_wd1    (buf_wd1),
    .buf_rd0    (buf_rd0),
    .buf_rd1    (buf_rd1),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_layer0(beat_layer0),
    .beat_layer1(beat_layer1),
    .beat_last  (beat_last)
  );

  prm_sram_128x64 u_layer_buf0 (
    .clk    (core_clk),
    .scan_en(scan_en),
    .ce_in  (buf_ce),
    .we_in  (buf_we),
    .addr_in(buf_addr),
    .wd_in  (buf_wd0),
    .rd_out (buf_rd0)
  );

  prm_sram_128x64 u_layer_buf1 (
    .clk    (core_clk),
    .scan_en(scan_en),
    .ce_in  (buf_ce),
    .we_in  (buf_we),
    .addr_in(buf_addr),
    .wd_in  (buf_wd1),
    .rd_out (buf_rd1)
  );

  // start records
  logic         seed_load;
  logic         seed_region;
  logic [30:0]  seed_c_init;
  logic         next_valid;
  logic         next_take;
  tags_t        next_tags;
  logic         next_mode;
  logic [15:0]  next_step0;
  logic [15:0]  next_step1;
  logic [15:0]  next_gain0;
  logic [15:0]  next_gain1;
  logic         next_region;
  logic [15:0]  next_phase0;
  logic [15:0]  next_phase1;

  prm_lane_symbol_setup u_setup (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_record (sym_record),
    .seed_load  (seed_load),
    .seed_region(seed_region),
    .seed_c_init(seed_c_init),
    .next_valid (next_valid),
    .next_take  (next_take),
    .next_tags  (next_tags),
    .next_mode  (next_mode),
    .next_step0 (next_step0),
    .next_step1 (next_step1),
    .next_gain0 (next_gain0),
    .next_gain1 (next_gain1),
    .next_region(next_region),
    .next_phase0(next_phase0),
    .next_phase1(next_phase1)
  );

  logic       gold_start;
  logic       gold_step;
  logic [1:0] gold_bits;

  prm_lane_gold u_gold (
    .clk        (core_clk),
    .seed_load  (seed_load),
    .seed_region(seed_region),
    .seed_c_init(seed_c_init),
    .start      (gold_start),
    .step       (gold_step),
    .bits       (gold_bits)
  );

  // mapper and resource element pipeline
  logic        fill_free;
  logic        fill_sel;
  logic        fill_done;
  logic        pipe_busy;
  logic        rotator_busy;
  logic        m1_valid;
  logic        m1_last;
  logic [2:0]  m1_class;
  logic [31:0] m1_x0;
  logic [31:0] m1_x1;
  logic        m1_parity;
  logic [1:0]  m1_gold;
  logic [15:0] m1_phase0;
  logic [15:0] m1_phase1;
  logic        mode;
  logic [15:0] gain0;
  logic [15:0] gain1;

  prm_lane_mapper u_mapper (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .rsv_valid  (rsv_valid),
    .rsv_ready  (rsv_ready),
    .rsv_class  (rsv_class),
    .next_valid (next_valid),
    .next_take  (next_take),
    .next_mode  (next_mode),
    .next_step0 (next_step0),
    .next_step1 (next_step1),
    .next_gain0 (next_gain0),
    .next_gain1 (next_gain1),
    .next_region(next_region),
    .next_phase0(next_phase0),
    .next_phase1(next_phase1),
    .gold_start (gold_start),
    .gold_step  (gold_step),
    .gold_bits  (gold_bits),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_layer0(beat_layer0),
    .beat_layer1(beat_layer1),
    .beat_last  (beat_last),
    .fill_free  (fill_free),
    .pipe_busy  (pipe_busy),
    .m1_valid   (m1_valid),
    .m1_last    (m1_last),
    .m1_class   (m1_class),
    .m1_x0      (m1_x0),
    .m1_x1      (m1_x1),
    .m1_parity  (m1_parity),
    .m1_gold    (m1_gold),
    .m1_phase0  (m1_phase0),
    .m1_phase1  (m1_phase1),
    .mode       (mode),
    .gain0      (gain0),
    .gain1      (gain1),
    .sym_short  (sym_short),
    .sym_long   (sym_long)
  );

  logic        p_valid;
  logic        p_last;
  logic [31:0] p_re0;
  logic [31:0] p_re1;

  prm_lane_precoder u_precoder (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .mode     (mode),
    .m1_valid (m1_valid),
    .m1_last  (m1_last),
    .m1_class (m1_class),
    .m1_x0    (m1_x0),
    .m1_x1    (m1_x1),
    .m1_parity(m1_parity),
    .m1_gold  (m1_gold),
    .p_valid  (p_valid),
    .p_last   (p_last),
    .p_re0    (p_re0),
    .p_re1    (p_re1)
  );

  logic        re_valid;
  logic        re_last;
  logic [31:0] re0;
  logic [31:0] re1;

  prm_lane_rotator u_rotator (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .m1_valid (m1_valid),
    .m1_phase0(m1_phase0),
    .m1_phase1(m1_phase1),
    .p_valid  (p_valid),
    .p_last   (p_last),
    .p_re0    (p_re0),
    .p_re1    (p_re1),
    .gain0    (gain0),
    .gain1    (gain1),
    .out_valid(re_valid),
    .out_last (re_last),
    .out_re0  (re0),
    .out_re1  (re1),
    .busy     (rotator_busy)
  );

  assign pipe_busy = p_valid || rotator_busy;

  // grid buffers
  logic [1:0][2:0]       write_ce;
  logic [7:0]            write_addr;
  logic [63:0]           write_data0;
  logic [63:0]           write_data1;
  logic [1:0][2:0]       read_ce;
  logic [7:0]            read_addr;
  logic [1:0][2:0][63:0] read_data0;
  logic [1:0][2:0][63:0] read_data1;
  logic [1:0][2:0]       grid_ce;
  logic [1:0][7:0]       grid_addr;

  prm_lane_grid_writer u_writer (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .re_valid   (re_valid),
    .re_last    (re_last),
    .re0        (re0),
    .re1        (re1),
    .fill_sel   (fill_sel),
    .fill_done  (fill_done),
    .write_ce   (write_ce),
    .write_addr (write_addr),
    .write_data0(write_data0),
    .write_data1(write_data1)
  );

  prm_lane_grid_reader u_reader (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .fill_start(next_take),
    .fill_tags (next_tags),
    .fill_done (fill_done),
    .fill_free (fill_free),
    .fill_sel  (fill_sel),
    .read_ce   (read_ce),
    .read_addr (read_addr),
    .read_data0(read_data0),
    .read_data1(read_data1),
    .grd_valid (grd_valid),
    .grd_ready (grd_ready),
    .grd_data  (grd_data),
    .grd_user  (grd_user),
    .grd_last  (grd_last)
  );

  // a buffer is either filled or read, never both
  assign grid_ce = write_ce | read_ce;
  assign grid_addr[0] = (write_ce[0] != '0) ? write_addr : read_addr;
  assign grid_addr[1] = (write_ce[1] != '0) ? write_addr : read_addr;

  prm_sram_256x64 u_grid_p0_b0_bank0 (
    .clk    (core_clk),
    .scan_en(scan_en),
    .ce_in  (grid_ce[0][0]),
    .we_in  (write_ce[0][0]),
    .addr_in(grid_addr[0]),
    .wd_in  (write_data0),
    .rd_out (read_data0[0][0])
  );

  prm_sram_256x64 u_grid_p0_b0_bank1 (
    .clk    (core_clk),
    .scan_en(scan_en),
    .ce_in  (grid_ce[0][1]),
    .we_in  (write_ce[0][1]),
    .addr_in(grid_addr[0]),
    .wd_in  (write_data0),
    .rd_out (read_data0[0][1])
  );

  prm_sram_256x64 u_grid_p0_b0_bank2 (
    .clk    (core_clk),
    .scan_en(scan_en),
    .ce_in  (grid_ce[0][2]),
    .we_in  (write_ce[0][2]),
    .addr_in(grid_addr[0]),
    .wd_in  (write_data0),
    .rd_out (read_data0[0][2])
  );

  prm_sram_256x64 u_grid_p0_b1_bank0 (
    .clk    (core_clk),
    .scan_en(scan_en),
    .ce_in  (grid_ce[1][0]),
    .we_in  (write_ce[1][0]),
    .addr_in(grid_addr[1]),
    .wd_in  (write_data0),
    .rd_out (read_data0[1][0])
  );

  prm_sram_256x64 u_grid_p0_b1_bank1 (
    .clk    (core_clk),
    .scan_en(scan_en),
    .ce_in  (grid_ce[1][1]),
    .we_in  (write_ce[1][1]),
    .addr_in(grid_addr[1]),
    .wd_in  (write_data0),
    .rd_out (read_data0[1][1])
  );

  prm_sram_256x64 u_grid_p0_b1_bank2 (
    .clk    (core_clk),
    .scan_en(scan_en),
    .ce_in  (grid_ce[1][2]),
    .we_in  (write_ce[1][2]),
    .addr_in(grid_addr[1]),
    .wd_in  (write_data0),
    .rd_out (read_data0[1][2])
  );

  prm_sram_256x64 u_grid_p1_b0_bank0 (
    .clk    (core_clk),
    .scan_en(scan_en),
    .ce_in  (grid_ce[0][0]),
    .we_in  (write_ce[0][0]),
    .addr_in(grid_addr[0]),
    .wd_in  (write_data1),
    .rd_out (read_data1[0][0])
  );

  prm_sram_256x64 u_grid_p1_b0_bank1 (
    .clk    (core_clk),
    .scan_en(scan_en),
    .ce_in  (grid_ce[0][1]),
    .we_in  (write_ce[0][1]),
    .addr_in(grid_addr[0]),
    .wd_in  (write_data1),
    .rd_out (read_data1[0][1])
  );

  prm_sram_256x64 u_grid_p1_b0_bank2 (
    .clk    (core_clk),
    .scan_en(scan_en),
    .ce_in  (grid_ce[0][2]),
    .we_in  (write_ce[0][2]),
    .addr_in(grid_addr[0]),
    .wd_in  (write_data1),
    .rd_out (read_data1[0][2])
  );

  prm_sram_256x64 u_grid_p1_b1_bank0 (
    .clk    (core_clk),
    .scan_en(scan_en),
    .ce_in  (grid_ce[1][0]),
    .we_in  (write_ce[1][0]),
    .addr_in(grid_addr[1]),
    .wd_in  (write_data1),
    .rd_out (read_data1[1][0])
  );

  prm_sram_256x64 u_grid_p1_b1_bank1 (
    .clk    (core_clk),
    .scan_en(scan_en),
    .ce_in  (grid_ce[1][1]),
    .we_in  (write_ce[1][1]),
    .addr_in(grid_addr[1]),
    .wd_in  (write_data1),
    .rd_out (read_data1[1][1])
  );

  prm_sram_256x64 u_grid_p1_b1_bank2 (
    .clk    (core_clk),
    .scan_en(scan_en),
    .ce_in  (grid_ce[1][2]),
    .we_in  (write_ce[1][2]),
    .addr_in(grid_addr[1]),
    .wd_in  (write_data1),
    .rd_out (read_data1[1][2])
  );

endmodule
