module prm_top
  import prm_pkg::*;
(
  input  logic         core_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [2:0]   s_axis_tdest,
  input  logic [9:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [63:0]  m0_axis_tdata,
  output logic [9:0]   m0_axis_tuser,
  output logic         m0_axis_tlast,
  output logic         m0_axis_tvalid,
  input  logic         m0_axis_tready,

  output logic [63:0]  m1_axis_tdata,
  output logic [9:0]   m1_axis_tuser,
  output logic         m1_axis_tlast,
  output logic         m1_axis_tvalid,
  input  logic         m1_axis_tready,

  output logic [63:0]  m2_axis_tdata,
  output logic [9:0]   m2_axis_tuser,
  output logic         m2_axis_tlast,
  output logic         m2_axis_tvalid,
  input  logic         m2_axis_tready,

  output logic [63:0]  m3_axis_tdata,
  output logic [9:0]   m3_axis_tuser,
  output logic         m3_axis_tlast,
  output logic         m3_axis_tvalid,
  input  logic         m3_axis_tready,

  output logic [63:0]  m4_axis_tdata,
  output logic [9:0]   m4_axis_tuser,
  output logic         m4_axis_tlast,
  output logic         m4_axis_tvalid,
  input  logic         m4_axis_tready,

  output logic [63:0]  m5_axis_tdata,
  output logic [9:0]   m5_axis_tuser,
  output logic         m5_axis_tlast,
  output logic         m5_axis_tvalid,
  input  logic         m5_axis_tready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [51:0]  scan_in,
  output logic [51:0]  scan_out
);

  localparam int RECORD_DEPTH = 2;

  // resets
  logic                    core_rst_sync_n;
  logic                    apb_rst_sync_n;
  logic [NUM_CARRIERS:0]   unit_rst_n;
  logic [NUM_CARRIERS-1:0] lane_rst_n;

  prm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  prm_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .rst_out_n (apb_rst_sync_n)
  );

  prm_reset_tree u_reset_tree (
    .clk        (core_clk),
    .rst_sync_n (core_rst_sync_n),
    .unit_rst_n (unit_rst_n),
    .lane_rst_n (lane_rst_n)
  );

  // registers and crossings
  logic                            commit;
  carrier_cfg_t [NUM_CARRIERS-1:0] committed_cfg;
  logic                            pending;
  logic                            core_ready;
  logic [15:0]                     bad_dest_status;
  logic [NUM_CARRIERS-1:0][15:0]   short_status;
  logic [NUM_CARRIERS-1:0][15:0]   long_status;
  logic [NUM_CARRIERS-1:0][15:0]   drop_status;
  carrier_cfg_t [NUM_CARRIERS-1:0] core_cfg;
  logic                            cfg_loaded;
  logic [15:0]                     bad_dest_count;
  logic [NUM_CARRIERS-1:0][15:0]   short_count;
  logic [NUM_CARRIERS-1:0][15:0]   long_count;
  logic [NUM_CARRIERS-1:0][15:0]   drop_count;

  // no access completes while the apb side is in reset
  assign apb_pready = apb_rst_sync_n;

  prm_apb_regs u_apb_regs (
    .clk             (apb_clk),
    .rst_n           (apb_rst_sync_n),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pslverr     (apb_pslverr),
    .commit          (commit),
    .committed_cfg   (committed_cfg),
    .pending         (pending),
    .core_ready      (core_ready),
    .bad_dest_status (bad_dest_status),
    .short_status    (short_status),
    .long_status     (long_status),
    .drop_status     (drop_status)
  );

  prm_cfg_cdc u_cfg_cdc (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_sync_n),
    .core_clk        (core_clk),
    .core_rst_n      (unit_rst_n[0]),
    .scan_en         (scan_en),
    .commit          (commit),
    .committed_cfg   (committed_cfg),
    .pending         (pending),
    .core_ready      (core_ready),
    .bad_dest_status (bad_dest_status),
    .short_status    (short_status),
    .long_status     (long_status),
    .drop_status     (drop_status),
    .core_cfg        (core_cfg),
    .cfg_loaded      (cfg_loaded),
    .bad_dest_count  (bad_dest_count),
    .short_count     (short_count),
    .long_count      (long_count),
    .drop_count      (drop_count)
  );

  // distributor and counters
  logic [NUM_CARRIERS-1:0] lyr_valid;
  logic [127:0]            lyr_data;
  logic                    lyr_first;
  logic                    lyr_last;
  logic [NUM_CARRIERS-1:0] lyr_credit;
  logic [NUM_CARRIERS-1:0] record_valid;
  sym_record_t             record;
  logic [NUM_CARRIERS-1:0] record_credit;
  logic                    bad_dest_event;
  logic [NUM_CARRIERS-1:0] drop_event;
  logic [NUM_CARRIERS-1:0] sym_short;
  logic [NUM_CARRIERS-1:0] sym_long;

  prm_distributor #(
    .RECORD_CREDITS (RECORD_DEPTH)
  ) u_distributor (
    .clk            (core_clk),
    .rst_n          (unit_rst_n[0]),
    .port_enable    (core_rst_sync_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .core_cfg       (core_cfg),
    .cfg_loaded     (cfg_loaded),
    .lyr_valid      (lyr_valid),
    .lyr_data       (lyr_data),
    .lyr_first      (lyr_first),
    .lyr_last       (lyr_last),
    .lyr_credit     (lyr_credit),
    .record_valid   (record_valid),
    .record         (record),
    .record_credit  (record_credit),
    .bad_dest_event (bad_dest_event),
    .drop_event     (drop_event)
  );

  prm_event_counters u_event_counters (
    .clk            (core_clk),
    .rst_n          (unit_rst_n[0]),
    .bad_dest_event (bad_dest_event),
    .drop_event     (drop_event),
    .short_event    (sym_short),
    .long_event     (sym_long),
    .bad_dest_count (bad_dest_count),
    .short_count    (short_count),
    .long_count     (long_count),
    .drop_count     (drop_count)
  );

  // lanes with their reserved-position generators and output paths
  logic [NUM_CARRIERS-1:0]       sym_valid;
  logic [NUM_CARRIERS-1:0]       sym_ready;
  sym_record_t                   sym_record [NUM_CARRIERS];
  logic [NUM_CARRIERS-1:0]       rsv_valid;
  logic [NUM_CARRIERS-1:0]       rsv_ready;
  logic [NUM_CARRIERS-1:0][2:0]  rsv_class;
  logic [NUM_CARRIERS-1:0]       grd_valid;
  logic [NUM_CARRIERS-1:0]       grd_ready;
  logic [NUM_CARRIERS-1:0][63:0] grd_data;
  logic [NUM_CARRIERS-1:0][9:0]  grd_user;
  logic [NUM_CARRIERS-1:0]       grd_last;

  prm_rsv_gen #(
    .DEPTH (RECORD_DEPTH)
  ) u_rsv_gen_0 (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[1]),
    .record_valid  (record_valid[0]),
    .record        (record),
    .record_credit (record_credit[0]),
    .sym_valid     (sym_valid[0]),
    .sym_ready     (sym_ready[0]),
    .sym_record    (sym_record[0]),
    .rsv_valid     (rsv_valid[0]),
    .rsv_ready     (rsv_ready[0]),
    .rsv_class     (rsv_class[0])
  );

  prm_lane u_lane_0 (
    .core_clk   (core_clk),
    .lane_rst_n (lane_rst_n[0]),
    .lyr_valid  (lyr_valid[0]),
    .lyr_data   (lyr_data),
    .lyr_first  (lyr_first),
    .lyr_last   (lyr_last),
    .lyr_credit (lyr_credit[0]),
    .sym_valid  (sym_valid[0]),
    .sym_ready  (sym_ready[0]),
    .sym_record (sym_record[0]),
    .rsv_valid  (rsv_valid[0]),
    .rsv_ready  (rsv_ready[0]),
    .rsv_class  (rsv_class[0]),
    .grd_valid  (grd_valid[0]),
    .grd_ready  (grd_ready[0]),
    .grd_data   (grd_data[0]),
    .grd_user   (grd_user[0]),
    .grd_last   (grd_last[0]),
    .sym_short  (sym_short[0]),
    .sym_long   (sym_long[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  prm_merge u_merge_0 (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[1]),
    .port_enable   (core_rst_sync_n),
    .grd_valid     (grd_valid[0]),
    .grd_ready     (grd_ready[0]),
    .grd_data      (grd_data[0]),
    .grd_user      (grd_user[0]),
    .grd_last      (grd_last[0]),
    .m_axis_tdata  (m0_axis_tdata),
    .m_axis_tuser  (m0_axis_tuser),
    .m_axis_tlast  (m0_axis_tlast),
    .m_axis_tvalid (m0_axis_tvalid),
    .m_axis_tready (m0_axis_tready)
  );

  prm_rsv_gen #(
    .DEPTH (RECORD_DEPTH)
  ) u_rsv_gen_1 (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[2]),
    .record_valid  (record_valid[1]),
    .record        (record),
    .record_credit (record_credit[1]),
    .sym_valid     (sym_valid[1]),
    .sym_ready     (sym_ready[1]),
    .sym_record    (sym_record[1]),
    .rsv_valid     (rsv_valid[1]),
    .rsv_ready     (rsv_ready[1]),
    .rsv_class     (rsv_class[1])
  );

  prm_lane u_lane_1 (
    .core_clk   (core_clk),
    .lane_rst_n (lane_rst_n[1]),
    .lyr_valid  (lyr_valid[1]),
    .lyr_data   (lyr_data),
    .lyr_first  (lyr_first),
    .lyr_last   (lyr_last),
    .lyr_credit (lyr_credit[1]),
    .sym_valid  (sym_valid[1]),
    .sym_ready  (sym_ready[1]),
    .sym_record (sym_record[1]),
    .rsv_valid  (rsv_valid[1]),
    .rsv_ready  (rsv_ready[1]),
    .rsv_class  (rsv_class[1]),
    .grd_valid  (grd_valid[1]),
    .grd_ready  (grd_ready[1]),
    .grd_data   (grd_data[1]),
    .grd_user   (grd_user[1]),
    .grd_last   (grd_last[1]),
    .sym_short  (sym_short[1]),
    .sym_long   (sym_long[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  prm_merge u_merge_1 (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[2]),
    .port_enable   (core_rst_sync_n),
    .grd_valid     (grd_valid[1]),
    .grd_ready     (grd_ready[1]),
    .grd_data      (grd_data[1]),
    .grd_user      (grd_user[1]),
    .grd_last      (grd_last[1]),
    .m_axis_tdata  (m1_axis_tdata),
    .m_axis_tuser  (m1_axis_tuser),
    .m_axis_tlast  (m1_axis_tlast),
    .m_axis_tvalid (m1_axis_tvalid),
    .m_axis_tready (m1_axis_tready)
  );

  prm_rsv_gen #(
    .DEPTH (RECORD_DEPTH)
  ) u_rsv_gen_2 (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[3]),
    .record_valid  (record_valid[2]),
    .record        (record),
    .record_credit (record_credit[2]),
    .sym_valid     (sym_valid[2]),
    .sym_ready     (sym_ready[2]),
    .sym_record    (sym_record[2]),
    .rsv_valid     (rsv_valid[2]),
    .rsv_ready     (rsv_ready[2]),
    .rsv_class     (rsv_class[2])
  );

  prm_lane u_lane_2 (
    .core_clk   (core_clk),
    .lane_rst_n (lane_rst_n[2]),
    .lyr_valid  (lyr_valid[2]),
    .lyr_data   (lyr_data),
    .lyr_first  (lyr_first),
    .lyr_last   (lyr_last),
    .lyr_credit (lyr_credit[2]),
    .sym_valid  (sym_valid[2]),
    .sym_ready  (sym_ready[2]),
    .sym_record (sym_record[2]),
    .rsv_valid  (rsv_valid[2]),
    .rsv_ready  (rsv_ready[2]),
    .rsv_class  (rsv_class[2]),
    .grd_valid  (grd_valid[2]),
    .grd_ready  (grd_ready[2]),
    .grd_data   (grd_data[2]),
    .grd_user   (grd_user[2]),
    .grd_last   (grd_last[2]),
    .sym_short  (sym_short[2]),
    .sym_long   (sym_long[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  prm_merge u_merge_2 (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[3]),
    .port_enable   (core_rst_sync_n),
    .grd_valid     (grd_valid[2]),
    .grd_ready     (grd_ready[2]),
    .grd_data      (grd_data[2]),
    .grd_user      (grd_user[2]),
    .grd_last      (grd_last[2]),
    .m_axis_tdata  (m2_axis_tdata),
    .m_axis_tuser  (m2_axis_tuser),
    .m_axis_tlast  (m2_axis_tlast),
    .m_axis_tvalid (m2_axis_tvalid),
    .m_axis_tready (m2_axis_tready)
  );

  prm_rsv_gen #(
    .DEPTH (RECORD_DEPTH)
  ) u_rsv_gen_3 (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[4]),
    .record_valid  (record_valid[3]),
    .record        (record),
    .record_credit (record_credit[3]),
    .sym_valid     (sym_valid[3]),
    .sym_ready     (sym_ready[3]),
    .sym_record    (sym_record[3]),
    .rsv_valid     (rsv_valid[3]),
    .rsv_ready     (rsv_ready[3]),
    .rsv_class     (rsv_class[3])
  );

  prm_lane u_lane_3 (
    .core_clk   (core_clk),
    .lane_rst_n (lane_rst_n[3]),
    .lyr_valid  (lyr_valid[3]),
    .lyr_data   (lyr_data),
    .lyr_first  (lyr_first),
    .lyr_last   (lyr_last),
    .lyr_credit (lyr_credit[3]),
    .sym_valid  (sym_valid[3]),
    .sym_ready  (sym_ready[3]),
    .sym_record (sym_record[3]),
    .rsv_valid  (rsv_valid[3]),
    .rsv_ready  (rsv_ready[3]),
    .rsv_class  (rsv_class[3]),
    .grd_valid  (grd_valid[3]),
    .grd_ready  (grd_ready[3]),
    .grd_data   (grd_data[3]),
    .grd_user   (grd_user[3]),
    .grd_last   (grd_last[3]),
    .sym_short  (sym_short[3]),
    .sym_long   (sym_long[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  prm_merge u_merge_3 (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[4]),
    .port_enable   (core_rst_sync_n),
    .grd_valid     (grd_valid[3]),
    .grd_ready     (grd_ready[3]),
    .grd_data      (grd_data[3]),
    .grd_user      (grd_user[3]),
    .grd_last      (grd_last[3]),
    .m_axis_tdata  (m3_axis_tdata),
    .m_axis_tuser  (m3_axis_tuser),
    .m_axis_tlast  (m3_axis_tlast),
    .m_axis_tvalid (m3_axis_tvalid),
    .m_axis_tready (m3_axis_tready)
  );

  prm_rsv_gen #(
    .DEPTH (RECORD_DEPTH)
  ) u_rsv_gen_4 (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[5]),
    .record_valid  (record_valid[4]),
    .record        (record),
    .record_credit (record_credit[4]),
    .sym_valid     (sym_valid[4]),
    .sym_ready     (sym_ready[4]),
    .sym_record    (sym_record[4]),
    .rsv_valid     (rsv_valid[4]),
    .rsv_ready     (rsv_ready[4]),
    .rsv_class     (rsv_class[4])
  );

  prm_lane u_lane_4 (
    .core_clk   (core_clk),
    .lane_rst_n (lane_rst_n[4]),
    .lyr_valid  (lyr_valid[4]),
    .lyr_data   (lyr_data),
    .lyr_first  (lyr_first),
    .lyr_last   (lyr_last),
    .lyr_credit (lyr_credit[4]),
    .sym_valid  (sym_valid[4]),
    .sym_ready  (sym_ready[4]),
    .sym_record (sym_record[4]),
    .rsv_valid  (rsv_valid[4]),
    .rsv_ready  (rsv_ready[4]),
    .rsv_class  (rsv_class[4]),
    .grd_valid  (grd_valid[4]),
    .grd_ready  (grd_ready[4]),
    .grd_data   (grd_data[4]),
    .grd_user   (grd_user[4]),
    .grd_last   (grd_last[4]),
    .sym_short  (sym_short[4]),
    .sym_long   (sym_long[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[39:32]),
    .scan_out   (scan_out[39:32])
  );

  prm_merge u_merge_4 (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[5]),
    .port_enable   (core_rst_sync_n),
    .grd_valid     (grd_valid[4]),
    .grd_ready     (grd_ready[4]),
    .grd_data      (grd_data[4]),
    .grd_user      (grd_user[4]),
    .grd_last      (grd_last[4]),
    .m_axis_tdata  (m4_axis_tdata),
    .m_axis_tuser  (m4_axis_tuser),
    .m_axis_tlast  (m4_axis_tlast),
    .m_axis_tvalid (m4_axis_tvalid),
    .m_axis_tready (m4_axis_tready)
  );

  prm_rsv_gen #(
    .DEPTH (RECORD_DEPTH)
  ) u_rsv_gen_5 (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[6]),
    .record_valid  (record_valid[5]),
    .record        (record),
    .record_credit (record_credit[5]),
    .sym_valid     (sym_valid[5]),
    .sym_ready     (sym_ready[5]),
    .sym_record    (sym_record[5]),
    .rsv_valid     (rsv_valid[5]),
    .rsv_ready     (rsv_ready[5]),
    .rsv_class     (rsv_class[5])
  );

  prm_lane u_lane_5 (
    .core_clk   (core_clk),
    .lane_rst_n (lane_rst_n[5]),
    .lyr_valid  (lyr_valid[5]),
    .lyr_data   (lyr_data),
    .lyr_first  (lyr_first),
    .lyr_last   (lyr_last),
    .lyr_credit (lyr_credit[5]),
    .sym_valid  (sym_valid[5]),
    .sym_ready  (sym_ready[5]),
    .sym_record (sym_record[5]),
    .rsv_valid  (rsv_valid[5]),
    .rsv_ready  (rsv_ready[5]),
    .rsv_class  (rsv_class[5]),
    .grd_valid  (grd_valid[5]),
    .grd_ready  (grd_ready[5]),
    .grd_data   (grd_data[5]),
    .grd_user   (grd_user[5]),
    .grd_last   (grd_last[5]),
    .sym_short  (sym_short[5]),
    .sym_long   (sym_long[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[47:40]),
    .scan_out   (scan_out[47:40])
  );

  prm_merge u_merge_5 (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[6]),
    .port_enable   (core_rst_sync_n),
    .grd_valid     (grd_valid[5]),
    .grd_ready     (grd_ready[5]),
    .grd_data      (grd_data[5]),
    .grd_user      (grd_user[5]),
    .grd_last      (grd_last[5]),
    .m_axis_tdata  (m5_axis_tdata),
    .m_axis_tuser  (m5_axis_tuser),
    .m_axis_tlast  (m5_axis_tlast),
    .m_axis_tvalid (m5_axis_tvalid),
    .m_axis_tready (m5_axis_tready)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[51:48] = '0;

endmodule
