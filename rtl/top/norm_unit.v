module norm_unit (
  input             clk,
  input             reset_n,

  input             tree_valid,
  input      [1:0]  tree_tag,
  input             tree_zero,
  input      [33:0] tree_data,

  output            norm_valid,
  output     [1:0]  norm_tag,
  output     [33:0] norm_data,

  output            overflow_event,
  output            nan_event
);

  localparam UP_ALPHA = 2'd1;
  localparam UP_SIGMA = 2'd2;
  localparam DN_BETA = 2'd1;
  localparam DN_TAU = 2'd2;
  localparam DN_SCALE = 2'd3;

  localparam [33:0] ONE = {1'b0, 10'd511, 23'd0};
  localparam [33:0] NEGATIVE_ZERO = {1'b1, 33'd0};

  // Steps count from the cycle in which sigma leaves the tree (step 0). The
  // unit has one multiply-add, shared by s, tau, beta and scale, and its
  // operands are chosen by selects registered one step ahead.
  localparam STEP_S = 6'd5;
  localparam STEP_R = 6'd19;
  localparam STEP_TAU = 6'd24;
  localparam STEP_BETA = 6'd25;
  localparam STEP_Q = 6'd34;
  localparam STEP_SEND_BETA = 6'd37;
  localparam STEP_SEND_TAU = 6'd38;
  localparam STEP_SEND_SCALE = 6'd39;

  wire loop_begin = tree_valid & (tree_tag == UP_SIGMA);
  reg [5:0] step;

  always @(posedge clk) begin
    if (!reset_n) begin
      step <= 6'd0;
    end else if (loop_begin) begin
      step <= 6'd1;
    end else if (step == STEP_SEND_SCALE) begin
      step <= 6'd0;
    end else if (step != 6'd0) begin
      step <= step + 6'd1;
    end
  end

  // column values
  reg [33:0] alpha;
  reg        zero_column;

  always @(posedge clk) begin
    if (tree_valid & (tree_tag == UP_ALPHA)) begin
      alpha <= tree_data;
    end
    if (loop_begin) begin
      zero_column <= tree_zero;
    end
  end

  // operand selects
  reg issue_tau;
  reg issue_beta;
  reg issue_scale;

  always @(posedge clk) begin
    if (!reset_n) begin
      issue_tau <= 1'b0;
      issue_beta <= 1'b0;
      issue_scale <= 1'b0;
    end else begin
      issue_tau <= step == STEP_R - 6'd1;
      issue_beta <= step == STEP_R;
      issue_scale <= step == STEP_Q - 6'd1;
    end
  end

  // multiply-add
  wire [33:0] rsqrt_y;
  wire [33:0] recip_y;
  wire [33:0] fma_y;
  wire        fma_overflow;
  wire        fma_nan;
  reg  [33:0] s_value;
  reg  [33:0] r_value;
  reg  [33:0] operand_a;
  reg  [33:0] operand_b;
  reg  [33:0] operand_c;

  always @(*) begin
    operand_a = alpha;
    operand_b = alpha;
    operand_c = tree_data;
    if (issue_tau) begin
      operand_a = {1'b0, alpha[32:0]};
      operand_b = rsqrt_y;
      operand_c = ONE;
    end
    if (issue_beta) begin
      operand_a = s_value;
      operand_b = r_value;
      operand_c = NEGATIVE_ZERO;
    end
    if (issue_scale) begin
      operand_a = r_value;
      operand_b = recip_y;
      operand_c = NEGATIVE_ZERO;
    end
  end

  fp_fma u_fma (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(loop_begin | issue_tau | issue_beta | issue_scale),
    .a(operand_a),
    .b(operand_b),
    .c(operand_c),
    .out_valid(),
    .y(fma_y),
    .overflow(fma_overflow),
    .nan(fma_nan)
  );

  // reciprocal square root and reciprocal
  fp_rsqrt u_rsqrt (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(step == STEP_S),
    .s(fma_y),
    .out_valid(),
    .y(rsqrt_y)
  );

  fp_recip u_recip (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(step == STEP_TAU),
    .t(fma_y),
    .out_valid(),
    .y(recip_y)
  );

  always @(posedge clk) begin
    if (step == STEP_S) begin
      s_value <= fma_y;
    end
    if (step == STEP_R) begin
      r_value <= rsqrt_y;
    end
  end

  // beta and tau rounded to fp32
  // Beta takes the inverted sign of alpha and scale takes its sign. A zero
  // column sends alpha as beta and +0 for tau and scale.
  wire [33:0] beta_value = zero_column ? alpha : {fma_y[33] ^ ~alpha[33], fma_y[32:0]};
  wire [33:0] narrow_source = (step == STEP_BETA) ? beta_value : fma_y;
  wire [31:0] narrow;
  wire [33:0] narrow_wide;
  wire        narrow_overflow;
  reg  [33:0] beta;
  reg  [33:0] tau;

  fp_to32 u_to32 (
    .x(narrow_source),
    .y(narrow),
    .overflow(narrow_overflow),
    .flush()
  );

  fp_from32 u_from32 (
    .x(narrow),
    .y(narrow_wide)
  );

  always @(posedge clk) begin
    if (step == STEP_TAU) begin
      tau <= zero_column ? 34'd0 : narrow_wide;
    end
    if (step == STEP_BETA) begin
      beta <= narrow_wide;
    end
  end

  // down-link values
  wire [33:0] scale = zero_column ? 34'd0 : {fma_y[33] ^ alpha[33], fma_y[32:0]};

  assign norm_valid = (step == STEP_SEND_BETA) | (step == STEP_SEND_TAU) | (step == STEP_SEND_SCALE);
  assign norm_tag = (step == STEP_SEND_BETA) ? DN_BETA : (step == STEP_SEND_TAU) ? DN_TAU : DN_SCALE;
  assign norm_data = (step == STEP_SEND_BETA) ? beta : (step == STEP_SEND_TAU) ? tau : scale;

  // events
  // The multiply-add flags are not qualified by its valid, so they are taken
  // at the steps where a result leaves it. Tau, beta and scale of a zero
  // column are not sent and raise nothing.
  wire s_done = step == STEP_S;
  wire tau_done = (step == STEP_TAU) & ~zero_column;
  wire beta_done = (step == STEP_BETA) & ~zero_column;
  wire scale_done = (step == STEP_SEND_SCALE) & ~zero_column;
  wire fma_done = s_done | tau_done | beta_done | scale_done;

  assign overflow_event = (fma_done & fma_overflow) | ((tau_done | (step == STEP_BETA)) & narrow_overflow);
  assign nan_event = fma_done & fma_nan;

endmodule
