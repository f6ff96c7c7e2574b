module prm_distributor
  import prm_pkg::*;
#(
  parameter int RECORD_CREDITS = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_enable,

  input  logic [127:0]                    s_axis_tdata,
  input  logic [2:0]                      s_axis_tdest,
  input  logic [9:0]                      s_axis_tuser,
  input  logic                            s_axis_tlast,
  input  logic                            s_axis_tvalid,
  output logic                            s_axis_tready,

  input  carrier_cfg_t [NUM_CARRIERS-1:0] core_cfg,
  input  logic                            cfg_loaded,

  output logic [NUM_CARRIERS-1:0]         lyr_valid,
  output logic [127:0]                    lyr_data,
  output logic                            lyr_first,
  output logic                            lyr_last,
  input  logic [NUM_CARRIERS-1:0]         lyr_credit,

  output logic [NUM_CARRIERS-1:0]         record_valid,
  output sym_record_t                     record,
  input  logic [NUM_CARRIERS-1:0]         record_credit,

  output logic                            bad_dest_event,
  output logic [NUM_CARRIERS-1:0]         drop_event
);

  localparam int LYR_COUNT_W = $clog2(LYR_CREDITS + 1);
  localparam int RECORD_COUNT_W = $clog2(RECORD_CREDITS + 1);

  typedef struct packed {
    logic         last;
    logic [9:0]   user;
    logic [2:0]   dest;
    logic [127:0] data;
  } beat_t;

  // input skid at the pins
  // port_enable is the core reset synchronizer output, so ready falls with
  // the reset before any register has seen it
  logic  accept_enable;
  logic  skid_ready;
  logic  head_valid;
  logic  head_ready;
  beat_t head;

  assign accept_enable = cfg_loaded && port_enable;
  assign s_axis_tready = skid_ready && accept_enable;

  prm_skid #(
    .WIDTH ($bits(beat_t))
  ) u_input_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s_axis_tvalid && accept_enable),
    .in_ready  (skid_ready),
    .in_data   ({s_axis_tlast, s_axis_tuser, s_axis_tdest, s_axis_tdata}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head)
  );

  // carrier state and credits
  logic [NUM_CARRIERS-1:0]      symbol_open;
  logic [NUM_CARRIERS-1:0][LYR_COUNT_W-1:0] lyr_credits;
  logic [NUM_CARRIERS-1:0][RECORD_COUNT_W-1:0] record_credits;
  logic [NUM_CARRIERS-1:0]      lyr_credit_stage;
  logic [NUM_CARRIERS-1:0]      lyr_credit_return;
  logic [NUM_CARRIERS-1:0]      record_credit_stage;
  logic [NUM_CARRIERS-1:0]      record_credit_return;

  // head decision
  logic                    first;
  logic                    carrier_valid;
  logic [7:0]              open_lookup;
  logic [7:0]              lyr_ready_lookup;
  logic [7:0]              record_ready_lookup;
  logic                    forward;
  logic                    can_forward;
  logic [NUM_CARRIERS-1:0] carrier_hit;
  logic [NUM_CARRIERS-1:0] send_beat;
  logic [NUM_CARRIERS-1:0] send_record;

  always_comb begin
    open_lookup = '0;
    lyr_ready_lookup = '0;
    record_ready_lookup = '0;
    for (int carrier = 0; carrier < NUM_CARRIERS; carrier++) begin
      open_lookup[carrier] = symbol_open[carrier];
      lyr_ready_lookup[carrier] = lyr_credits[carrier] != '0;
      record_ready_lookup[carrier] = record_credits[carrier] != '0;
    end
  end

  assign first = head.user[9];
  assign carrier_valid = head.dest < 3'(NUM_CARRIERS);
  assign forward = carrier_valid && (first || open_lookup[head.dest]);
  assign can_forward = lyr_ready_lookup[head.dest] && (!first || record_ready_lookup[head.dest]);
  assign head_ready = !forward || can_forward;

  always_comb begin
    for (int carrier = 0; carrier < NUM_CARRIERS; carrier++) begin
      carrier_hit[carrier] = head_valid && head_ready && head.dest == 3'(carrier);
      send_beat[carrier] = carrier_hit[carrier] && forward;
      send_record[carrier] = send_beat[carrier] && first;
      drop_event[carrier] = carrier_hit[carrier] && !forward;
    end
  end

  assign bad_dest_event = head_valid && !carrier_valid;

  // a first beat on an open carrier is forwarded, and the lane closes the old symbol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_open <= '0;
    end else begin
      for (int carrier = 0; carrier < NUM_CARRIERS; carrier++) begin
        if (send_beat[carrier]) begin
          symbol_open[carrier] <= !head.last;
        end
      end
    end
  end

  // credit returns, registered twice on their way from the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lyr_credit_stage <= '0;
      lyr_credit_return <= '0;
      record_credit_stage <= '0;
      record_credit_return <= '0;
    end else begin
      lyr_credit_stage <= lyr_credit;
      lyr_credit_return <= lyr_credit_stage;
      record_credit_stage <= record_credit;
      record_credit_return <= record_credit_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lyr_credits <= {NUM_CARRIERS{LYR_COUNT_W'(LYR_CREDITS)}};
      record_credits <= {NUM_CARRIERS{RECORD_COUNT_W'(RECORD_CREDITS)}};
    end else begin
      for (int carrier = 0; carrier < NUM_CARRIERS; carrier++) begin
        lyr_credits[carrier] <= lyr_credits[carrier] - LYR_COUNT_W'(send_beat[carrier]) + LYR_COUNT_W'(lyr_credit_return[carrier]);
        record_credits[carrier] <= record_credits[carrier] - RECORD_COUNT_W'(send_record[carrier]) + RECORD_COUNT_W'(record_credit_return[carrier]);
      end
    end
  end

  // configuration of each waiting beat
  // a first beat can wait here for credits while a commit lands, so each
  // entry keeps its carrier's set from the cycle after its acceptance
  logic         spare_waiting;
  logic         head_free;
  logic [2:0]   spare_dest;
  logic         head_cfg_held;
  logic         spare_cfg_held;
  carrier_cfg_t head_cfg;
  carrier_cfg_t spare_cfg;
  carrier_cfg_t head_live_cfg;
  carrier_cfg_t spare_live_cfg;
  carrier_cfg_t spare_entry_cfg;
  carrier_cfg_t selected_cfg;

  assign spare_waiting = !skid_ready;
  assign head_free = !head_valid || head_ready;

  always_comb begin
    head_live_cfg = core_cfg[0];
    spare_live_cfg = core_cfg[0];
    for (int carrier = 1; carrier < NUM_CARRIERS; carrier++) begin
      if (head.dest == 3'(carrier)) begin
        head_live_cfg = core_cfg[carrier];
      end
      if (spare_dest == 3'(carrier)) begin
        spare_live_cfg = core_cfg[carrier];
      end
    end
  end

  assign spare_entry_cfg = spare_cfg_held ? spare_cfg : spare_live_cfg;
  assign selected_cfg = head_cfg_held ? head_cfg : head_live_cfg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_cfg_held <= 1'b0;
      spare_cfg_held <= 1'b0;
    end else if (head_free) begin
      head_cfg_held <= spare_waiting;
      spare_cfg_held <= 1'b0;
    end else begin
      head_cfg_held <= 1'b1;
      spare_cfg_held <= spare_waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && spare_waiting) begin
      head_cfg <= spare_entry_cfg;
    end else if (!head_free && !head_cfg_held) begin
      head_cfg <= head_live_cfg;
    end
    if (!spare_waiting) begin
      spare_dest <= s_axis_tdest;
    end
    if (!head_free && spare_waiting && !spare_cfg_held) begin
      spare_cfg <= spare_live_cfg;
    end
  end

  // two register stages along the strip
  logic [NUM_CARRIERS-1:0] lyr_valid_stage;
  logic [127:0]            lyr_data_stage;
  logic                    lyr_first_stage;
  logic                    lyr_last_stage;
  logic [NUM_CARRIERS-1:0] record_valid_stage;
  sym_record_t             record_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lyr_valid_stage <= '0;
      record_valid_stage <= '0;
      lyr_valid <= '0;
      record_valid <= '0;
    end else begin
      lyr_valid_stage <= send_beat;
      record_valid_stage <= send_record;
      lyr_valid <= lyr_valid_stage;
      record_valid <= record_valid_stage;
    end
  end

  always_ff @(posedge clk) begin
    lyr_data_stage <= head.data;
    lyr_first_stage <= first;
    lyr_last_stage <= head.last;
    record_stage <= {head.user[TAGS_W-1:0], selected_cfg};
    lyr_data <= lyr_data_stage;
    lyr_first <= lyr_first_stage;
    lyr_last <= lyr_last_stage;
    record <= record_stage;
  end

endmodule
