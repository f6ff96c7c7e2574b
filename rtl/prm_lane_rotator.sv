module prm_lane_rotator
  import prm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        m1_valid,
  input  logic [15:0] m1_phase0,
  input  logic [15:0] m1_phase1,

  input  logic        p_valid,
  input  logic        p_last,
  input  logic [31:0] p_re0,
  input  logic [31:0] p_re1,

  input  logic [15:0] gain0,
  input  logic [15:0] gain1,

  output logic        out_valid,
  output logic        out_last,
  output logic [31:0] out_re0,
  output logic [31:0] out_re1,
  output logic        busy
);

  localparam int W = ROT_COEF_W;

  // stage valids on the free clock
  logic a_valid;
  logic b_valid;
  logic c_valid;
  logic a_last;
  logic b_last;
  logic c_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      a_valid <= p_valid;
      b_valid <= a_valid;
      c_valid <= b_valid;
      out_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_last <= p_last;
    b_last <= a_last;
    c_last <= b_last;
    out_last <= c_last;
  end

  assign busy = a_valid || b_valid || c_valid || out_valid;

  // one gate per stage, opened by the valid of the data it takes
  logic coef_clk;
  logic product_clk;
  logic round_clk;
  logic gain_clk;
  logic result_clk;

  prm_clock_gate u_coef_gate (
    .CLK (clk),
    .ENA (m1_valid),
    .SE  (scan_en),
    .GCLK(coef_clk)
  );

  prm_clock_gate u_product_gate (
    .CLK (clk),
    .ENA (p_valid),
    .SE  (scan_en),
    .GCLK(product_clk)
  );

  prm_clock_gate u_round_gate (
    .CLK (clk),
    .ENA (a_valid),
    .SE  (scan_en),
    .GCLK(round_clk)
  );

  prm_clock_gate u_gain_gate (
    .CLK (clk),
    .ENA (b_valid),
    .SE  (scan_en),
    .GCLK(gain_clk)
  );

  prm_clock_gate u_result_gate (
    .CLK (clk),
    .ENA (c_valid),
    .SE  (scan_en),
    .GCLK(result_clk)
  );

  logic [15:0]         phase [2];
  logic [15:0]         gain [2];
  logic [31:0]         re [2];
  logic [W-2:0]        sin_value [2];
  logic [W-2:0]        cos_value [2];

  assign phase[0] = m1_phase0;
  assign phase[1] = m1_phase1;
  assign gain[0] = gain0;
  assign gain[1] = gain1;
  assign re[0] = p_re0;
  assign re[1] = p_re1;

  prm_lane_rot_table u_table0 (
    .index    (phase[0][13:6]),
    .sin_value(sin_value[0]),
    .cos_value(cos_value[0])
  );

  prm_lane_rot_table u_table1 (
    .index    (phase[1][13:6]),
    .sin_value(sin_value[1]),
    .cos_value(cos_value[1])
  );

  // coefficients, alongside the precoder stage
  logic signed [W-1:0] sin_signed [2];
  logic signed [W-1:0] cos_signed [2];
  logic signed [W-1:0] coef_c [2];
  logic signed [W-1:0] coef_s [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      sin_signed[p] = W'(sin_value[p]);
      cos_signed[p] = W'(cos_value[p]);
    end
  end

  always_ff @(posedge coef_clk) begin
    for (int p = 0; p < 2; p++) begin
      case (phase[p][15:14])
        2'd0: begin
          coef_c[p] <= cos_signed[p];
          coef_s[p] <= sin_signed[p];
        end
        2'd1: begin
          coef_c[p] <= -sin_signed[p];
          coef_s[p] <= cos_signed[p];
        end
        2'd2: begin
          coef_c[p] <= -cos_signed[p];
          coef_s[p] <= -sin_signed[p];
        end
        default: begin
          coef_c[p] <= sin_signed[p];
          coef_s[p] <= -cos_signed[p];
        end
      endcase
    end
  end

  // rotation, split at bit 8 of the resource element
  logic signed [7:0]    xr_high [2];
  logic signed [7:0]    xi_high [2];
  logic signed [8:0]    xr_low [2];
  logic signed [8:0]    xi_low [2];
  logic signed [W+7:0]  xr_high_c [2];
  logic signed [W+7:0]  xi_high_s [2];
  logic signed [W+7:0]  xr_high_s [2];
  logic signed [W+7:0]  xi_high_c [2];
  logic signed [W+8:0]  xr_low_c [2];
  logic signed [W+8:0]  xi_low_s [2];
  logic signed [W+8:0]  xr_low_s [2];
  logic signed [W+8:0]  xi_low_c [2];
  logic signed [W+8:0]  zr_high [2];
  logic signed [W+8:0]  zi_high [2];
  logic signed [W+9:0]  zr_low [2];
  logic signed [W+9:0]  zi_low [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      xr_high[p] = re[p][15:8];
      xi_high[p] = re[p][31:24];
      xr_low[p] = {1'b0, re[p][7:0]};
      xi_low[p] = {1'b0, re[p][23:16]};
      xr_high_c[p] = xr_high[p] * coef_c[p];
      xi_high_s[p] = xi_high[p] * coef_s[p];
      xr_high_s[p] = xr_high[p] * coef_s[p];
      xi_high_c[p] = xi_high[p] * coef_c[p];
      xr_low_c[p] = xr_low[p] * coef_c[p];
      xi_low_s[p] = xi_low[p] * coef_s[p];
      xr_low_s[p] = xr_low[p] * coef_s[p];
      xi_low_c[p] = xi_low[p] * coef_c[p];
    end
  end

  always_ff @(posedge product_clk) begin
    for (int p = 0; p < 2; p++) begin
      zr_high[p] <= (W+9)'(xr_high_c[p]) - (W+9)'(xi_high_s[p]);
      zi_high[p] <= (W+9)'(xr_high_s[p]) + (W+9)'(xi_high_c[p]);
      zr_low[p] <= (W+10)'(xr_low_c[p]) - (W+10)'(xi_low_s[p]);
      zi_low[p] <= (W+10)'(xr_low_s[p]) + (W+10)'(xi_low_c[p]);
    end
  end

  // rounding back to 18 bits
  logic signed [W+17:0] zr_sum [2];
  logic signed [W+17:0] zi_sum [2];
  logic signed [W+17:0] zr_shifted [2];
  logic signed [W+17:0] zi_shifted [2];
  logic signed [17:0]   zr [2];
  logic signed [17:0]   zi [2];

  localparam logic signed [W+17:0] ROT_ROUND = (W+18)'(1) <<< (W - 2);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      zr_sum[p] = ((W+18)'(zr_high[p]) <<< 8) + (W+18)'(zr_low[p]) + ROT_ROUND;
      zi_sum[p] = ((W+18)'(zi_high[p]) <<< 8) + (W+18)'(zi_low[p]) + ROT_ROUND;
      zr_shifted[p] = zr_sum[p] >>> (W - 1);
      zi_shifted[p] = zi_sum[p] >>> (W - 1);
    end
  end

  always_ff @(posedge round_clk) begin
    for (int p = 0; p < 2; p++) begin
      zr[p] <= zr_shifted[p][17:0];
      zi[p] <= zi_shifted[p][17:0];
    end
  end

  // gain, split at bit 8 of the gain
  logic signed [8:0]  gain_high [2];
  logic signed [8:0]  gain_low [2];
  logic signed [26:0] yr_high [2];
  logic signed [26:0] yr_low [2];
  logic signed [26:0] yi_high [2];
  logic signed [26:0] yi_low [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      gain_high[p] = {1'b0, gain[p][15:8]};
      gain_low[p] = {1'b0, gain[p][7:0]};
    end
  end

  always_ff @(posedge gain_clk) begin
    for (int p = 0; p < 2; p++) begin
      yr_high[p] <= zr[p] * gain_high[p];
      yr_low[p] <= zr[p] * gain_low[p];
      yi_high[p] <= zi[p] * gain_high[p];
      yi_low[p] <= zi[p] * gain_low[p];
    end
  end

  // rounding and saturation to 16 bits
  function automatic logic [15:0] scale(input logic signed [26:0] high, input logic signed [26:0] low);
    logic signed [35:0] sum;
    logic signed [35:0] shifted;
    sum = (36'(high) <<< 8) + 36'(low) + 36'sd8192;
    shifted = sum >>> 14;
    if (shifted > 36'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -36'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  logic [31:0] result [2];

  always_ff @(posedge result_clk) begin
    for (int p = 0; p < 2; p++) begin
      result[p] <= {scale(yi_high[p], yi_low[p]), scale(yr_high[p], yr_low[p])};
    end
  end

  assign out_re0 = result[0];
  assign out_re1 = result[1];

endmodule
