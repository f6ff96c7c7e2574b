module prm_lane_symbol_setup
  import prm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             sym_valid,
  output logic             sym_ready,
  input  logic [SYM_W-1:0] sym_record,

  output logic             seed_load,
  output logic             seed_region,
  output logic [30:0]      seed_c_init,

  output logic             next_valid,
  input  logic             next_take,
  output tags_t            next_tags,
  output logic             next_mode,
  output logic [15:0]      next_step0,
  output logic [15:0]      next_step1,
  output logic [15:0]      next_gain0,
  output logic [15:0]      next_gain1,
  output logic             next_region,
  output logic [15:0]      next_phase0,
  output logic [15:0]      next_phase1
);

  typedef enum logic [2:0] {
    SETUP_EMPTY,
    SETUP_FACTORS,
    SETUP_PRODUCT,
    SETUP_SEED,
    SETUP_READY
  } setup_state_t;

  logic             record_valid;
  logic [SYM_W-1:0] record_bits;
  logic             record_pop;
  setup_state_t     state;
  sym_record_t      record;

  prm_skid #(
    .WIDTH(SYM_W)
  ) u_sym_port (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (sym_valid),
    .in_ready (sym_ready),
    .in_data  (sym_record),
    .out_valid(record_valid),
    .out_ready(record_pop),
    .out_data (record_bits)
  );

  assign record_pop = (state == SETUP_EMPTY) && record_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SETUP_EMPTY;
    end else begin
      case (state)
        SETUP_EMPTY: begin
          if (record_valid) begin
            state <= SETUP_FACTORS;
          end
        end
        SETUP_FACTORS: begin
          state <= SETUP_PRODUCT;
        end
        SETUP_PRODUCT: begin
          state <= SETUP_SEED;
        end
        SETUP_SEED: begin
          state <= SETUP_READY;
        end
        default: begin
          if (next_take) begin
            state <= SETUP_EMPTY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (record_pop) begin
      record <= sym_record_t'(record_bits);
    end
  end

  // c_init factors, both reference kinds
  logic [3:0]  symbol;
  logic [3:0]  subframe;
  logic        region;
  logic [4:0]  cell_slot;
  logic [3:0]  cell_l;
  logic [4:0]  mbsfn_slot;
  logic [3:0]  mbsfn_l;
  logic [7:0]  cell_factor;
  logic [7:0]  mbsfn_factor;
  logic [9:0]  cell_odd;
  logic [8:0]  mbsfn_odd;
  logic [7:0]  time_factor;
  logic [9:0]  id_factor;
  logic [9:0]  low_bits;
  logic [17:0] product;

  assign symbol = record.tags.symbol;
  assign subframe = record.tags.subframe;
  assign region = record.tags.mbsfn && (symbol >= 4'd2);
  assign cell_slot = {subframe, 1'b0} + 5'(symbol >= 4'd7);
  assign mbsfn_slot = {subframe, 1'b0} + 5'(symbol >= 4'd6);

  always_comb begin
    if (symbol >= 4'd14) begin
      cell_l = symbol - 4'd14;
    end else if (symbol >= 4'd7) begin
      cell_l = symbol - 4'd7;
    end else begin
      cell_l = symbol;
    end
  end

  assign mbsfn_l = (symbol >= 4'd6) ? symbol - 4'd6 : symbol;
  assign cell_factor = 8'd7 * (8'(cell_slot) + 8'd1) + 8'(cell_l) + 8'd1;
  assign mbsfn_factor = 8'd7 * (8'(mbsfn_slot) + 8'd1) + 8'(mbsfn_l) + 8'd1;
  assign cell_odd = {record.cfg.cell_id, 1'b1};
  assign mbsfn_odd = {record.cfg.mbsfn_id, 1'b1};
  assign product = time_factor * id_factor;

  // phase of subcarrier -600
  function automatic logic [15:0] first_phase(input logic [15:0] step);
    logic [15:0] times600;
    times600 = (step << 9) + (step << 6) + (step << 4) + (step << 3);
    return 16'd0 - times600;
  endfunction

  always_ff @(posedge clk) begin
    if (state == SETUP_FACTORS) begin
      seed_region <= region;
      time_factor <= region ? mbsfn_factor : cell_factor;
      id_factor <= region ? {1'b0, mbsfn_odd} : cell_odd;
      low_bits <= region ? {2'b00, record.cfg.mbsfn_id} : cell_odd;
      next_phase0 <= first_phase(record.cfg.step0);
      next_phase1 <= first_phase(record.cfg.step1);
    end
    if (state == SETUP_PRODUCT) begin
      if (seed_region) begin
        seed_c_init <= {4'd0, product, low_bits[8:0]};
      end else begin
        seed_c_init <= {3'd0, product, low_bits};
      end
    end
  end

  assign seed_load = state == SETUP_SEED;
  assign next_valid = state == SETUP_READY;
  assign next_tags = record.tags;
  assign next_mode = record.cfg.mode;
  assign next_step0 = record.cfg.step0;
  assign next_step1 = record.cfg.step1;
  assign next_gain0 = record.cfg.gain0;
  assign next_gain1 = record.cfg.gain1;
  assign next_region = seed_region;

endmodule
