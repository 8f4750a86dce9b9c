module fp_to32 (
  input  [33:0] x,
  output [31:0] y,
  output        overflow,
  output        flush
);
  wire top = &x[32:23];
  wire is_nan = top & |x[22:0];
  wire is_zero = x[32:23] == 10'd0;
  wire big = ~top & (x[32:23] > 10'd638);
  wire tiny = ~is_zero & (x[32:23] < 10'd385);
  assign overflow = big;
  assign flush = tiny;
  assign y = is_nan ? 32'h7FC00000 : (top | big) ? {x[33], 8'hFF, 23'd0} : (is_zero | tiny) ? {x[33], 31'd0} : {x[33], x[30:23] - 8'd128, x[22:0]};
endmodule
