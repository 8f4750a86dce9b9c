module fp_add (
  input             clk,
  input             rst_n,
  input             in_valid,
  input      [33:0] a,
  input      [33:0] b,
  output            out_valid,
  output     [33:0] y,
  output            overflow,
  output            nan
);
  `include "wide_real.vh"
  reg [2:0] valid_pipe;
  reg [33:0] y_pipe [0:2];
  always @(posedge clk) begin
    if (!rst_n) valid_pipe <= 3'd0;
    else valid_pipe <= {valid_pipe[1:0], in_valid};
    y_pipe[0] <= real_to_wide(wide_to_real(a) + wide_to_real(b));
    y_pipe[1] <= y_pipe[0];
    y_pipe[2] <= y_pipe[1];
  end
  assign out_valid = valid_pipe[2];
  assign y = y_pipe[2];
  assign overflow = 1'b0;
  assign nan = 1'b0;
endmodule
