module fp_fma (
  input         clk,
  input         rst_n,
  input         in_valid,
  input  [33:0] a,
  input  [33:0] b,
  input  [33:0] c,
  output        out_valid,
  output [33:0] y,
  output        overflow,
  output        nan
);

  // operand classes
  wire a_zero = a[32:23] == 10'd0;
  wire b_zero = b[32:23] == 10'd0;
  wire c_zero = c[32:23] == 10'd0;
  wire a_top = &a[32:23];
  wire b_top = &b[32:23];
  wire c_top = &c[32:23];
  wire a_inf = a_top & ~|a[22:0];
  wire b_inf = b_top & ~|b[22:0];
  wire c_inf = c_top & ~|c[22:0];
  wire a_nan = a_top & |a[22:0];
  wire b_nan = b_top & |b[22:0];
  wire c_nan = c_top & |c[22:0];

  // special results
  wire product_sign = a[33] ^ b[33];
  wire product_zero = a_zero | b_zero;
  wire product_inf = a_inf | b_inf;
  wire invalid = a_nan | b_nan | c_nan | (a_inf & b_zero) | (a_zero & b_inf) | (product_inf & c_inf & (product_sign ^ c[33]));
  wire infinite = product_inf | c_inf;
  wire infinite_sign = product_inf ? product_sign : c[33];

  // significands, with a zero exponent taken as zero whatever its fraction
  wire [23:0] a_sig = {~a_zero, a[22:0] & {23{~a_zero}}};
  wire [23:0] b_sig = {~b_zero, b[22:0] & {23{~b_zero}}};
  wire [23:0] c_sig = {~c_zero, c[22:0] & {23{~c_zero}}};

  // product in carry-save form, with the offset of the Booth rows
  wire [50:0] product_sum;
  wire [50:0] product_carry;

  fp_booth_tree #(
    .A_WIDTH(24),
    .B_WIDTH(24)
  ) multiplier (
    .a(a_sig),
    .b(b_sig),
    .sum(product_sum),
    .carry(product_carry)
  );

  // alignment of c against the product
  // The product occupies bits 47:0 of a 74-bit window and c is placed with its
  // least significant bit at 50 - shift. When c is more than 26 binades above
  // the product, c stays at the top and the product only acts as round and
  // sticky bits, which gives the same rounding as its true position. A zero c
  // takes this case only for a product far below the range, which is flushed.
  wire [10:0] exponent_sum = a[32:23] + b[32:23];
  wire [12:0] shift_raw = {2'b00, exponent_sum} - {3'b000, c[32:23]} - 13'd484;
  wire shift_negative = shift_raw[12];
  wire shift_over = shift_raw[11:7] != 5'd0;
  wire top = product_zero | shift_negative;
  wire [12:0] exponent_base = top ? {3'b000, c[32:23]} : {2'b00, exponent_sum} - 13'd484;

  wire [73:0] c_shifted = {c_sig, 50'd0} >> shift_raw[6:0];
  wire [73:0] addend = top ? {c_sig, 50'd0} : shift_over ? 74'd0 : c_shifted;

  // bits of c below the window, found from its trailing zeros
  reg [4:0] c_trailing;
  integer bit_index;

  always @(*) begin
    c_trailing = 5'd24;
    for (bit_index = 23; bit_index >= 0; bit_index = bit_index - 1)
      if (c_sig[bit_index])
        c_trailing = bit_index[4:0];
  end

  wire c_lost = shift_over | ({1'b0, shift_raw[6:0]} > {3'b000, c_trailing} + 8'd50);
  wire sticky = ~c_zero & ~top & c_lost;

  // stage 1
  reg [50:0] s1_product_sum;
  reg [50:0] s1_product_carry;
  reg [73:0] s1_addend;
  reg        s1_sticky;
  reg        s1_subtract;
  reg        s1_product_sign;
  reg        s1_c_sign;
  reg [12:0] s1_exponent;
  reg        s1_invalid;
  reg        s1_infinite;
  reg        s1_infinite_sign;

  always @(posedge clk) begin
    s1_product_sum <= product_sum;
    s1_product_carry <= product_carry;
    s1_addend <= addend ^ {74{product_sign ^ c[33]}};
    s1_sticky <= sticky;
    s1_subtract <= product_sign ^ c[33];
    s1_product_sign <= product_sign;
    s1_c_sign <= c[33];
    s1_exponent <= exponent_base;
    s1_invalid <= invalid;
    s1_infinite <= infinite;
    s1_infinite_sign <= infinite_sign;
  end

  // product plus or minus c
  // A subtraction adds the ones' complement of c, inverted in stage 1, so the
  // sum is P - C - 1. The missing one is restored in the next stage, or stands
  // for the sticky bits of c that were shifted out. The constant row takes
  // away the Booth offset, the sum of 2^(2j + 25) over the 13 rows. Every term
  // is taken modulo 2^75, where the sum fits.
  wire [74:0] booth_offset_negated = 75'h7fffffd555556000000;
  wire [74:0] total_sum;
  wire [74:0] total_carry;

  fp_csa_tree #(
    .WIDTH(75),
    .ROWS(4)
  ) merge (
    .rows({booth_offset_negated, s1_subtract, s1_addend, 24'd0, s1_product_carry, 24'd0, s1_product_sum}),
    .sum(total_sum),
    .carry(total_carry)
  );

  wire [74:0] total = total_sum + total_carry;

  // stage 2
  reg [74:0] s2_total;
  reg        s2_sticky;
  reg        s2_subtract;
  reg        s2_product_sign;
  reg        s2_c_sign;
  reg [12:0] s2_exponent;
  reg        s2_invalid;
  reg        s2_infinite;
  reg        s2_infinite_sign;

  always @(posedge clk) begin
    s2_total <= total;
    s2_sticky <= s1_sticky;
    s2_subtract <= s1_subtract;
    s2_product_sign <= s1_product_sign;
    s2_c_sign <= s1_c_sign;
    s2_exponent <= s1_exponent;
    s2_invalid <= s1_invalid;
    s2_infinite <= s1_infinite;
    s2_infinite_sign <= s1_infinite_sign;
  end

  // magnitude and sign
  wire negative = s2_subtract & s2_total[74];
  wire increment = s2_subtract & ~s2_sticky & ~s2_total[74];
  wire [73:0] magnitude = negative ? ~s2_total[73:0] : s2_total[73:0] + {73'd0, increment};
  wire result_sign = negative ? s2_c_sign : s2_product_sign;

  // normalize, coarse steps
  wire zero_64 = ~|magnitude[73:10];
  wire [73:0] shifted_64 = zero_64 ? {magnitude[9:0], 64'd0} : magnitude;
  wire zero_32 = ~|shifted_64[73:42];
  wire [73:0] shifted_32 = zero_32 ? {shifted_64[41:0], 32'd0} : shifted_64;

  // stage 3
  reg [73:0] s3_magnitude;
  reg [1:0]  s3_count;
  reg        s3_sticky;
  reg        s3_sign;
  reg        s3_zero_sign;
  reg [12:0] s3_exponent;
  reg        s3_invalid;
  reg        s3_infinite;
  reg        s3_infinite_sign;

  always @(posedge clk) begin
    s3_magnitude <= shifted_32;
    s3_count <= {zero_64, zero_32};
    s3_sticky <= s2_sticky;
    s3_sign <= result_sign;
    s3_zero_sign <= s2_product_sign & s2_c_sign;
    s3_exponent <= s2_exponent;
    s3_invalid <= s2_invalid;
    s3_infinite <= s2_infinite;
    s3_infinite_sign <= s2_infinite_sign;
  end

  // normalize, fine steps
  wire zero_16 = ~|s3_magnitude[73:58];
  wire [73:0] shifted_16 = zero_16 ? {s3_magnitude[57:0], 16'd0} : s3_magnitude;
  wire zero_8 = ~|shifted_16[73:66];
  wire [73:0] shifted_8 = zero_8 ? {shifted_16[65:0], 8'd0} : shifted_16;
  wire zero_4 = ~|shifted_8[73:70];
  wire [73:0] shifted_4 = zero_4 ? {shifted_8[69:0], 4'd0} : shifted_8;
  wire zero_2 = ~|shifted_4[73:72];
  wire [73:0] shifted_2 = zero_2 ? {shifted_4[71:0], 2'd0} : shifted_4;
  wire zero_1 = ~shifted_2[73];
  wire [73:0] normalized = zero_1 ? {shifted_2[72:0], 1'b0} : shifted_2;
  wire [6:0] leading_zeros = {s3_count, zero_16, zero_8, zero_4, zero_2, zero_1};

  // stage 4
  reg [23:0] s4_significand;
  reg        s4_guard;
  reg        s4_all_ones;
  reg        s4_sticky;
  reg        s4_exact_zero;
  reg        s4_sign;
  reg        s4_zero_sign;
  reg [12:0] s4_exponent;
  reg        s4_invalid;
  reg        s4_infinite;
  reg        s4_infinite_sign;

  always @(posedge clk) begin
    s4_significand <= normalized[73:50];
    s4_guard <= normalized[49];
    s4_all_ones <= &normalized[73:50];
    s4_sticky <= (|normalized[48:0]) | s3_sticky;
    s4_exact_zero <= ~normalized[73];
    s4_sign <= s3_sign;
    s4_zero_sign <= s3_zero_sign;
    s4_exponent <= s3_exponent - {6'd0, leading_zeros};
    s4_invalid <= s3_invalid;
    s4_infinite <= s3_infinite;
    s4_infinite_sign <= s3_infinite_sign;
  end

  // round to nearest even
  wire round_up = s4_guard & (s4_sticky | s4_significand[0]);
  wire round_carry = round_up & s4_all_ones;
  wire [22:0] fraction = s4_significand[22:0] + {22'd0, round_up};
  wire [12:0] exponent_next = s4_exponent + 13'd1;
  wire [12:0] exponent_final = round_carry ? exponent_next : s4_exponent;

  // range, with the carry of the rounding applied late
  wire above = ~s4_exponent[12] & (s4_exponent[11:0] > 12'd1022);
  wire at_top = s4_exponent == 13'd1022;
  wire below = s4_exponent[12] | (s4_exponent == 13'd0);
  wire at_bottom = s4_exponent == 13'd0;
  wire too_large = above | (round_carry & at_top);
  wire too_small = below & ~(round_carry & at_bottom);

  reg [33:0] result;
  reg        result_overflow;

  always @(*) begin
    result_overflow = 1'b0;
    if (s4_invalid)
      result = {1'b0, 10'h3ff, 1'b1, 22'd0};
    else if (s4_infinite)
      result = {s4_infinite_sign, 10'h3ff, 23'd0};
    else if (s4_exact_zero)
      result = {s4_zero_sign, 33'd0};
    else if (too_large) begin
      result = {s4_sign, 10'h3ff, 23'd0};
      result_overflow = 1'b1;
    end else if (too_small)
      result = {s4_sign, 33'd0};
    else
      result = {s4_sign, exponent_final[9:0], fraction};
  end

  // stage 5
  reg [33:0] s5_result;
  reg        s5_overflow;
  reg        s5_nan;

  always @(posedge clk) begin
    s5_result <= result;
    s5_overflow <= result_overflow;
    s5_nan <= s4_invalid;
  end

  // valid pipeline
  reg [4:0] valid_pipe;

  always @(posedge clk) begin
    if (!rst_n)
      valid_pipe <= 5'd0;
    else
      valid_pipe <= {valid_pipe[3:0], in_valid};
  end

  assign y = s5_result;
  assign overflow = s5_overflow;
  assign nan = s5_nan;
  assign out_valid = valid_pipe[4];

endmodule
