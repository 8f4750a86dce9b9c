module fp_from32 (
  input  [31:0] x,
  output [33:0] y
);

  wire exponent_zero = x[30:23] == 8'd0;
  wire exponent_top = &x[30:23];
  wire fraction_zero = x[22:0] == 23'd0;

  // subnormals become zero, every NaN the canonical one
  assign y = exponent_zero ? {x[31], 33'd0} :
             exponent_top & ~fraction_zero ? {1'b0, 10'h3ff, 1'b1, 22'd0} :
             exponent_top ? {x[31], 10'h3ff, 23'd0} :
             {x[31], {2'b00, x[30:23]} + 10'd384, x[22:0]};

endmodule
