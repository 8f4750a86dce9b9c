module fp_mul_tree #(
  parameter A_WIDTH = 24,
  parameter B_WIDTH = 24
) (
  input  [A_WIDTH-1:0]         a,
  input  [B_WIDTH-1:0]         b,
  output [A_WIDTH+B_WIDTH-1:0] sum,
  output [A_WIDTH+B_WIDTH-1:0] carry
);

  localparam WIDTH = A_WIDTH + B_WIDTH;

  wire [B_WIDTH*WIDTH-1:0] partial;

  genvar row;
  generate
    for (row = 0; row < B_WIDTH; row = row + 1) begin : product_row
      wire [WIDTH-1:0] selected = {{B_WIDTH{1'b0}}, a & {A_WIDTH{b[row]}}};

      assign partial[row*WIDTH +: WIDTH] = selected << row;
    end
  endgenerate

  fp_csa_tree #(
    .WIDTH(WIDTH),
    .ROWS(B_WIDTH)
  ) reduction (
    .rows(partial),
    .sum(sum),
    .carry(carry)
  );

endmodule
