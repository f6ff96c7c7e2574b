module prm_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             main_free;

  assign in_ready = !spare_valid;
  assign out_valid = main_valid;
  assign out_data = main_data;
  assign take = in_valid && !spare_valid;
  assign main_free = !main_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= spare_valid || take;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free && spare_valid) begin
      main_data <= spare_data;
    end else if (main_free && take) begin
      main_data <= in_data;
    end
    if (!main_free && take) begin
      spare_data <= in_data;
    end
  end

endmodule
