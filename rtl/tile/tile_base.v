module tile_base (
  input  [4:0] column,
  output [8:0] word
);

  // first word of a T column: m(m + 1) for column 2m, (m + 1)^2 for column 2m + 1
  wire [3:0] m = column[4:1];
  wire [4:0] m_plus = {1'b0, m} + 5'd1;
  wire [8:0] even_base = m * m_plus;
  wire [8:0] odd_base = m_plus * m_plus;

  assign word = column[0] ? odd_base : even_base;

endmodule
