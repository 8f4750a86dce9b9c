module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg open;
  always @(CLK or ENA or SE) begin
    if (!CLK) open = ENA | SE;
  end
  assign GCLK = CLK & open;
endmodule
