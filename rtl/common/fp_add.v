module fp_add (
  input         clk,
  input         rst_n,
  input         in_valid,
  input  [33:0] a,
  input  [33:0] b,
  output        out_valid,
  output [33:0] y,
  output        overflow,
  output        nan
);

  // operand classes
  wire a_zero = a[32:23] == 10'd0;
  wire b_zero = b[32:23] == 10'd0;
  wire a_top = &a[32:23];
  wire b_top = &b[32:23];
  wire a_inf = a_top & ~|a[22:0];
  wire b_inf = b_top & ~|b[22:0];
  wire a_nan = a_top & |a[22:0];
  wire b_nan = b_top & |b[22:0];

  // special results
  wire invalid = a_nan | b_nan | (a_inf & b_inf & (a[33] ^ b[33]));
  wire infinite = a_inf | b_inf;
  wire infinite_sign = a_inf ? a[33] : b[33];

  // order by magnitude, zero taken as the smallest value
  wire [32:0] a_magnitude = a_zero ? 33'd0 : a[32:0];
  wire [32:0] b_magnitude = b_zero ? 33'd0 : b[32:0];
  wire swap = b_magnitude > a_magnitude;
  wire [32:0] larger = swap ? b_magnitude : a_magnitude;
  wire large_sign = swap ? b[33] : a[33];

  // align by the exponents alone, so the shift does not wait for the full compare
  wire exponent_swap = b_magnitude[32:23] > a_magnitude[32:23];
  wire exponent_equal = a_magnitude[32:23] == b_magnitude[32:23];
  wire [9:0] a_minus_b = a_magnitude[32:23] - b_magnitude[32:23];
  wire [9:0] b_minus_a = b_magnitude[32:23] - a_magnitude[32:23];
  wire [9:0] distance = exponent_swap ? b_minus_a : a_minus_b;
  wire [23:0] a_sig = {~a_zero, a_magnitude[22:0]};
  wire [23:0] b_sig = {~b_zero, b_magnitude[22:0]};
  wire [23:0] shifted_sig = exponent_swap ? a_sig : b_sig;

  // guard, round and sticky bits below the significand
  wire far = distance > 10'd26;
  wire [49:0] shifted_wide = {shifted_sig, 26'd0} >> distance[4:0];
  wire [26:0] shifted = far ? {26'd0, |shifted_sig} : {shifted_wide[49:24], |shifted_wide[23:0]};
  wire [26:0] aligned = exponent_equal ? {swap ? a_sig : b_sig, 3'd0} : shifted;

  // stage 1
  reg [26:0] s1_larger;
  reg [26:0] s1_smaller;
  reg        s1_subtract;
  reg        s1_sign;
  reg        s1_zero_sign;
  reg [9:0]  s1_exponent;
  reg        s1_invalid;
  reg        s1_infinite;
  reg        s1_infinite_sign;

  always @(posedge clk) begin
    s1_larger <= {|larger[32:23], larger[22:0], 3'd0};
    s1_smaller <= aligned;
    s1_subtract <= a[33] ^ b[33];
    s1_sign <= large_sign;
    s1_zero_sign <= a[33] & b[33];
    s1_exponent <= larger[32:23];
    s1_invalid <= invalid;
    s1_infinite <= infinite;
    s1_infinite_sign <= infinite_sign;
  end

  // add or subtract, never negative
  wire [27:0] total = s1_subtract ? {1'b0, s1_larger} - {1'b0, s1_smaller} : {1'b0, s1_larger} + {1'b0, s1_smaller};

  // normalize
  wire zero_16 = ~|total[27:12];
  wire [27:0] shifted_16 = zero_16 ? {total[11:0], 16'd0} : total;
  wire zero_8 = ~|shifted_16[27:20];
  wire [27:0] shifted_8 = zero_8 ? {shifted_16[19:0], 8'd0} : shifted_16;
  wire zero_4 = ~|shifted_8[27:24];
  wire [27:0] shifted_4 = zero_4 ? {shifted_8[23:0], 4'd0} : shifted_8;
  wire zero_2 = ~|shifted_4[27:26];
  wire [27:0] shifted_2 = zero_2 ? {shifted_4[25:0], 2'd0} : shifted_4;

  // stage 2
  reg [27:0] s2_partial;
  reg [3:0]  s2_count;
  reg [9:0]  s2_exponent_large;
  reg        s2_sign;
  reg        s2_zero_sign;
  reg        s2_invalid;
  reg        s2_infinite;
  reg        s2_infinite_sign;

  always @(posedge clk) begin
    s2_partial <= shifted_2;
    s2_count <= {zero_16, zero_8, zero_4, zero_2};
    s2_exponent_large <= s1_exponent;
    s2_sign <= s1_sign;
    s2_zero_sign <= s1_zero_sign;
    s2_invalid <= s1_invalid;
    s2_infinite <= s1_infinite;
    s2_infinite_sign <= s1_infinite_sign;
  end

  // last normalization step
  wire zero_1 = ~s2_partial[27];
  wire [27:0] normalized = zero_1 ? {s2_partial[26:0], 1'b0} : s2_partial;
  wire [23:0] significand = normalized[27:4];
  wire guard = normalized[3];
  wire sticky = |normalized[2:0];
  wire all_ones = &normalized[27:4];
  wire exact_zero = ~normalized[27];
  wire [11:0] exponent = {2'd0, s2_exponent_large} + 12'd1 - {7'd0, s2_count, zero_1};

  // round to nearest even
  wire round_up = guard & (sticky | significand[0]);
  wire round_carry = round_up & all_ones;
  wire [22:0] fraction = significand[22:0] + {22'd0, round_up};
  wire [11:0] exponent_next = exponent + 12'd1;
  wire [11:0] exponent_final = round_carry ? exponent_next : exponent;

  // range, with the carry of the rounding applied late
  wire above = ~exponent[11] & (exponent[10:0] > 11'd1022);
  wire at_top = exponent == 12'd1022;
  wire below = exponent[11] | (exponent == 12'd0);
  wire at_bottom = exponent == 12'd0;
  wire too_large = above | (round_carry & at_top);
  wire too_small = below & ~(round_carry & at_bottom);

  reg [33:0] result;
  reg        result_overflow;

  always @(*) begin
    result_overflow = 1'b0;
    if (s2_invalid)
      result = {1'b0, 10'h3ff, 1'b1, 22'd0};
    else if (s2_infinite)
      result = {s2_infinite_sign, 10'h3ff, 23'd0};
    else if (exact_zero)
      result = {s2_zero_sign, 33'd0};
    else if (too_large) begin
      result = {s2_sign, 10'h3ff, 23'd0};
      result_overflow = 1'b1;
    end else if (too_small)
      result = {s2_sign, 33'd0};
    else
      result = {s2_sign, exponent_final[9:0], fraction};
  end

  // stage 3
  reg [33:0] s3_result;
  reg        s3_overflow;
  reg        s3_nan;

  always @(posedge clk) begin
    s3_result <= result;
    s3_overflow <= result_overflow;
    s3_nan <= s2_invalid;
  end

  // valid pipeline
  reg [2:0] valid_pipe;

  always @(posedge clk) begin
    if (!rst_n)
      valid_pipe <= 3'd0;
    else
      valid_pipe <= {valid_pipe[1:0], in_valid};
  end

  assign y = s3_result;
  assign overflow = s3_overflow;
  assign nan = s3_nan;

  assign out_valid = valid_pipe[2];

endmodule
