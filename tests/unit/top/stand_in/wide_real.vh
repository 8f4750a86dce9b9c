function automatic real wide_to_real(input [33:0] x);
  real magnitude;
  if (x[32:23] == 10'd0) begin
    magnitude = 0.0;
  end else begin
    magnitude = (1.0 + x[22:0] / 8388608.0) * (2.0 ** ($signed({1'b0, x[32:23]}) - 511));
  end
  wide_to_real = x[33] ? -magnitude : magnitude;
endfunction

function automatic [33:0] real_to_wide(input real r);
  reg [63:0] bits;
  reg [52:0] mantissa;
  reg [24:0] rounded;
  integer exponent;
  bits = $realtobits(r);
  mantissa = {1'b1, bits[51:0]};
  exponent = bits[62:52] - 1023;
  rounded = {1'b0, mantissa[52:29]};
  if (mantissa[28] & ((|mantissa[27:0]) | mantissa[29])) begin
    rounded = rounded + 25'd1;
  end
  if (rounded[24]) begin
    rounded = rounded >> 1;
    exponent = exponent + 1;
  end
  if (bits[62:0] == 63'd0) begin
    real_to_wide = {bits[63], 33'd0};
  end else if (exponent > 511) begin
    real_to_wide = {bits[63], 10'h3FF, 23'd0};
  end else if (exponent < -510) begin
    real_to_wide = {bits[63], 33'd0};
  end else begin
    real_to_wide = {bits[63], exponent[9:0] + 10'd511, rounded[22:0]};
  end
endfunction
