module fp_csa_tree #(
  parameter WIDTH = 48,
  parameter ROWS = 24
) (
  input  [ROWS*WIDTH-1:0] rows,
  output [WIDTH-1:0]      sum,
  output [WIDTH-1:0]      carry
);

  function integer next_rows;
    input integer count;
    begin
      next_rows = 2 * (count / 3) + count % 3;
    end
  endfunction

  function integer level_count;
    input integer count;
    integer remaining;
    begin
      level_count = 0;
      remaining = count;
      while (remaining > 2) begin
        remaining = next_rows(remaining);
        level_count = level_count + 1;
      end
    end
  endfunction

  function integer level_rows;
    input integer count;
    input integer level;
    integer k;
    begin
      level_rows = count;
      for (k = 0; k < level; k = k + 1)
        level_rows = next_rows(level_rows);
    end
  endfunction

  function integer level_offset;
    input integer count;
    input integer level;
    integer k;
    begin
      level_offset = 0;
      for (k = 0; k < level; k = k + 1)
        level_offset = level_offset + level_rows(count, k);
    end
  endfunction

  localparam LEVELS = level_count(ROWS);
  localparam TOTAL_ROWS = level_offset(ROWS, LEVELS + 1);

  // every level of 3:2 counters, stored one after the other
  wire [TOTAL_ROWS*WIDTH-1:0] tree;

  assign tree[ROWS*WIDTH-1:0] = rows;

  genvar level;
  genvar group;
  genvar rest;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : reduce
      localparam COUNT = level_rows(ROWS, level);
      localparam GROUPS = COUNT / 3;
      localparam BASE_IN = level_offset(ROWS, level) * WIDTH;
      localparam BASE_OUT = level_offset(ROWS, level + 1) * WIDTH;

      for (group = 0; group < GROUPS; group = group + 1) begin : counter
        wire [WIDTH-1:0] x = tree[BASE_IN + (3 * group) * WIDTH +: WIDTH];
        wire [WIDTH-1:0] y = tree[BASE_IN + (3 * group + 1) * WIDTH +: WIDTH];
        wire [WIDTH-1:0] z = tree[BASE_IN + (3 * group + 2) * WIDTH +: WIDTH];
        wire [WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);

        assign tree[BASE_OUT + (2 * group) * WIDTH +: WIDTH] = x ^ y ^ z;
        assign tree[BASE_OUT + (2 * group + 1) * WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
      end

      for (rest = 0; rest < COUNT % 3; rest = rest + 1) begin : pass
        assign tree[BASE_OUT + (2 * GROUPS + rest) * WIDTH +: WIDTH] = tree[BASE_IN + (3 * GROUPS + rest) * WIDTH +: WIDTH];
      end
    end
  endgenerate

  localparam BASE_LAST = level_offset(ROWS, LEVELS) * WIDTH;

  generate
    if (level_rows(ROWS, LEVELS) == 2) begin : two_rows
      assign sum = tree[BASE_LAST +: WIDTH];
      assign carry = tree[BASE_LAST + WIDTH +: WIDTH];
    end else begin : one_row
      assign sum = tree[BASE_LAST +: WIDTH];
      assign carry = {WIDTH{1'b0}};
    end
  endgenerate

endmodule
