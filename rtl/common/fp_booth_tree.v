module fp_booth_tree #(
  parameter A_WIDTH = 24,
  parameter B_WIDTH = 24
) (
  input  [A_WIDTH-1:0]         a,
  input  [B_WIDTH-1:0]         b,
  output [A_WIDTH+B_WIDTH+2:0] sum,
  output [A_WIDTH+B_WIDTH+2:0] carry
);

  // Radix-4 Booth rows of an unsigned product. Every row is kept non-negative
  // by a one at its bit A_WIDTH + 1, so sum + carry = a * b + OFFSET with
  // OFFSET = sum of 2^(2j + A_WIDTH + 1) over the rows j. The user removes it.
  localparam WIDTH = A_WIDTH + B_WIDTH + 3;
  localparam GROUPS = B_WIDTH / 2 + 1;

  wire [B_WIDTH+3:0] digits = {3'b000, b, 1'b0};
  wire [GROUPS*WIDTH-1:0] partial;
  wire [GROUPS:0] negative;

  assign negative[0] = 1'b0;

  genvar row;
  generate
    for (row = 0; row < GROUPS; row = row + 1) begin : booth_row
      wire low = digits[2*row];
      wire middle = digits[2*row+1];
      wire high = digits[2*row+2];
      wire one = middle ^ low;
      wire two = (high & ~middle & ~low) | (~high & middle & low);
      wire [A_WIDTH:0] magnitude = ({1'b0, a} & {(A_WIDTH+1){one}}) | ({a, 1'b0} & {(A_WIDTH+1){two}});
      wire [A_WIDTH:0] field = magnitude ^ {(A_WIDTH+1){negative[row+1]}};
      wire [WIDTH-1:0] placed = {{(WIDTH-A_WIDTH-2){1'b0}}, ~negative[row+1], field};
      wire [WIDTH-1:0] correction = {{(WIDTH-1){1'b0}}, negative[row]};

      assign negative[row+1] = high & ~(middle & low);

      // the correction of the row below sits in the two free bits under this row
      if (row == 0) begin : first
        assign partial[row*WIDTH +: WIDTH] = placed;
      end else begin : other
        assign partial[row*WIDTH +: WIDTH] = (placed << (2 * row)) | (correction << (2 * row - 2));
      end
    end
  endgenerate

  fp_csa_tree #(
    .WIDTH(WIDTH),
    .ROWS(GROUPS)
  ) reduction (
    .rows(partial),
    .sum(sum),
    .carry(carry)
  );

endmodule
