module prm_rsv_gen
  import prm_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        record_valid,
  input  sym_record_t record,
  output logic        record_credit,

  output logic        sym_valid,
  input  logic        sym_ready,
  output sym_record_t sym_record,

  output logic        rsv_valid,
  input  logic        rsv_ready,
  output logic [2:0]  rsv_class
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int POINTER_W = INDEX_W + 1;
  localparam logic [10:0] LAST_RE = 11'(NUM_RE - 1);
  localparam logic [10:0] CENTER_FIRST = 11'd564;
  localparam logic [10:0] CENTER_LAST = 11'd635;

  function automatic logic [1:0] add_mod3(input logic [1:0] left, input logic [1:0] right);
    logic [2:0] sum;
    sum = 3'(left) + 3'(right);
    if (sum >= 3'd3) begin
      sum = sum - 3'd3;
    end
    return sum[1:0];
  endfunction

  // a tree of residues keeps this short, since it lies between the queue head
  // and the start registers; base-4 digits work because 4 is 1 modulo 3
  function automatic logic [2:0] cell_id_mod6(input logic [8:0] cell_id);
    logic [1:0] digit [5];
    logic [1:0] mod3;
    for (int index = 0; index < 4; index++) begin
      digit[index] = cell_id[2 * index +: 2] == 2'd3 ? 2'd0 : cell_id[2 * index +: 2];
    end
    digit[4] = {1'b0, cell_id[8]};
    mod3 = add_mod3(add_mod3(add_mod3(digit[0], digit[1]), add_mod3(digit[2], digit[3])), digit[4]);
    case ({cell_id[0], mod3})
      3'b0_00: return 3'd0;
      3'b1_01: return 3'd1;
      3'b0_10: return 3'd2;
      3'b1_00: return 3'd3;
      3'b0_01: return 3'd4;
      default: return 3'd5;
    endcase
  endfunction

  function automatic logic [2:0] plus3_mod6(input logic [2:0] value);
    if (value >= 3'd3) begin
      return value - 3'd3;
    end
    return value + 3'd3;
  endfunction

  // record queue, read in order by the sym_ port and by the class generator
  // an entry is freed once both readers have passed it
  sym_record_t          queue [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] send_pointer;
  logic [POINTER_W-1:0] generate_pointer;
  logic [POINTER_W-1:0] send_held;
  logic [POINTER_W-1:0] generate_held;
  logic [POINTER_W-1:0] held;
  logic [POINTER_W-1:0] send_held_next;
  logic [POINTER_W-1:0] generate_held_next;
  logic [POINTER_W-1:0] held_next;
  logic                 send;
  logic                 start;

  assign send_held = write_pointer - send_pointer;
  assign generate_held = write_pointer - generate_pointer;
  assign held = send_held > generate_held ? send_held : generate_held;
  assign send_held_next = send_held - POINTER_W'(send);
  assign generate_held_next = generate_held - POINTER_W'(start);
  assign held_next = send_held_next > generate_held_next ? send_held_next : generate_held_next;

  always_ff @(posedge clk) begin
    if (record_valid) begin
      queue[write_pointer[INDEX_W-1:0]] <= record;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      send_pointer <= '0;
      generate_pointer <= '0;
      record_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(record_valid);
      send_pointer <= send_pointer + POINTER_W'(send);
      generate_pointer <= generate_pointer + POINTER_W'(start);
      record_credit <= held_next != held;
    end
  end

  assign sym_valid = send_held != '0;
  assign sym_record = queue[send_pointer[INDEX_W-1:0]];
  assign send = sym_valid && sym_ready;

  // symbol setup from the queue head
  sym_record_t head;
  tags_t       tags;
  logic [2:0]  v_shift;
  logic        late_rs;

  assign head = queue[generate_pointer[INDEX_W-1:0]];
  assign tags = head.tags;
  assign v_shift = cell_id_mod6(head.cfg.cell_id);
  assign late_rs = tags.symbol == 4'd4 || tags.symbol == 4'd11;

  logic       mbsfn_region;
  logic       mbsfn_rs_even;
  logic       mbsfn_rs_odd;
  logic       cell_rs;
  logic [2:0] rs0_position;
  logic [2:0] rs1_position;
  logic       sync_symbol;
  logic       pbch_symbol;

  always_ff @(posedge clk) begin
    if (start) begin
      mbsfn_region <= tags.mbsfn && tags.symbol >= 4'd2;
      mbsfn_rs_even <= tags.symbol == 4'd2 || tags.symbol == 4'd10;
      mbsfn_rs_odd <= tags.symbol == 4'd6;
      if (tags.mbsfn) begin
        cell_rs <= tags.symbol == 4'd0;
      end else begin
        cell_rs <= tags.symbol == 4'd0 || tags.symbol == 4'd4 || tags.symbol == 4'd7 || tags.symbol == 4'd11;
      end
      rs0_position <= late_rs ? plus3_mod6(v_shift) : v_shift;
      rs1_position <= late_rs ? v_shift : plus3_mod6(v_shift);
      sync_symbol <= (tags.subframe == 4'd0 || tags.subframe == 4'd5) && (tags.symbol == 4'd5 || tags.symbol == 4'd6);
      pbch_symbol <= tags.subframe == 4'd0 && tags.symbol >= 4'd7 && tags.symbol <= 4'd10;
    end
  end

  // subcarrier walk, k and k mod 6 by counters
  logic        busy;
  logic [10:0] re_index;
  logic [2:0]  re_mod6;
  logic        class_ready;
  logic        issue;
  logic        last_issue;
  logic        waiting;

  assign waiting = generate_held != '0;
  assign issue = busy && class_ready;
  assign last_issue = issue && re_index == LAST_RE;
  assign start = waiting && (!busy || last_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (last_issue) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      re_index <= '0;
      re_mod6 <= '0;
    end else if (issue) begin
      re_index <= re_index + 11'd1;
      re_mod6 <= re_mod6 == 3'd5 ? 3'd0 : re_mod6 + 3'd1;
    end
  end

  // class of this subcarrier, rules in order of precedence
  logic       center;
  logic [2:0] re_class;

  assign center = re_index >= CENTER_FIRST && re_index <= CENTER_LAST;

  always_comb begin
    if (mbsfn_region) begin
      if ((mbsfn_rs_even && !re_index[0]) || (mbsfn_rs_odd && re_index[0])) begin
        re_class = CLASS_MBSFN_RS;
      end else begin
        re_class = CLASS_DATA;
      end
    end else if (cell_rs && re_mod6 == rs0_position) begin
      re_class = CLASS_CRS0;
    end else if (cell_rs && re_mod6 == rs1_position) begin
      re_class = CLASS_CRS1;
    end else if (sync_symbol && center) begin
      re_class = CLASS_SYNC;
    end else if (pbch_symbol && center) begin
      re_class = CLASS_PBCH;
    end else begin
      re_class = CLASS_DATA;
    end
  end

  prm_skid #(
    .WIDTH (3)
  ) u_class_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (busy),
    .in_ready  (class_ready),
    .in_data   (re_class),
    .out_valid (rsv_valid),
    .out_ready (rsv_ready),
    .out_data  (rsv_class)
  );

endmodule
