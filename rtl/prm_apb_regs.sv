module prm_apb_regs
  import prm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            apb_psel,
  input  logic                            apb_penable,
  input  logic                            apb_pwrite,
  input  logic [11:0]                     apb_paddr,
  input  logic [31:0]                     apb_pwdata,
  output logic [31:0]                     apb_prdata,
  output logic                            apb_pslverr,

  output logic                            commit,
  output carrier_cfg_t [NUM_CARRIERS-1:0] committed_cfg,
  input  logic                            pending,
  input  logic                            core_ready,
  input  logic [15:0]                     bad_dest_status,
  input  logic [NUM_CARRIERS-1:0][15:0]   short_status,
  input  logic [NUM_CARRIERS-1:0][15:0]   long_status,
  input  logic [NUM_CARRIERS-1:0][15:0]   drop_status
);

  localparam logic [31:0] BLOCK_ID = 32'h50524D31;
  localparam logic [7:0] METAL_REVISION = 8'd0;
  localparam logic [15:0] UNITY_GAIN = 16'h4000;

  localparam logic [2:0] REG_CFG = 3'd0;
  localparam logic [2:0] REG_STEP = 3'd1;
  localparam logic [2:0] REG_GAIN = 3'd2;
  localparam logic [2:0] REG_SHORT = 3'd3;
  localparam logic [2:0] REG_LONG = 3'd4;
  localparam logic [2:0] REG_DROP = 3'd5;

  localparam carrier_cfg_t CFG_RESET = '{
    mode: MODE_SFBC,
    mbsfn_id: 8'd0,
    cell_id: 9'd0,
    step0: 16'd0,
    step1: 16'd0,
    gain0: UNITY_GAIN,
    gain1: UNITY_GAIN
  };

  carrier_cfg_t [NUM_CARRIERS-1:0] staged_cfg;

  // address decode
  logic       global_space;
  logic       revision_space;
  logic       carrier_space;
  logic [2:0] carrier;
  logic [2:0] offset;
  logic       carrier_mapped;

  assign global_space = apb_paddr[11:4] == 8'h00;
  assign revision_space = apb_paddr[11:2] == 10'h004;
  assign carrier_space = apb_paddr[11:8] == 4'h1;
  assign carrier = apb_paddr[7:5];
  assign offset = apb_paddr[4:2];
  assign carrier_mapped = carrier_space && carrier < 3'(NUM_CARRIERS) && offset <= REG_DROP;

  // metal revision
  logic [7:0] metal;

  for (genvar index = 0; index < 8; index++) begin : g_metal
    prm_metal_bit #(
      .VALUE(METAL_REVISION[index])
    ) u_bit (
      .value(metal[index])
    );
  end

  // read data and error, registered from the setup phase on
  logic [31:0] read_value;
  logic        decode_error;

  always_comb begin
    read_value = '0;
    decode_error = 1'b0;
    if (global_space) begin
      case (apb_paddr[3:2])
        2'd0: begin
          read_value = BLOCK_ID;
          decode_error = apb_pwrite;
        end
        2'd1: begin
          read_value = {31'd0, pending};
        end
        2'd2: begin
          read_value = {30'd0, core_ready, pending};
          decode_error = apb_pwrite;
        end
        default: begin
          read_value = {16'd0, bad_dest_status};
          decode_error = apb_pwrite;
        end
      endcase
    end else if (revision_space) begin
      read_value = {24'd0, metal};
      decode_error = apb_pwrite;
    end else if (carrier_mapped) begin
      for (int index = 0; index < NUM_CARRIERS; index++) begin
        if (carrier == 3'(index)) begin
          case (offset)
            REG_CFG: read_value = {7'd0, staged_cfg[index].mode, staged_cfg[index].mbsfn_id, 7'd0, staged_cfg[index].cell_id};
            REG_STEP: read_value = {staged_cfg[index].step1, staged_cfg[index].step0};
            REG_GAIN: read_value = {staged_cfg[index].gain1, staged_cfg[index].gain0};
            REG_SHORT: read_value = {16'd0, short_status[index]};
            REG_LONG: read_value = {16'd0, long_status[index]};
            default: read_value = {16'd0, drop_status[index]};
          endcase
        end
      end
      decode_error = apb_pwrite && offset >= REG_SHORT;
    end else begin
      decode_error = 1'b1;
    end
    if (decode_error) begin
      read_value = '0;
    end
  end

  // decode registers load in the setup phase and while an access waits in
  // reset, so an access whose setup phase falls in the last reset cycle still
  // completes; they clear as the access ends
  logic                    decode_load;
  logic                    error_held;
  logic                    commit_held;
  logic [NUM_CARRIERS-1:0] cfg_write_held;
  logic [NUM_CARRIERS-1:0] step_write_held;
  logic [NUM_CARRIERS-1:0] gain_write_held;

  assign decode_load = apb_psel && !(apb_penable && rst_n);

  always_ff @(posedge clk) begin
    if (decode_load) begin
      apb_prdata <= read_value;
      error_held <= decode_error;
      commit_held <= apb_pwrite && global_space && apb_paddr[3:2] == 2'd1 && apb_pwdata[0];
    end else begin
      apb_prdata <= '0;
      error_held <= 1'b0;
      commit_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < NUM_CARRIERS; index++) begin
      cfg_write_held[index] <= decode_load && apb_pwrite && carrier_mapped && carrier == 3'(index) && offset == REG_CFG;
      step_write_held[index] <= decode_load && apb_pwrite && carrier_mapped && carrier == 3'(index) && offset == REG_STEP;
      gain_write_held[index] <= decode_load && apb_pwrite && carrier_mapped && carrier == 3'(index) && offset == REG_GAIN;
    end
  end

  assign apb_pslverr = error_held || (commit_held && pending);

  // access phase, one cycle since ready is high outside reset
  logic access;

  assign access = apb_psel && apb_penable && rst_n;
  assign commit = access && commit_held && !pending;

  // staged configuration, one clock gate per carrier
  logic [NUM_CARRIERS-1:0] staged_clk;
  logic [NUM_CARRIERS-1:0] staged_enable;

  for (genvar index = 0; index < NUM_CARRIERS; index++) begin : g_staged
    carrier_cfg_t staged;

    assign staged_cfg[index] = staged;
    assign staged_enable[index] = !rst_n || (access && (cfg_write_held[index] || step_write_held[index] || gain_write_held[index]));

    prm_clock_gate u_staged_gate (
      .CLK  (clk),
      .ENA  (staged_enable[index]),
      .SE   (scan_en),
      .GCLK (staged_clk[index])
    );

    always_ff @(posedge staged_clk[index]) begin
      if (!rst_n) begin
        staged <= CFG_RESET;
      end else begin
        if (cfg_write_held[index]) begin
          staged.cell_id <= apb_pwdata[8:0];
          staged.mbsfn_id <= apb_pwdata[23:16];
          staged.mode <= apb_pwdata[24];
        end
        if (step_write_held[index]) begin
          staged.step0 <= apb_pwdata[15:0];
          staged.step1 <= apb_pwdata[31:16];
        end
        if (gain_write_held[index]) begin
          staged.gain0 <= apb_pwdata[15:0];
          staged.gain1 <= apb_pwdata[31:16];
        end
      end
    end
  end

  // committed set
  // It returns to its reset values at the edge at which the request falls,
  // and the core side drops any copy that it took in that window.
  logic committed_clear;
  logic committed_enable;
  logic committed_clk;

  assign committed_clear = !rst_n;
  assign committed_enable = commit || committed_clear;

  prm_clock_gate u_committed_gate (
    .CLK  (clk),
    .ENA  (committed_enable),
    .SE   (scan_en),
    .GCLK (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (committed_clear) begin
      committed_cfg <= {NUM_CARRIERS{CFG_RESET}};
    end else begin
      committed_cfg <= staged_cfg;
    end
  end

endmodule
