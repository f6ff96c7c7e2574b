module prm_lane_mapper
  import prm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rsv_valid,
  output logic         rsv_ready,
  input  logic [2:0]   rsv_class,

  input  logic         next_valid,
  output logic         next_take,
  input  logic         next_mode,
  input  logic [15:0]  next_step0,
  input  logic [15:0]  next_step1,
  input  logic [15:0]  next_gain0,
  input  logic [15:0]  next_gain1,
  input  logic         next_region,
  input  logic [15:0]  next_phase0,
  input  logic [15:0]  next_phase1,

  output logic         gold_start,
  output logic         gold_step,
  input  logic [1:0]   gold_bits,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [63:0]  beat_layer0,
  input  logic [63:0]  beat_layer1,
  input  logic         beat_last,

  input  logic         fill_free,
  input  logic         pipe_busy,

  output logic         m1_valid,
  output logic         m1_last,
  output logic [2:0]   m1_class,
  output logic [31:0]  m1_x0,
  output logic [31:0]  m1_x1,
  output logic         m1_parity,
  output logic [1:0]   m1_gold,
  output logic [15:0]  m1_phase0,
  output logic [15:0]  m1_phase1,

  output logic         mode,
  output logic [15:0]  gain0,
  output logic [15:0]  gain1,

  output logic         sym_short,
  output logic         sym_long
);

  typedef enum logic [1:0] {
    MAP_IDLE,
    MAP_WALK,
    MAP_FLUSH,
    MAP_FINISH
  } map_state_t;

  // class port register
  logic       class_valid;
  logic [2:0] class_code;
  logic       fire;

  prm_skid #(
    .WIDTH(3)
  ) u_rsv_port (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (rsv_valid),
    .in_ready (rsv_ready),
    .in_data  (rsv_class),
    .out_valid(class_valid),
    .out_ready(fire),
    .out_data (class_code)
  );

  map_state_t  state;
  logic [10:0] k;
  logic [2:0]  k_mod6;
  logic        region;
  logic [15:0] step0;
  logic [15:0] step1;
  logic [15:0] phase0;
  logic [15:0] phase1;
  logic        item_sel;
  logic        sfbc_half;
  logic        items_done;
  logic        short_seen;
  logic        long_seen;

  logic        start;
  logic        need_item;
  logic        take_item;
  logic        consume;
  logic        flush_pop;
  logic        touched;
  logic        k_last;
  logic        dc_gap;
  logic [31:0] item_layer0;
  logic [31:0] item_layer1;

  assign start = (state == MAP_IDLE) && next_valid && fill_free && !pipe_busy && !m1_valid;
  assign next_take = start;
  assign gold_start = start;
  assign need_item = class_code == CLASS_DATA;
  assign take_item = need_item && !items_done;
  assign fire = (state == MAP_WALK) && class_valid && (!take_item || beat_valid);
  assign consume = fire && take_item && ((mode == MODE_CDD) || sfbc_half);
  assign touched = item_sel || sfbc_half;
  assign flush_pop = (state == MAP_FLUSH) && !items_done && beat_valid;
  assign beat_ready = (consume && item_sel) || flush_pop;
  assign k_last = k == 11'(NUM_RE - 1);
  assign dc_gap = k == 11'(NUM_RE / 2 - 1);
  assign gold_step = fire && (region ? k[0] : (k_mod6 == 3'd5));
  assign item_layer0 = item_sel ? beat_layer0[63:32] : beat_layer0[31:0];
  assign item_layer1 = item_sel ? beat_layer1[63:32] : beat_layer1[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= MAP_IDLE;
      item_sel <= 1'b0;
      sfbc_half <= 1'b0;
      items_done <= 1'b0;
      short_seen <= 1'b0;
      long_seen <= 1'b0;
      sym_short <= 1'b0;
      sym_long <= 1'b0;
    end else begin
      sym_short <= 1'b0;
      sym_long <= 1'b0;
      case (state)
        MAP_IDLE: begin
          if (start) begin
            state <= MAP_WALK;
            sfbc_half <= 1'b0;
            items_done <= 1'b0;
            short_seen <= 1'b0;
            long_seen <= 1'b0;
          end
        end
        MAP_WALK: begin
          if (fire) begin
            if (need_item && (mode == MODE_SFBC)) begin
              sfbc_half <= !sfbc_half;
            end
            if (need_item && items_done) begin
              short_seen <= 1'b1;
            end
            if (consume) begin
              item_sel <= !item_sel;
              if (item_sel && beat_last) begin
                items_done <= 1'b1;
              end
            end
            if (k_last) begin
              state <= MAP_FLUSH;
            end
          end
        end
        // excess beats up to the symbol's last; a partly used beat is not counted
        MAP_FLUSH: begin
          if (items_done) begin
            state <= MAP_FINISH;
          end else if (flush_pop) begin
            item_sel <= 1'b0;
            sfbc_half <= 1'b0;
            if (!touched) begin
              long_seen <= 1'b1;
            end
            if (beat_last) begin
              items_done <= 1'b1;
              state <= MAP_FINISH;
            end
          end
        end
        default: begin
          sym_short <= short_seen;
          sym_long <= long_seen;
          state <= MAP_IDLE;
        end
      endcase
    end
  end

  // symbol settings and running counters
  always_ff @(posedge clk) begin
    if (start) begin
      mode <= next_mode;
      region <= next_region;
      gain0 <= next_gain0;
      gain1 <= next_gain1;
      step0 <= next_step0;
      step1 <= next_step1;
      phase0 <= next_phase0;
      phase1 <= next_phase1;
      k <= '0;
      k_mod6 <= '0;
    end else if (fire) begin
      k <= k + 1'b1;
      k_mod6 <= (k_mod6 == 3'd5) ? 3'd0 : k_mod6 + 1'b1;
      phase0 <= phase0 + (dc_gap ? {step0[14:0], 1'b0} : step0);
      phase1 <= phase1 + (dc_gap ? {step1[14:0], 1'b0} : step1);
    end
  end

  // first stage of the resource element pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      m1_last <= k_last;
      m1_class <= class_code;
      m1_x0 <= take_item ? item_layer0 : '0;
      m1_x1 <= take_item ? item_layer1 : '0;
      m1_parity <= (mode == MODE_CDD) ? item_sel : sfbc_half;
      m1_gold <= gold_bits;
      m1_phase0 <= phase0;
      m1_phase1 <= phase1;
    end
  end

endmodule
