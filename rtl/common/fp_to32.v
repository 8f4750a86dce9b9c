module fp_to32 (
  input  [33:0] x,
  output [31:0] y,
  output        overflow,
  output        flush
);

  wire exponent_zero = x[32:23] == 10'd0;
  wire exponent_top = &x[32:23];
  wire fraction_zero = x[22:0] == 23'd0;
  wire is_nan = exponent_top & ~fraction_zero;
  wire is_inf = exponent_top & fraction_zero;

  // FP32 exponents 1 to 254 are wide exponents 385 to 638
  wire finite = ~exponent_zero & ~exponent_top;
  wire above = finite & (x[32:23] > 10'd638);
  wire below = finite & (x[32:23] < 10'd385);
  wire [9:0] exponent = x[32:23] - 10'd384;

  assign y = is_nan ? 32'h7fc0_0000 :
             is_inf | above ? {x[33], 8'hff, 23'd0} :
             exponent_zero | below ? {x[33], 31'd0} :
             {x[33], exponent[7:0], x[22:0]};

  assign overflow = above;
  assign flush = below;

endmodule
