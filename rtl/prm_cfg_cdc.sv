module prm_cfg_cdc
  import prm_pkg::*;
(
  input  logic                                 apb_clk,
  input  logic                                 apb_rst_n,
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,
  input  logic                                 scan_en,

  input  logic                                 commit,
  input  carrier_cfg_t [NUM_CARRIERS-1:0]      committed_cfg,
  output logic                                 pending,
  output logic                                 core_ready,
  output logic [15:0]                          bad_dest_status,
  output logic [NUM_CARRIERS-1:0][15:0]        short_status,
  output logic [NUM_CARRIERS-1:0][15:0]        long_status,
  output logic [NUM_CARRIERS-1:0][15:0]        drop_status,

  output carrier_cfg_t [NUM_CARRIERS-1:0]      core_cfg,
  output logic                                 cfg_loaded,
  input  logic [15:0]                          bad_dest_count,
  input  logic [NUM_CARRIERS-1:0][15:0]        short_count,
  input  logic [NUM_CARRIERS-1:0][15:0]        long_count,
  input  logic [NUM_CARRIERS-1:0][15:0]        drop_count
);

  localparam int STATUS_W = 16 * (1 + 3 * NUM_CARRIERS);

  // level crossings
  logic cfg_req;
  logic cfg_ack;
  logic status_req;
  logic status_ack;
  logic cfg_req_core;
  logic status_req_core;
  logic cfg_ack_apb;
  logic status_ack_apb;
  logic loaded_apb;

  prm_sync u_cfg_req_sync (
    .clk (core_clk),
    .d   (cfg_req),
    .q   (cfg_req_core)
  );

  prm_sync u_status_req_sync (
    .clk (core_clk),
    .d   (status_req),
    .q   (status_req_core)
  );

  prm_sync u_cfg_ack_sync (
    .clk (apb_clk),
    .d   (cfg_ack),
    .q   (cfg_ack_apb)
  );

  prm_sync u_status_ack_sync (
    .clk (apb_clk),
    .d   (status_ack),
    .q   (status_ack_apb)
  );

  prm_sync u_loaded_sync (
    .clk (apb_clk),
    .d   (cfg_loaded),
    .q   (loaded_apb)
  );

  // configuration transfer, apb side
  // a core reset clears the loaded flag, and the idle requester then sends
  // the committed set again without a new commit
  logic cfg_start;

  assign cfg_start = !cfg_req && !cfg_ack_apb && (commit || !loaded_apb);

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      cfg_req <= 1'b0;
    end else if (cfg_start) begin
      cfg_req <= 1'b1;
    end else if (cfg_ack_apb) begin
      cfg_req <= 1'b0;
    end
  end

  assign pending = cfg_req || cfg_ack_apb || !loaded_apb;
  assign core_ready = loaded_apb;

  // configuration transfer, core side
  // The copy goes to a holding register and becomes the live set only if
  // the request is still high, with the APB domain out of reset, three
  // core_clk periods after it was taken. A set that an APB reset changes
  // under the copy is therefore never loaded, and no copy is taken while
  // the APB domain is in reset.
  logic                              apb_running;
  logic                              cfg_valid;
  logic                              cfg_capture;
  logic                              cfg_checking;
  logic [1:0]                        cfg_wait;
  logic                              cfg_keep;
  logic                              held_cfg_clk;
  logic                              core_cfg_clk;
  carrier_cfg_t [NUM_CARRIERS-1:0]   held_cfg;

  prm_sync u_apb_running_sync (
    .clk (core_clk),
    .d   (apb_rst_n),
    .q   (apb_running)
  );

  assign cfg_valid = cfg_req_core && apb_running;
  assign cfg_capture = cfg_valid && !cfg_ack && !cfg_checking && core_rst_n;
  assign cfg_keep = cfg_checking && cfg_valid && cfg_wait == 2'd0 && core_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_loaded <= 1'b0;
      cfg_checking <= 1'b0;
      cfg_wait <= 2'd0;
    end else if (cfg_capture) begin
      cfg_checking <= 1'b1;
      cfg_wait <= 2'd2;
    end else if (cfg_checking && !cfg_valid) begin
      cfg_checking <= 1'b0;
    end else if (cfg_keep) begin
      cfg_checking <= 1'b0;
      cfg_ack <= 1'b1;
      cfg_loaded <= 1'b1;
    end else if (cfg_checking) begin
      cfg_wait <= cfg_wait - 2'd1;
    end else if (!cfg_req_core) begin
      cfg_ack <= 1'b0;
    end
  end

  prm_clock_gate u_held_cfg_gate (
    .CLK  (core_clk),
    .ENA  (cfg_capture),
    .SE   (scan_en),
    .GCLK (held_cfg_clk)
  );

  always_ff @(posedge held_cfg_clk) begin
    held_cfg <= committed_cfg;
  end

  prm_clock_gate u_core_cfg_gate (
    .CLK  (core_clk),
    .ENA  (cfg_keep),
    .SE   (scan_en),
    .GCLK (core_cfg_clk)
  );

  always_ff @(posedge core_cfg_clk) begin
    core_cfg <= held_cfg;
  end

  // status snapshot, core side
  // the snapshot has no reset, so a core reset cannot change it while the
  // apb side may still be sampling it
  logic                status_capture;
  logic                core_status_clk;
  logic [STATUS_W-1:0] core_status;

  assign status_capture = status_req_core && !status_ack && core_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_ack <= 1'b0;
    end else if (status_capture) begin
      status_ack <= 1'b1;
    end else if (!status_req_core) begin
      status_ack <= 1'b0;
    end
  end

  prm_clock_gate u_core_status_gate (
    .CLK  (core_clk),
    .ENA  (status_capture),
    .SE   (scan_en),
    .GCLK (core_status_clk)
  );

  always_ff @(posedge core_status_clk) begin
    core_status <= {drop_count, long_count, short_count, bad_dest_count};
  end

  // status snapshot, apb side, requested again as soon as the last one is done
  logic                status_take;
  logic                apb_status_clk;
  logic                apb_status_enable;
  logic [STATUS_W-1:0] apb_status;

  assign status_take = status_req && status_ack_apb;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      status_req <= 1'b0;
    end else if (!status_req && !status_ack_apb) begin
      status_req <= 1'b1;
    end else if (status_take) begin
      status_req <= 1'b0;
    end
  end

  assign apb_status_enable = status_take || !apb_rst_n;

  prm_clock_gate u_apb_status_gate (
    .CLK  (apb_clk),
    .ENA  (apb_status_enable),
    .SE   (scan_en),
    .GCLK (apb_status_clk)
  );

  always_ff @(posedge apb_status_clk) begin
    if (!apb_rst_n) begin
      apb_status <= '0;
    end else begin
      apb_status <= core_status;
    end
  end

  assign {drop_status, long_status, short_status, bad_dest_status} = apb_status;

endmodule
