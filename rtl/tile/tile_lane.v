module tile_lane (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         op_valid,
  input  [1:0]  a_sel,
  input         a_neg,
  input  [1:0]  b_sel,
  input  [1:0]  c_sel,
  input         m1_half,
  input         m1_raw,
  input         m1_one,
  input         m2_half,
  input         m2_raw,
  input         m2_one,
  input         m2_bypass,
  input         hold_load,
  input         hold_src,
  input  [63:0] m1_word,
  input  [63:0] m2_word,
  input  [33:0] coef,
  input  [33:0] tau,
  input  [31:0] wd_other,
  input         wd_load,
  input  [2:0]  wd_sel,
  input  [31:0] beta,
  input  [31:0] tau32,
  output [33:0] y,
  output [31:0] wd,
  output [63:0] hold,
  output        overflow,
  output        nan
);

  localparam [33:0] NEG_ZERO = 34'h2_0000_0000;
  localparam [33:0] ONE = {1'b0, 10'd511, 23'd0};

  reg  [33:0] delay1;
  reg  [33:0] delay2;

  // operand words
  wire [63:0] m2_source = m2_bypass ? m2_word : hold;
  wire [31:0] m1_elem32 = m1_half ? m1_word[63:32] : m1_word[31:0];
  wire [31:0] m2_elem32 = m2_half ? m2_source[63:32] : m2_source[31:0];
  wire [33:0] m1_wide;
  wire [33:0] m2_wide;
  wire [33:0] other_wide;

  fp_from32 u_m1_from32 (
    .x (m1_elem32),
    .y (m1_wide)
  );

  fp_from32 u_m2_from32 (
    .x (m2_elem32),
    .y (m2_wide)
  );

  fp_from32 u_other_from32 (
    .x (wd_other),
    .y (other_wide)
  );

  wire [33:0] m1_value = m1_one ? ONE : (m1_raw ? m1_word[33:0] : m1_wide);
  wire [33:0] m2_value = m2_one ? ONE : (m2_raw ? m2_source[33:0] : m2_wide);

  // operand selection
  reg [33:0] a_next;
  reg [33:0] b_next;
  reg [33:0] c_next;

  always @(*) begin
    case (a_sel)
      2'd0: a_next = m1_value;
      2'd1: a_next = {coef[33] ^ a_neg, coef[32:0]};
      2'd2: a_next = {tau[33] ^ a_neg, tau[32:0]};
      default: a_next = NEG_ZERO;
    endcase
    case (b_sel)
      2'd0: b_next = m2_value;
      2'd1: b_next = delay2;
      2'd2: b_next = other_wide;
      default: b_next = ONE;
    endcase
    case (c_sel)
      2'd1: c_next = delay2;
      2'd2: c_next = m1_value;
      default: c_next = NEG_ZERO;
    endcase
  end

  // operand registers
  wire operand_clk;

  clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (op_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (operand_clk)
  );

  reg [33:0] a_reg;
  reg [33:0] b_reg;
  reg [33:0] c_reg;

  always @(posedge operand_clk) begin
    a_reg <= a_next;
    b_reg <= b_next;
    c_reg <= c_next;
  end

  wire y_valid;
  wire fma_overflow;
  wire fma_nan;
  reg  issue;

  always @(posedge clk) begin
    if (!rst_n)
      issue <= 1'b0;
    else
      issue <= op_valid;
  end

  fp_fma u_fma (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (issue),
    .a         (a_reg),
    .b         (b_reg),
    .c         (c_reg),
    .out_valid (y_valid),
    .y         (y),
    .overflow  (fma_overflow),
    .nan       (fma_nan)
  );

  // accumulator feedback
  always @(posedge clk) begin
    delay1 <= y;
    delay2 <= delay1;
  end

  // write data
  wire [31:0] result32;
  wire        result_overflow;
  wire        result_flush;

  fp_to32 u_to32 (
    .x        (delay1),
    .y        (result32),
    .overflow (result_overflow),
    .flush    (result_flush)
  );

  reg [31:0] wd_next;

  always @(*) begin
    case (wd_sel)
      3'd0: wd_next = result32;
      3'd1: wd_next = hold[31:0];
      3'd2: wd_next = beta;
      3'd3: wd_next = tau32;
      default: wd_next = 32'd0;
    endcase
  end

  wire wd_clk;

  clock_gate u_wd_gate (
    .clk     (clk),
    .enable  (wd_load),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (wd_clk)
  );

  reg [31:0] wd_reg;

  always @(posedge wd_clk) begin
    wd_reg <= wd_next;
  end

  assign wd = wd_reg;

  // shared operand word
  wire hold_clk;

  clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (hold_load),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (hold_clk)
  );

  reg [63:0] hold_reg;

  always @(posedge hold_clk) begin
    hold_reg <= hold_src ? m1_word : m2_word;
  end

  assign hold = hold_reg;

  // events
  assign overflow = (y_valid & fma_overflow) | (wd_load & (wd_sel == 3'd0) & result_overflow);
  assign nan = y_valid & fma_nan;

endmodule
