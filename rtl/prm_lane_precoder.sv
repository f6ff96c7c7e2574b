module prm_lane_precoder
  import prm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mode,
  input  logic        m1_valid,
  input  logic        m1_last,
  input  logic [2:0]  m1_class,
  input  logic [31:0] m1_x0,
  input  logic [31:0] m1_x1,
  input  logic        m1_parity,
  input  logic [1:0]  m1_gold,

  output logic        p_valid,
  output logic        p_last,
  output logic [31:0] p_re0,
  output logic [31:0] p_re1
);

  function automatic logic [15:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [15:0] negate(input logic [15:0] value);
    return sat16(-18'(signed'(value)));
  endfunction

  // two-layer large-delay cdd, one part
  function automatic logic [15:0] cdd_sum(input logic [15:0] a, input logic [15:0] b);
    logic signed [16:0] sum;
    sum = 17'(signed'(a)) + 17'(signed'(b)) + 17'sd1;
    return 16'(sum >>> 1);
  endfunction

  function automatic logic [15:0] cdd_difference(input logic [15:0] a, input logic [15:0] b, input logic odd);
    logic signed [17:0] difference;
    logic [15:0]        half;
    difference = 18'(signed'(a)) - 18'(signed'(b)) + 18'sd1;
    half = sat16(difference >>> 1);
    return odd ? 16'd0 - half : half;
  endfunction

  logic [15:0] x0_i;
  logic [15:0] x0_q;
  logic [15:0] x1_i;
  logic [15:0] x1_q;
  logic [31:0] data0;
  logic [31:0] data1;
  logic [31:0] reference;
  logic [31:0] value0;
  logic [31:0] value1;

  assign x0_i = m1_x0[15:0];
  assign x0_q = m1_x0[31:16];
  assign x1_i = m1_x1[15:0];
  assign x1_q = m1_x1[31:16];

  always_comb begin
    if (mode == MODE_CDD) begin
      data0 = {cdd_sum(x0_q, x1_q), cdd_sum(x0_i, x1_i)};
      data1 = {cdd_difference(x0_q, x1_q, m1_parity), cdd_difference(x0_i, x1_i, m1_parity)};
    end else if (!m1_parity) begin
      data0 = m1_x0;
      data1 = {x1_q, negate(x1_i)};
    end else begin
      data0 = m1_x1;
      data1 = {negate(x0_q), x0_i};
    end
  end

  assign reference[15:0] = m1_gold[0] ? -RS_AMP : RS_AMP;
  assign reference[31:16] = m1_gold[1] ? -RS_AMP : RS_AMP;

  always_comb begin
    case (m1_class)
      CLASS_DATA: begin
        value0 = data0;
        value1 = data1;
      end
      CLASS_CRS0, CLASS_MBSFN_RS: begin
        value0 = reference;
        value1 = '0;
      end
      CLASS_CRS1: begin
        value0 = '0;
        value1 = reference;
      end
      default: begin
        value0 = '0;
        value1 = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= m1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (m1_valid) begin
      p_last <= m1_last;
      p_re0 <= value0;
      p_re1 <= value1;
    end
  end

endmodule
