module prm_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  // the macro is clocked only in its access cycles
  logic gated_clk;

  prm_clock_gate u_clock_gate (
    .CLK (clk),
    .ENA (ce_in),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

  fakeram7_128x64 u_macro (
    .clk    (gated_clk),
    .ce_in  (ce_in),
    .we_in  (we_in),
    .addr_in(addr_in),
    .wd_in  (wd_in),
    .rd_out (rd_out)
  );

endmodule
