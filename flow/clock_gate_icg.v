// Synthesis view of the clock gate wrapper: the kit's integrated clock gate
module clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gclk
);

  ICGx2_ASAP7_75t_L u_icg (
    .GCLK (gclk),
    .ENA  (enable),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
