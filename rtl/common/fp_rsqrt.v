module fp_rsqrt (
  input         clk,
  input         rst_n,
  input         in_valid,
  input  [33:0] s,
  output        out_valid,
  output [33:0] y
);

  // sequence
  // The five products share one multiplier, so an operation is taken only
  // when the previous one has left. One operation per column loop is needed.
  reg  [13:0] phase;
  wire        start = in_valid & ~|phase[12:0];

  always @(posedge clk) begin
    if (!rst_n)
      phase <= 14'd0;
    else
      phase <= {phase[12:0], start};
  end

  // operand classes
  wire s_zero = s[32:23] == 10'd0;
  wire s_top = &s[32:23];
  wire s_inf = s_top & ~|s[22:0];
  wire s_nan = s_top & |s[22:0];
  wire s_negative = s[33] & ~s_zero;

  // exponent split E = 2h + q
  wire [10:0] exponent = {1'b0, s[32:23]} - 11'd511;
  wire odd = exponent[0];
  wire [10:0] half = {exponent[10], exponent[10:1]};
  wire [24:0] x_value = odd ? {1'b1, s[22:0], 1'b0} : {1'b0, 1'b1, s[22:0]};

  // seed
  wire [15:0] seed;
  wire [31:0] seed_square;

  fp_rsqrt_table table_lookup (
    .index(x_value[24:18]),
    .seed(seed),
    .seed_square(seed_square)
  );

  reg [24:0] x_reg;
  reg [15:0] y0_reg;
  reg [29:0] y1_reg;
  reg [10:0] base;
  reg        result_nan;
  reg        result_inf;
  reg        result_zero;

  always @(posedge clk) begin
    if (start) begin
      x_reg <= x_value;
      y0_reg <= seed;
      base <= 11'd511 - half;
      result_nan <= s_nan | s_negative;
      result_inf <= s_zero;
      result_zero <= s_inf & ~s[33];
    end
  end

  // shared multiplier, tree then sum
  reg  [31:0] multiplicand;
  reg  [29:0] multiplier;
  wire [61:0] tree_sum;
  wire [61:0] tree_carry;

  fp_mul_tree #(
    .A_WIDTH(32),
    .B_WIDTH(30)
  ) product_tree (
    .a(multiplicand),
    .b(multiplier),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  reg [61:0] product_sum;
  reg [61:0] product_carry;

  always @(posedge clk) begin
    product_sum <= tree_sum;
    product_carry <= tree_carry;
  end

  wire [61:0] product = product_sum + product_carry;

  // c1 = (3 << 30) - (X * a1 >> 25) in phase 1, c2 = (3 << 30) - (X * a2 >> 23) in phase 7
  // The shifted product is subtracted in carry-save form as (3 << 30) + 1 plus
  // the inverted halves, with the carry out of the dropped bits as the last term.
  wire [25:0] low_25 = {1'b0, product_sum[24:0]} + {1'b0, product_carry[24:0]};
  wire [23:0] low_23 = {1'b0, product_sum[22:0]} + {1'b0, product_carry[22:0]};
  wire        first = phase[1];
  wire [31:0] c_x = 32'hc000_0001;
  wire [31:0] c_y = first ? ~product_sum[56:25] : ~product_sum[54:23];
  wire [31:0] c_z = first ? ~product_carry[56:25] : ~product_carry[54:23];
  wire        c_low = first ? low_25[25] : low_23[23];
  wire [31:0] c_half_sum = c_x ^ c_y ^ c_z;
  wire [31:0] c_half_carry = (c_x & c_y) | (c_x & c_z) | (c_y & c_z);
  wire [31:0] c_value = c_half_sum + {c_half_carry[30:0], ~c_low};

  // operands of each product
  always @(posedge clk) begin
    if (start) begin
      multiplicand <= seed_square;
      multiplier <= {5'd0, x_value};
    end
    if (phase[1]) begin
      multiplicand <= c_value;
      multiplier <= {14'd0, y0_reg};
    end
    if (phase[3]) begin
      multiplicand <= {2'd0, product[46:17]};
      multiplier <= product[46:17];
    end
    if (phase[5]) begin
      multiplicand <= {2'd0, product[59:30]};
      multiplier <= {5'd0, x_reg};
    end
    if (phase[7]) begin
      multiplicand <= c_value;
      multiplier <= y1_reg;
    end
    if (phase[3])
      y1_reg <= product[46:17];
  end

  // y2 = (y1 * c2) >> 31, then the rounding step
  reg [30:0] y2;

  always @(posedge clk) begin
    if (phase[9])
      y2 <= product[61:31];
  end

  wire high = y2[30];
  wire [23:0] kept = high ? y2[30:7] : y2[29:6];
  wire guard = high ? y2[6] : y2[5];
  wire sticky = high ? |y2[5:0] : |y2[4:0];

  reg [23:0] kept_reg;
  reg        round_up;
  reg        high_reg;

  always @(posedge clk) begin
    kept_reg <= kept;
    round_up <= guard & (sticky | kept[0]);
    high_reg <= high;
  end

  // increment and exponent e - h
  wire [24:0] rounded = {1'b0, kept_reg} + {24'd0, round_up};
  wire [1:0] step = {1'b0, high_reg} + {1'b0, rounded[24]};

  reg [22:0] fraction;
  reg [10:0] result_exponent;

  always @(posedge clk) begin
    fraction <= rounded[22:0];
    result_exponent <= base + {9'd0, step} - 11'd1;
  end

  // pack
  reg [33:0] result;

  always @(*) begin
    if (result_nan)
      result = {1'b0, 10'h3ff, 1'b1, 22'd0};
    else if (result_inf)
      result = {1'b0, 10'h3ff, 23'd0};
    else if (result_zero)
      result = 34'd0;
    else
      result = {1'b0, result_exponent[9:0], fraction};
  end

  reg [33:0] y_reg;

  always @(posedge clk) begin
    y_reg <= result;
  end

  assign y = y_reg;
  assign out_valid = phase[13];

endmodule
