module fp_rsqrt (
  input         clk,
  input         rst_n,
  input         in_valid,
  input  [33:0] s,
  output        out_valid,
  output [33:0] y
);
  `include "wide_real.vh"
  reg [13:0] valid_pipe;
  reg [33:0] y_pipe [0:13];
  integer k;
  always @(posedge clk) begin
    if (!rst_n) valid_pipe <= 14'd0;
    else valid_pipe <= {valid_pipe[12:0], in_valid};
    y_pipe[0] <= real_to_wide(1.0 / $sqrt(wide_to_real(s)));
    for (k = 1; k < 14; k = k + 1) y_pipe[k] <= y_pipe[k-1];
  end
  assign out_valid = valid_pipe[13];
  assign y = y_pipe[13];
endmodule
