module fp_recip (
  input         clk,
  input         rst_n,
  input         in_valid,
  input  [33:0] t,
  output        out_valid,
  output [33:0] y
);

  // sequence
  // The four products share one multiplier, so an operation is taken only
  // when the previous one has left. One operation per column loop is needed.
  reg  [9:0] phase;
  wire       start = in_valid & ~|phase[8:0];

  always @(posedge clk) begin
    if (!rst_n)
      phase <= 10'd0;
    else
      phase <= {phase[8:0], start};
  end

  // operand classes
  wire t_zero = t[32:23] == 10'd0;
  wire t_top = &t[32:23];
  wire t_inf = t_top & ~|t[22:0];
  wire t_nan = t_top & |t[22:0];
  wire [23:0] m_value = {1'b1, t[22:0]};

  // seed
  wire [15:0] seed;

  fp_recip_table table_lookup (
    .index(t[22:17]),
    .seed(seed)
  );

  reg [22:0] m_fraction;
  reg [15:0] q0_reg;
  reg [29:0] q1_reg;
  reg [10:0] base;
  reg        result_sign;
  reg        result_nan;
  reg        result_inf;
  reg        result_zero;

  always @(posedge clk) begin
    if (start) begin
      m_fraction <= t[22:0];
      q0_reg <= seed;
      base <= 11'd1022 - {1'b0, t[32:23]};
      result_sign <= t[33];
      result_nan <= t_nan;
      result_inf <= t_zero;
      result_zero <= t_inf;
    end
  end

  // shared multiplier, tree then sum
  reg  [30:0] multiplicand;
  reg  [29:0] multiplier;
  wire [60:0] tree_sum;
  wire [60:0] tree_carry;

  fp_mul_tree #(
    .A_WIDTH(31),
    .B_WIDTH(30)
  ) product_tree (
    .a(multiplicand),
    .b(multiplier),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  reg [60:0] product_sum;
  reg [60:0] product_carry;

  always @(posedge clk) begin
    product_sum <= tree_sum;
    product_carry <= tree_carry;
  end

  wire [60:0] product = product_sum + product_carry;

  // c1 = (2 << 30) - (M * q0 >> 9) in phase 1, c2 = (2 << 30) - (M * q1 >> 23) in phase 5
  // The shifted product is subtracted in carry-save form as (2 << 30) + 1 plus
  // the inverted halves, with the carry out of the dropped bits as the last term.
  wire [9:0]  low_9 = {1'b0, product_sum[8:0]} + {1'b0, product_carry[8:0]};
  wire [23:0] low_23 = {1'b0, product_sum[22:0]} + {1'b0, product_carry[22:0]};
  wire        first = phase[1];
  wire [31:0] c_x = 32'h8000_0001;
  wire [31:0] c_y = first ? ~{1'b0, product_sum[39:9]} : ~{1'b0, product_sum[53:23]};
  wire [31:0] c_z = first ? ~{1'b0, product_carry[39:9]} : ~{1'b0, product_carry[53:23]};
  wire        c_low = first ? low_9[9] : low_23[23];
  wire [31:0] c_half_sum = c_x ^ c_y ^ c_z;
  wire [31:0] c_half_carry = (c_x & c_y) | (c_x & c_z) | (c_y & c_z);
  wire [31:0] c_value = c_half_sum + {c_half_carry[30:0], ~c_low};

  // operands of each product
  always @(posedge clk) begin
    if (start) begin
      multiplicand <= {7'd0, m_value};
      multiplier <= {14'd0, seed};
    end
    if (phase[1]) begin
      multiplicand <= c_value[30:0];
      multiplier <= {14'd0, q0_reg};
    end
    if (phase[3]) begin
      multiplicand <= {1'b0, product[45:16]};
      multiplier <= {6'd0, 1'b1, m_fraction};
    end
    if (phase[5]) begin
      multiplicand <= c_value[30:0];
      multiplier <= q1_reg;
    end
    if (phase[3])
      q1_reg <= product[45:16];
  end

  // q2 = (q1 * c2) >> 30, then the rounding step and the exponent in one cycle
  reg [30:0] q2;

  always @(posedge clk) begin
    if (phase[7])
      q2 <= product[60:30];
  end

  wire high = q2[30];
  wire [23:0] kept = high ? q2[30:7] : q2[29:6];
  wire guard = high ? q2[6] : q2[5];
  wire sticky = high ? |q2[5:0] : |q2[4:0];
  wire round_up = guard & (sticky | kept[0]);
  wire [24:0] rounded = {1'b0, kept} + {24'd0, round_up};
  wire [1:0] step = {1'b0, high} + {1'b0, rounded[24]};

  // exponent e - E and pack
  // A result below the wide range, from an operand near the top of it, is
  // flushed to zero as in every other unit.
  wire [11:0] result_exponent = {1'b0, base} + {10'd0, step} - 12'd1;
  wire underflow = result_exponent[11] | (result_exponent == 12'd0);

  reg [33:0] result;

  always @(*) begin
    if (result_nan)
      result = {1'b0, 10'h3ff, 1'b1, 22'd0};
    else if (result_inf)
      result = {result_sign, 10'h3ff, 23'd0};
    else if (result_zero | underflow)
      result = {result_sign, 33'd0};
    else
      result = {result_sign, result_exponent[9:0], rounded[22:0]};
  end

  reg [33:0] y_reg;

  always @(posedge clk) begin
    y_reg <= result;
  end

  assign y = y_reg;
  assign out_valid = phase[9];

endmodule
