module clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  input  rst_n,
  output gclk
);

  // open while reset is asserted, so the registers behind the gate take their reset
  wire open = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
