module prm_reset_tree
  import prm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_sync_n,
  output logic [NUM_CARRIERS:0]   unit_rst_n,
  output logic [NUM_CARRIERS-1:0] lane_rst_n
);

  // copy 0 serves the west end, copy n+1 the units under lane n
  always_ff @(posedge clk) begin
    unit_rst_n <= {(NUM_CARRIERS + 1){rst_sync_n}};
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_CARRIERS; lane++) begin
      lane_rst_n[lane] <= unit_rst_n[lane + 1];
    end
  end

endmodule
