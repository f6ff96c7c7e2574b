module prm_clock_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (CLK),
    .ENA (ENA),
    .SE  (SE),
    .GCLK(GCLK)
  );

endmodule
