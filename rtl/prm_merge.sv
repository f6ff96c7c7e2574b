module prm_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,

  input  logic        grd_valid,
  output logic        grd_ready,
  input  logic [63:0] grd_data,
  input  logic [9:0]  grd_user,
  input  logic        grd_last,

  output logic [63:0] m_axis_tdata,
  output logic [9:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  localparam int BEAT_W = 64 + 10 + 1;

  logic              stage_valid;
  logic              stage_ready;
  logic [BEAT_W-1:0] stage_beat;
  logic              pin_valid;
  logic              pin_ready;
  logic              pin_push;

  prm_skid #(
    .WIDTH (BEAT_W)
  ) u_stage_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (grd_valid),
    .in_ready  (grd_ready),
    .in_data   ({grd_last, grd_user, grd_data}),
    .out_valid (stage_valid),
    .out_ready (stage_ready),
    .out_data  (stage_beat)
  );

  // port_enable is the core reset synchronizer output, so valid falls with
  // the reset and no beat leaves the pin stage unseen
  assign m_axis_tvalid = pin_valid && port_enable;
  assign pin_ready = m_axis_tready && port_enable;

  // the pin stage is a two-entry queue read through a multiplexer, so the
  // late tready moves only its pointers and never the data enables; it is
  // pushed only while it has room
  assign pin_push = stage_valid && stage_ready;

  prm_fifo #(
    .WIDTH (BEAT_W),
    .DEPTH (2)
  ) u_pin_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pin_push),
    .in_ready  (stage_ready),
    .in_data   (stage_beat),
    .out_valid (pin_valid),
    .out_ready (pin_ready),
    .out_data  ({m_axis_tlast, m_axis_tuser, m_axis_tdata})
  );

endmodule
