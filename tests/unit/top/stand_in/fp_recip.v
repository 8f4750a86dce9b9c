module fp_recip (
  input         clk,
  input         rst_n,
  input         in_valid,
  input  [33:0] t,
  output        out_valid,
  output [33:0] y
);
  `include "wide_real.vh"
  reg [9:0] valid_pipe;
  reg [33:0] y_pipe [0:9];
  integer k;
  always @(posedge clk) begin
    if (!rst_n) valid_pipe <= 10'd0;
    else valid_pipe <= {valid_pipe[8:0], in_valid};
    y_pipe[0] <= real_to_wide(1.0 / wide_to_real(t));
    for (k = 1; k < 10; k = k + 1) y_pipe[k] <= y_pipe[k-1];
  end
  assign out_valid = valid_pipe[9];
  assign y = y_pipe[9];
endmodule
