module prm_lane_gold (
  input  logic        clk,

  input  logic        seed_load,
  input  logic        seed_region,
  input  logic [30:0] seed_c_init,

  input  logic        start,
  input  logic        step,
  output logic [1:0]  bits
);

  // cell RS starts at r(10), MBSFN RS at r(30), two bits each past Nc = 1600
  localparam int CELL_START = 1600 + 2 * 10;
  localparam int MBSFN_START = 1600 + 2 * 30;

  function automatic logic [30:0] x1_after(input int steps);
    logic [30:0] state;
    state = 31'd1;
    for (int n = 0; n < steps; n++) begin
      state = {state[3] ^ state[0], state[30:1]};
    end
    return state;
  endfunction

  // row i: which c_init bits add up to x2(steps + i)
  function automatic logic [30:0][30:0] x2_jump(input int steps);
    logic [30:0][30:0] window;
    logic [30:0]       next;
    for (int i = 0; i < 31; i++) begin
      window[i] = 31'(1) << i;
    end
    for (int n = 0; n < steps; n++) begin
      next = window[3] ^ window[2] ^ window[1] ^ window[0];
      for (int i = 0; i < 30; i++) begin
        window[i] = window[i + 1];
      end
      window[30] = next;
    end
    return window;
  endfunction

  localparam logic [30:0] X1_CELL = x1_after(CELL_START);
  localparam logic [30:0] X1_MBSFN = x1_after(MBSFN_START);
  localparam logic [30:0][30:0] JUMP_CELL = x2_jump(CELL_START);
  localparam logic [30:0][30:0] JUMP_MBSFN = x2_jump(MBSFN_START);

  // seed for the next symbol
  logic [30:0] seed_x2;
  logic        seed_kind;

  always_ff @(posedge clk) begin
    if (seed_load) begin
      seed_kind <= seed_region;
      for (int i = 0; i < 31; i++) begin
        if (seed_region) begin
          seed_x2[i] <= ^(JUMP_MBSFN[i] & seed_c_init);
        end else begin
          seed_x2[i] <= ^(JUMP_CELL[i] & seed_c_init);
        end
      end
    end
  end

  // running sequences, two bits per step
  logic [30:0] x1;
  logic [30:0] x2;

  always_ff @(posedge clk) begin
    if (start) begin
      x1 <= seed_kind ? X1_MBSFN : X1_CELL;
      x2 <= seed_x2;
    end else if (step) begin
      x1 <= {x1[4] ^ x1[1], x1[3] ^ x1[0], x1[30:2]};
      x2 <= {x2[4] ^ x2[3] ^ x2[2] ^ x2[1], x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:2]};
    end
  end

  assign bits = x1[1:0] ^ x2[1:0];

endmodule
