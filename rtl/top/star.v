module star (
  input              clk,
  input              reset_n,

  input              tile_up_valid,
  input      [1:0]   tile_up_tag,
  input      [7:0]   tile_up_zero,
  input      [271:0] tile_up_data,
  input      [7:0]   tile_status_overflow,
  input      [7:0]   tile_status_nan,

  output             tree_valid,
  output     [1:0]   tree_tag,
  output             tree_zero,
  output     [33:0]  tree_data,

  input              norm_valid,
  input      [1:0]   norm_tag,
  input      [33:0]  norm_data,

  output     [7:0]   tile_dn_valid,
  output     [15:0]  tile_dn_tag,
  output     [271:0] tile_dn_data,

  output             overflow_event,
  output             nan_event
);

  localparam UP_SIGMA = 2'd2;
  localparam DN_SUM = 2'd0;

  // up-link foot, valid and tag from tile 0
  reg       foot_valid;
  reg [1:0] foot_tag;

  always @(posedge clk) begin
    if (!reset_n) begin
      foot_valid <= 1'b0;
    end else begin
      foot_valid <= tile_up_valid;
    end
  end

  always @(posedge clk) begin
    foot_tag <= tile_up_tag;
  end

  // down-link source
  reg        link_valid;
  reg [1:0]  link_tag;
  reg [33:0] link_data;

  wire tree_sum = tree_valid & (tree_tag != UP_SIGMA);

  always @(posedge clk) begin
    if (!reset_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= norm_valid | tree_sum;
    end
  end

  always @(posedge clk) begin
    link_tag <= norm_valid ? norm_tag : DN_SUM;
    link_data <= norm_valid ? norm_data : tree_data;
  end

  // column feet
  wire [271:0] foot_data;
  wire [7:0]   foot_zero;
  wire [3:0]   foot_overflow;
  wire [3:0]   foot_nan;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : col
      reg [67:0] up_data;
      reg [1:0]  up_zero;
      reg        dn_valid;
      reg [1:0]  dn_tag;
      reg [33:0] dn_data;
      reg        status_overflow;
      reg        status_nan;

      always @(posedge clk) begin
        up_data <= tile_up_data[68*c +: 68];
        up_zero <= tile_up_zero[2*c +: 2];
        dn_tag <= link_tag;
        dn_data <= link_data;
      end

      always @(posedge clk) begin
        if (!reset_n) begin
          dn_valid <= 1'b0;
          status_overflow <= 1'b0;
          status_nan <= 1'b0;
        end else begin
          dn_valid <= link_valid;
          status_overflow <= |tile_status_overflow[2*c +: 2];
          status_nan <= |tile_status_nan[2*c +: 2];
        end
      end

      assign foot_data[68*c +: 68] = up_data;
      assign foot_zero[2*c +: 2] = up_zero;
      assign foot_overflow[c] = status_overflow;
      assign foot_nan[c] = status_nan;
      assign tile_dn_valid[2*c +: 2] = {2{dn_valid}};
      assign tile_dn_tag[4*c +: 4] = {2{dn_tag}};
      assign tile_dn_data[68*c +: 68] = {2{dn_data}};
    end
  endgenerate

  // tree input register
  reg         sum_valid;
  reg [1:0]   sum_tag;
  reg         sum_zero;
  reg [271:0] sum_data;

  always @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= foot_valid;
    end
  end

  always @(posedge clk) begin
    sum_tag <= foot_tag;
    sum_zero <= &foot_zero;
    sum_data <= foot_data;
  end

  // reduction tree
  wire [3:0]   first_valid;
  wire [135:0] first_sum;
  wire [3:0]   first_overflow;
  wire [3:0]   first_nan;
  wire [1:0]   second_valid;
  wire [67:0]  second_sum;
  wire [1:0]   second_overflow;
  wire [1:0]   second_nan;
  wire         third_overflow;
  wire         third_nan;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : first
      fp_add u_add (
        .clk(clk),
        .rst_n(reset_n),
        .in_valid(sum_valid),
        .a(sum_data[68*i +: 34]),
        .b(sum_data[68*i+34 +: 34]),
        .out_valid(first_valid[i]),
        .y(first_sum[34*i +: 34]),
        .overflow(first_overflow[i]),
        .nan(first_nan[i])
      );
    end
    for (i = 0; i < 2; i = i + 1) begin : second
      fp_add u_add (
        .clk(clk),
        .rst_n(reset_n),
        .in_valid(first_valid[2*i]),
        .a(first_sum[68*i +: 34]),
        .b(first_sum[68*i+34 +: 34]),
        .out_valid(second_valid[i]),
        .y(second_sum[34*i +: 34]),
        .overflow(second_overflow[i]),
        .nan(second_nan[i])
      );
    end
  endgenerate

  fp_add u_third (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(second_valid[0]),
    .a(second_sum[33:0]),
    .b(second_sum[67:34]),
    .out_valid(tree_valid),
    .y(tree_data),
    .overflow(third_overflow),
    .nan(third_nan)
  );

  // tag and zero flag beside the tree
  reg [26:0] side;

  always @(posedge clk) begin
    side <= {side[23:0], sum_tag, sum_zero};
  end

  assign tree_tag = side[26:25];
  assign tree_zero = side[24];

  // events
  // The adder flags are not qualified inside the adders, so each is taken
  // only together with its own valid.
  wire tree_overflow = |(first_overflow & first_valid) | |(second_overflow & second_valid) | (third_overflow & tree_valid);
  wire tree_nan = |(first_nan & first_valid) | |(second_nan & second_valid) | (third_nan & tree_valid);

  assign overflow_event = tree_overflow | |foot_overflow;
  assign nan_event = tree_nan | |foot_nan;

endmodule
