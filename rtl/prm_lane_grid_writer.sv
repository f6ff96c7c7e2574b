module prm_lane_grid_writer (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              re_valid,
  input  logic              re_last,
  input  logic [31:0]       re0,
  input  logic [31:0]       re1,
  input  logic              fill_sel,
  output logic              fill_done,

  output logic [1:0][2:0]   write_ce,
  output logic [7:0]        write_addr,
  output logic [63:0]       write_data0,
  output logic [63:0]       write_data1
);

  logic        odd;
  logic [9:0]  word;
  logic [31:0] even0;
  logic [31:0] even1;
  logic        word_ready;

  assign word_ready = re_valid && odd;
  assign fill_done = word_ready && re_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd <= 1'b0;
      word <= '0;
      write_ce <= '0;
    end else begin
      write_ce <= '0;
      if (re_valid) begin
        odd <= !odd;
      end
      if (word_ready) begin
        write_ce[fill_sel][word[9:8]] <= 1'b1;
        word <= re_last ? 10'd0 : word + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (re_valid && !odd) begin
      even0 <= re0;
      even1 <= re1;
    end
    if (word_ready) begin
      write_addr <= word[7:0];
      write_data0 <= {re0, even0};
      write_data1 <= {re1, even1};
    end
  end

endmodule
