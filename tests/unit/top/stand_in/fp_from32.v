module fp_from32 (
  input  [31:0] x,
  output [33:0] y
);
  wire top = &x[30:23];
  assign y = (top & |x[22:0]) ? {1'b0, 10'h3FF, 1'b1, 22'd0} : top ? {x[31], 10'h3FF, 23'd0} : (x[30:23] == 8'd0) ? {x[31], 33'd0} : {x[31], {2'b00, x[30:23]} + 10'd384, x[22:0]};
endmodule
