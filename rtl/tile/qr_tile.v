module qr_tile #(
  parameter LANES = 2
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [1:0]  scan_in,
  output [1:0]  scan_out,
  input  [2:0]  cmd_tile,
  input         cmd_valid,
  input         cmd_op,
  input         cmd_buf,
  input  [5:0]  cmd_np,
  input         din_valid,
  input  [1:0]  din_sel,
  input  [4:0]  din_col,
  input  [4:0]  din_pair,
  input  [63:0] din_data,
  input         dout_req,
  input  [1:0]  dout_sel,
  input  [4:0]  dout_col,
  input  [4:0]  dout_pair,
  output        dout_valid,
  output [63:0] dout_data,
  output        up_valid,
  output [1:0]  up_tag,
  output        up_zero,
  output [33:0] up_data,
  input         dn_valid,
  input  [1:0]  dn_tag,
  input  [33:0] dn_data,
  output        status_busy,
  output        status_loop,
  output        status_overflow,
  output        status_nan
);

  localparam [3:0] PASS_IDLE    = 4'd0;
  localparam [3:0] PASS_PIVOT   = 4'd1;
  localparam [3:0] PASS_DOTS    = 4'd2;
  localparam [3:0] PASS_LOOP    = 4'd3;
  localparam [3:0] PASS_REFLECT = 4'd4;
  localparam [3:0] PASS_SCALE   = 4'd5;
  localparam [3:0] PASS_UPDATE  = 4'd6;
  localparam [3:0] PASS_TFACTOR = 4'd7;
  localparam [3:0] PASS_PHASE1  = 4'd8;
  localparam [3:0] PASS_PHASE2  = 4'd9;
  localparam [3:0] PASS_PHASE3  = 4'd10;

  localparam [3:0] MACRO_T0 = 4'd8;
  localparam [3:0] MACRO_T1 = 4'd9;

  // scratch words above T, by macro address
  localparam [7:0] ADDR_COLUMN  = 8'd136;
  localparam [7:0] ADDR_PIVOT   = 8'd168;
  localparam [7:0] ADDR_PRODUCT = 8'd200;
  localparam [7:0] ADDR_DOT     = 8'd136;
  localparam [7:0] ADDR_V       = 8'd168;
  localparam [7:0] ADDR_W       = 8'd136;
  localparam [7:0] ADDR_WPRIME  = 8'd168;

  localparam [1:0] UP_SUM   = 2'd0;
  localparam [1:0] UP_ALPHA = 2'd1;
  localparam [1:0] UP_SIGMA = 2'd2;
  localparam [1:0] DN_BETA  = 2'd1;
  localparam [1:0] DN_TAU   = 2'd2;
  localparam [1:0] DN_SCALE = 2'd3;

  localparam [1:0] RX_PIVOT  = 2'd0;
  localparam [1:0] RX_DOT    = 2'd1;
  localparam [1:0] RX_W      = 2'd2;
  localparam [1:0] RX_WPRIME = 2'd3;

  localparam [33:0] NEG_ZERO = 34'h2_0000_0000;

  // phase 2 group: prefetch cycle, runs, then room for the W' writes
  localparam [9:0] PHASE2_GAP = 10'd11;
  localparam [8:0] TFACTOR_GAP = 9'd10;

  assign scan_out = 2'b00;

  // input registers
  reg  [2:0]  tile;
  reg         cmd_valid_q;
  reg         cmd_op_q;
  reg         cmd_buf_q;
  reg  [5:0]  cmd_np_q;
  reg         din_valid_q;
  reg  [1:0]  din_sel_q;
  reg  [4:0]  din_col_q;
  reg  [4:0]  din_pair_q;
  reg  [63:0] din_data_q;
  reg         dout_req_q;
  reg  [1:0]  dout_sel_q;
  reg  [4:0]  dout_col_q;
  reg  [4:0]  dout_pair_q;
  reg         dn_valid_q;
  reg  [1:0]  dn_tag_q;
  reg  [33:0] dn_data_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      tile <= 3'd0;
      cmd_valid_q <= 1'b0;
      din_valid_q <= 1'b0;
      dout_req_q <= 1'b0;
      dn_valid_q <= 1'b0;
    end else begin
      tile <= cmd_tile;
      cmd_valid_q <= cmd_valid;
      din_valid_q <= din_valid;
      dout_req_q <= dout_req;
      dn_valid_q <= dn_valid;
    end
  end

  always @(posedge clk) begin
    cmd_op_q <= cmd_op;
    cmd_buf_q <= cmd_buf;
    cmd_np_q <= cmd_np;
    din_sel_q <= din_sel;
    din_col_q <= din_col;
    din_pair_q <= din_pair;
    din_data_q <= din_data;
    dout_sel_q <= dout_sel;
    dout_col_q <= dout_col;
    dout_pair_q <= dout_pair;
    dn_tag_q <= dn_tag;
    dn_data_q <= dn_data;
  end

  // job state
  reg  [3:0]  pass;
  reg  [15:0] step;
  reg  [4:0]  column_j;
  reg  [5:0]  pairs;
  reg         buffer;
  reg  [2:0]  red_x;
  reg         red_e;
  reg  [4:0]  red_p;
  reg  [5:0]  red_group;
  reg  [4:0]  sweep_k;
  reg  [4:0]  sweep_p;
  reg         tri_group;
  reg  [1:0]  wide_group;
  reg  [9:0]  tri_step;
  reg  [2:0]  p3_x;
  reg  [4:0]  p3_i;
  reg  [3:0]  p3_c;
  reg  [2:0]  p3_q;
  reg  [4:0]  send_i;
  reg  [3:0]  send_c;
  reg  [1:0]  send_q;
  reg         send_active;

  wire [4:0] last_pair = pairs[4:0] - 5'd1;
  wire [1:0] last_group8 = last_pair[4:3];
  wire       pivot_tile = tile == column_j[3:1];
  wire       pivot_pair = column_j[4];
  wire [15:0] pairs16 = {10'd0, pairs};
  // a sweep takes at least eight cycles, so the raw word of the pivot pair is written back before it is reloaded
  wire [4:0] sweep_last = (pairs < 6'd8) ? 5'd7 : last_pair;

  // lane 1 runs eight cycles behind lane 0 in the dots and in phase 1
  wire [4:0] red1_p = red_e ? red_p : ((red_p == 5'd0) ? last_pair : red_p - 5'd1);
  wire [5:0] red1_group = (!red_e && red_p == 5'd0) ? red_group - 6'd1 : red_group;
  wire       red1_e = ~red_e;

  wire [15:0] dots_length = {pairs16[10:0], 5'd0};
  wire [15:0] phase1_length = {pairs16[6:0], 9'd0};
  wire [15:0] reflect_length = 16'd80;
  // the v copy is written nine cycles after its read, so the first update sweep waits ten cycles
  wire [15:0] scale_length = pairs16 + 16'd10;
  wire [15:0] pivot_length = pairs16 + 16'd48;

  wire [8:0] tfactor_runs = {4'd0, column_j} - {4'd0, tri_group, 4'd0};
  wire [8:0] tfactor_length = {tfactor_runs[5:0], 3'd0} + 9'd8 + TFACTOR_GAP;
  wire [9:0] phase2_length = {wide_group, 3'd7, 3'd0} + 10'd8 + PHASE2_GAP;

  // T addressing
  wire [4:0] tf_l = {tri_group, 4'd0} + tri_step[7:3];
  wire [4:0] tf_m = {1'b0, tri_group, tri_step[2:0]};
  wire [8:0] tf_base;
  wire [8:0] tf_base_j;
  wire [8:0] tf_word = tf_base + {4'd0, tf_m};
  wire [8:0] tf_word_j = tf_base_j + {4'd0, tf_m};

  tile_base u_base_l (
    .column (tf_l),
    .word   (tf_base)
  );

  tile_base u_base_j (
    .column (column_j),
    .word   (tf_base_j)
  );

  wire [9:0] p2_slot = tri_step - 10'd1;
  wire [4:0] p2_l = p2_slot[7:3];
  wire [2:0] p2_x = p2_slot[2:0];
  wire [4:0] p2_i = {wide_group, p2_x};
  wire [4:0] p2_i7 = {wide_group, 3'd7};
  wire [8:0] p2_base;
  wire [8:0] p2_base7;
  wire [8:0] p2_base0;
  wire [8:0] p2_word = p2_base + {5'd0, p2_l[4:1]};
  wire [8:0] p2_word7 = p2_base7 + {5'd0, p2_l[4:1]};
  wire [8:0] p2_word0 = p2_base0 + {5'd0, p2_l[4:1]};

  tile_base u_base_i (
    .column (p2_i),
    .word   (p2_base)
  );

  tile_base u_base_i7 (
    .column (p2_i7),
    .word   (p2_base7)
  );

  tile_base u_base_i0 (
    .column ({wide_group, 3'd0}),
    .word   (p2_base0)
  );

  // per-cycle schedule, read stage
  reg        r0_op;
  reg  [1:0] r0_asel;
  reg        r0_aneg;
  reg  [1:0] r0_bsel;
  reg  [1:0] r0_csel;
  reg        r0_m1half;
  reg        r0_m1raw;
  reg        r0_m1one;
  reg  [3:0] r0_m1macro;
  reg        r0_m2half;
  reg        r0_m2raw;
  reg        r0_m2one;
  reg        r0_m2bypass;
  reg  [3:0] r0_m2macro;
  reg        r0_hload;
  reg        r0_hsrc;
  reg        r0_wdload;
  reg  [2:0] r0_wdsel;
  reg        r1_op;
  reg  [1:0] r1_asel;
  reg        r1_aneg;
  reg  [1:0] r1_bsel;
  reg  [1:0] r1_csel;
  reg        r1_m1half;
  reg        r1_m1raw;
  reg        r1_m1one;
  reg  [3:0] r1_m1macro;
  reg        r1_m2half;
  reg        r1_m2raw;
  reg        r1_m2one;
  reg        r1_m2bypass;
  reg  [3:0] r1_m2macro;
  reg        r1_hload;
  reg        r1_hsrc;
  reg        r1_wdload;
  reg  [2:0] r1_wdsel;

  reg        rd0m1_en;
  reg  [7:0] rd0m1_addr;
  reg        rd0m2_en;
  reg  [7:0] rd0m2_addr;
  reg        rd1m1_en;
  reg  [7:0] rd1m1_addr;
  reg        rd1m2_en;
  reg  [7:0] rd1m2_addr;
  reg        sx_en;
  reg  [3:0] sx_macro;
  reg  [7:0] sx_addr;
  reg        sx_half;
  reg        sx_up;
  reg        sx_own;
  reg  [1:0] sx_tag;
  reg  [1:0] sx_kind;
  reg  [4:0] sx_idx;
  reg        sx_coef;

  reg        res_up;
  reg        res_lane;
  reg        res_sigma;
  reg  [1:0] res_kind;
  reg  [4:0] res_idx;
  reg  [3:0] res_aux;

  reg        wr_en;
  reg  [3:0] wr_macro;
  reg  [7:0] wr_addr;
  reg  [1:0] wr_second;

  reg        copy_en;
  reg  [1:0] zero_check;
  reg        sigma_send;

  reg        lane0_active;
  reg        lane1_active;
  reg  [8:0] row0;
  reg  [8:0] row1;
  reg  [4:0] chain;
  reg        swap;

  always @(*) begin
    r0_op = 1'b0;
    r0_asel = 2'd0;
    r0_aneg = 1'b0;
    r0_bsel = 2'd0;
    r0_csel = 2'd0;
    r0_m1half = 1'b0;
    r0_m1raw = 1'b0;
    r0_m1one = 1'b0;
    r0_m1macro = 4'd0;
    r0_m2half = 1'b0;
    r0_m2raw = 1'b0;
    r0_m2one = 1'b0;
    r0_m2bypass = 1'b0;
    r0_m2macro = 4'd0;
    r0_hload = 1'b0;
    r0_hsrc = 1'b0;
    r0_wdload = 1'b0;
    r0_wdsel = 3'd0;
    r1_op = 1'b0;
    r1_asel = 2'd0;
    r1_aneg = 1'b0;
    r1_bsel = 2'd0;
    r1_csel = 2'd0;
    r1_m1half = 1'b1;
    r1_m1raw = 1'b0;
    r1_m1one = 1'b0;
    r1_m1macro = 4'd0;
    r1_m2half = 1'b1;
    r1_m2raw = 1'b0;
    r1_m2one = 1'b0;
    r1_m2bypass = 1'b0;
    r1_m2macro = 4'd0;
    r1_hload = 1'b0;
    r1_hsrc = 1'b0;
    r1_wdload = 1'b0;
    r1_wdsel = 3'd0;
    rd0m1_en = 1'b0;
    rd0m1_addr = 8'd0;
    rd0m2_en = 1'b0;
    rd0m2_addr = 8'd0;
    rd1m1_en = 1'b0;
    rd1m1_addr = 8'd0;
    rd1m2_en = 1'b0;
    rd1m2_addr = 8'd0;
    sx_en = 1'b0;
    sx_macro = 4'd0;
    sx_addr = 8'd0;
    sx_half = 1'b0;
    sx_up = 1'b0;
    sx_own = 1'b0;
    sx_tag = UP_SUM;
    sx_kind = RX_PIVOT;
    sx_idx = 5'd0;
    sx_coef = 1'b0;
    res_up = 1'b0;
    res_lane = 1'b0;
    res_sigma = 1'b0;
    res_kind = RX_DOT;
    res_idx = 5'd0;
    res_aux = 4'd0;
    wr_en = 1'b0;
    wr_macro = 4'd0;
    wr_addr = 8'd0;
    wr_second = 2'd0;
    copy_en = 1'b0;
    zero_check = 2'b00;
    sigma_send = 1'b0;
    lane0_active = 1'b0;
    lane1_active = 1'b0;
    row0 = 9'd0;
    row1 = 9'd0;
    chain = 5'd0;
    swap = 1'b0;

    case (pass)

      // pivot row up the star, then column j into the scratch copy
      PASS_PIVOT: begin
        if (step < 16'd32) begin
          sx_en = pivot_tile;
          sx_macro = {2'b00, step[4], pivot_pair};
          sx_addr = {4'd0, step[3:0]};
          sx_half = column_j[0];
          sx_up = 1'b1;
          sx_own = pivot_tile;
          sx_tag = (step[4:0] == column_j) ? UP_ALPHA : UP_SUM;
          sx_kind = RX_PIVOT;
          sx_idx = step[4:0];
        end
        if (step >= 16'd46 && step < pivot_length - 16'd2) begin
          chain = step[4:0] - 5'd14;
          rd0m2_en = 1'b1;
          r0_m2macro = {2'b00, column_j[4], chain[0]};
          rd0m2_addr = {chain[4:1], column_j[3:0]};
          r0_hload = 1'b1;
          copy_en = 1'b1;
          row0 = {chain, tile, 1'b0};
          row1 = {chain, tile, 1'b1};
          zero_check = {row1 > {4'd0, column_j}, row0 > {4'd0, column_j}};
        end
      end

      // partial dots, eight chains a lane
      PASS_DOTS: begin
        lane0_active = step < dots_length;
        lane1_active = step >= 16'd8 && step < dots_length + 16'd8;
        row0 = {red_p, tile, red_e};
        row1 = {red1_p, tile, red1_e};
        if (lane0_active) begin
          r0_op = 1'b1;
          rd0m1_en = 1'b1;
          r0_m1macro = {3'b000, red_p[0]};
          rd0m1_addr = {red_p[4:1], red_group[0], red_x};
          r0_m1half = red_e;
          r0_m2half = red_e;
          r0_m2macro = MACRO_T0;
          if (red_x == 3'd0 && !red_e) begin
            rd0m2_en = 1'b1;
            rd0m2_addr = ADDR_COLUMN + {3'd0, red_p};
            r0_m2bypass = 1'b1;
            r0_hload = 1'b1;
          end
          r0_csel = (red_p == 5'd0 && !red_e) ? 2'd0 : 2'd1;
          if (row0 <= {4'd0, column_j}) begin
            r0_asel = 2'd3;
            r0_bsel = 2'd3;
          end
          if (red_p == last_pair && red_e) begin
            chain = {1'b0, red_group[0], red_x};
            res_lane = 1'b0;
            res_sigma = chain == column_j;
            res_up = !res_sigma;
            res_kind = RX_DOT;
            res_idx = chain;
          end
        end
        if (lane1_active) begin
          r1_op = 1'b1;
          rd1m1_en = 1'b1;
          r1_m1macro = {3'b001, red1_p[0]};
          rd1m1_addr = {red1_p[4:1], red1_group[0], red_x};
          r1_m1half = red1_e;
          r1_m2half = red1_e;
          r1_m2macro = MACRO_T0;
          if (red_x == 3'd0 && !red1_e) begin
            rd1m2_en = 1'b1;
            rd1m2_addr = ADDR_COLUMN + {3'd0, red1_p};
            r1_m2bypass = 1'b1;
            r1_hload = 1'b1;
          end
          r1_csel = (red1_p == 5'd0 && !red1_e) ? 2'd0 : 2'd1;
          if (row1 <= {4'd0, column_j}) begin
            r1_asel = 2'd3;
            r1_bsel = 2'd3;
          end
          if (red1_p == last_pair && red1_e) begin
            chain = {1'b1, red1_group[0], red_x};
            res_lane = 1'b1;
            res_sigma = chain == column_j;
            res_up = !res_sigma;
            res_kind = RX_DOT;
            res_idx = chain;
          end
        end
        sigma_send = step == dots_length + 16'd15;
      end

      // w_k on lane 0, c_k on lane 1 eight cycles later
      PASS_REFLECT: begin
        chain = step[5:1];
        if (step < 16'd64 && !step[0] && chain != column_j) begin
          r0_op = 1'b1;
          rd0m1_en = 1'b1;
          r0_m1macro = MACRO_T0;
          rd0m1_addr = ADDR_PIVOT + {3'd0, chain};
          r0_m1raw = 1'b1;
          rd0m2_en = 1'b1;
          r0_m2macro = MACRO_T1;
          rd0m2_addr = ADDR_DOT + {3'd0, chain};
          r0_m2raw = 1'b1;
          r0_m2bypass = 1'b1;
          r0_asel = 2'd1;
          r0_bsel = 2'd0;
          r0_csel = 2'd2;
          r0_wdload = 1'b1;
          if (chain < column_j) begin
            wr_en = 1'b1;
            wr_macro = MACRO_T0;
            wr_addr = ADDR_PRODUCT + {3'd0, chain};
            wr_second = 2'd1;
          end
        end
        chain = step[5:1] - 5'd4;
        if (step >= 16'd8 && step < 16'd72 && !step[0] && chain > column_j) begin
          r1_op = 1'b1;
          r1_asel = 2'd2;
          r1_bsel = 2'd2;
          r1_csel = 2'd0;
          r1_wdload = 1'b1;
          wr_en = 1'b1;
          wr_macro = MACRO_T0;
          wr_addr = ADDR_PRODUCT + {3'd0, chain};
        end
      end

      // v = A(r, j) * scale, beta on the diagonal
      PASS_SCALE: begin
        row0 = {step[4:0], tile, 1'b0};
        row1 = {step[4:0], tile, 1'b1};
        if (step < pairs16) begin
          rd0m2_en = 1'b1;
          r0_m2macro = {2'b00, column_j[4], step[0]};
          rd0m2_addr = {step[4:1], column_j[3:0]};
          r1_m2macro = r0_m2macro;
          r0_m2bypass = 1'b1;
          r1_m2bypass = 1'b1;
          r0_hload = pivot_tile && step[4:0] == {4'd0, pivot_pair};
          r0_op = row0 > {4'd0, column_j};
          r1_op = row1 > {4'd0, column_j};
          r0_asel = 2'd1;
          r1_asel = 2'd1;
          r0_wdload = 1'b1;
          r1_wdload = 1'b1;
          r0_wdsel = (row0 > {4'd0, column_j}) ? 3'd0 : ((row0 == {4'd0, column_j}) ? 3'd2 : 3'd1);
          r1_wdsel = (row1 > {4'd0, column_j}) ? 3'd0 : 3'd2;
          if (row1 >= {4'd0, column_j}) begin
            wr_en = 1'b1;
            wr_macro = r0_m2macro;
            wr_addr = rd0m2_addr;
            wr_second = 2'd2;
          end
        end
        if (step == scale_length - 16'd1 && column_j != 5'd31) begin
          sx_en = 1'b1;
          sx_macro = MACRO_T0;
          sx_addr = ADDR_PRODUCT + {3'd0, column_j + 5'd1};
          sx_half = 1'b1;
          sx_coef = 1'b1;
        end
      end

      // A(r, k) -= c_k v(r) for the later columns
      // Every write lands nine cycles after its read, on the other row-pair parity, because each
      // sweep reads the pairs in order and has an even length.
      PASS_UPDATE: begin
        row0 = {sweep_p, tile, 1'b0};
        row1 = {sweep_p, tile, 1'b1};
        if (sweep_p < pairs[4:0] || pairs[5]) begin
          rd0m1_en = 1'b1;
          r0_m1macro = {2'b00, sweep_k[4], sweep_p[0]};
          rd0m1_addr = {sweep_p[4:1], sweep_k[3:0]};
          r1_m1macro = r0_m1macro;
          rd0m2_en = 1'b1;
          r0_m2macro = MACRO_T1;
          rd0m2_addr = ADDR_V + {3'd0, sweep_p};
          r1_m2macro = MACRO_T1;
          r0_m2bypass = 1'b1;
          r1_m2bypass = 1'b1;
          r0_m2one = row0 == {4'd0, column_j};
          r1_m2one = row1 == {4'd0, column_j};
          r0_hload = pivot_tile && sweep_p == {4'd0, pivot_pair};
          r0_hsrc = 1'b1;
          r0_op = row0 >= {4'd0, column_j};
          r1_op = row1 >= {4'd0, column_j};
          r0_asel = 2'd1;
          r1_asel = 2'd1;
          r0_aneg = 1'b1;
          r1_aneg = 1'b1;
          r0_csel = 2'd2;
          r1_csel = 2'd2;
          r0_wdload = 1'b1;
          r1_wdload = 1'b1;
          r0_wdsel = (row0 >= {4'd0, column_j}) ? 3'd0 : 3'd1;
          if (row1 >= {4'd0, column_j}) begin
            wr_en = 1'b1;
            wr_macro = r0_m1macro;
            wr_addr = rd0m1_addr;
          end
        end
        if (sweep_p == sweep_last && sweep_k != 5'd31) begin
          sx_en = 1'b1;
          sx_macro = MACRO_T0;
          sx_addr = ADDR_PRODUCT + {3'd0, sweep_k + 5'd1};
          sx_half = 1'b1;
          sx_coef = 1'b1;
        end
      end

      // column j of T, even rows on lane 0, odd rows on lane 1
      PASS_TFACTOR: begin
        if (tri_step[8:3] < tfactor_runs[5:0]) begin
          lane0_active = tf_l >= {tf_m[3:0], 1'b0};
          lane1_active = tf_l >= {tf_m[3:0], 1'b1};
          r0_op = 1'b1;
          r1_op = 1'b1;
          rd0m1_en = lane0_active;
          r0_m1macro = {3'b100, tf_word[0]};
          r1_m1macro = r0_m1macro;
          rd0m1_addr = tf_word[8:1];
          r0_m1half = 1'b0;
          r1_m1half = 1'b1;
          r0_m2macro = {3'b100, ~(lane0_active & tf_word[0])};
          r1_m2macro = r0_m2macro;
          if (tri_step[2:0] == 3'd0) begin
            rd0m2_en = 1'b1;
            rd0m2_addr = ADDR_PRODUCT + {3'd0, tf_l};
            r0_m2bypass = 1'b1;
            r1_m2bypass = 1'b1;
            r0_hload = 1'b1;
            r1_hload = 1'b1;
          end
          r0_m2half = 1'b0;
          r1_m2half = 1'b0;
          r0_csel = (tri_step[8:3] == 6'd0) ? 2'd0 : 2'd1;
          r1_csel = r0_csel;
          if (!lane0_active) begin
            r0_asel = 2'd3;
            r0_bsel = 2'd3;
          end
          if (!lane1_active) begin
            r1_asel = 2'd3;
            r1_bsel = 2'd3;
          end
        end else if (tri_step[8:3] == tfactor_runs[5:0]) begin
          r0_op = 1'b1;
          r1_op = 1'b1;
          r0_asel = 2'd2;
          r1_asel = 2'd2;
          r0_aneg = 1'b1;
          r1_aneg = 1'b1;
          r0_bsel = 2'd1;
          r1_bsel = 2'd1;
          r0_csel = 2'd0;
          r1_csel = 2'd0;
          r0_wdload = 1'b1;
          r1_wdload = 1'b1;
          row0 = {3'd0, tf_m, 1'b0};
          row1 = {3'd0, tf_m, 1'b1};
          r0_wdsel = (row0 < {4'd0, column_j}) ? 3'd0 : ((row0 == {4'd0, column_j}) ? 3'd3 : 3'd4);
          r1_wdsel = (row1 < {4'd0, column_j}) ? 3'd0 : ((row1 == {4'd0, column_j}) ? 3'd3 : 3'd4);
          if (tf_m[3:0] <= column_j[4:1]) begin
            wr_en = 1'b1;
            wr_macro = {3'b100, tf_word_j[0]};
            wr_addr = tf_word_j[8:1];
          end
        end
      end

      // W_t = V^T C, lane 0 rows i 0 to 15, lane 1 rows 16 to 31
      PASS_PHASE1: begin
        lane0_active = step < phase1_length;
        lane1_active = step >= 16'd8 && step < phase1_length + 16'd8;
        if (lane0_active) begin
          chain = {1'b0, red_group[0], red_x};
          row0 = {red_p, tile, red_e};
          r0_op = 1'b1;
          rd0m1_en = 1'b1;
          r0_m1macro = {3'b000, red_p[0]};
          rd0m1_addr = {red_p[4:1], red_group[0], red_x};
          r0_m1half = red_e;
          r0_m1one = row0 == {4'd0, chain};
          r0_m2half = red_e;
          r0_m2macro = {2'b01, buffer, red_p[0]};
          if (red_x == 3'd0 && !red_e) begin
            rd0m2_en = 1'b1;
            rd0m2_addr = {red_p[4:1], red_group[4:1]};
            r0_m2bypass = 1'b1;
            r0_hload = 1'b1;
          end
          r0_csel = (red_p == 5'd0 && !red_e) ? 2'd0 : 2'd1;
          if (row0 < {4'd0, chain}) begin
            r0_asel = 2'd3;
            r0_bsel = 2'd3;
          end
          if (red_p == last_pair && red_e) begin
            res_up = 1'b1;
            res_lane = 1'b0;
            res_kind = RX_W;
            res_idx = chain;
            res_aux = red_group[4:1];
          end
        end
        if (lane1_active) begin
          chain = {1'b1, red1_group[0], red_x};
          row1 = {red1_p, tile, red1_e};
          r1_op = 1'b1;
          rd1m1_en = 1'b1;
          r1_m1macro = {3'b001, red1_p[0]};
          rd1m1_addr = {red1_p[4:1], red1_group[0], red_x};
          r1_m1half = red1_e;
          r1_m1one = row1 == {4'd0, chain};
          r1_m2half = red1_e;
          r1_m2macro = {2'b01, buffer, red1_p[0]};
          if (red_x == 3'd0 && !red1_e) begin
            rd1m2_en = 1'b1;
            rd1m2_addr = {red1_p[4:1], red1_group[4:1]};
            r1_m2bypass = 1'b1;
            r1_hload = 1'b1;
          end
          r1_csel = (red1_p == 5'd0 && !red1_e) ? 2'd0 : 2'd1;
          if (row1 < {4'd0, chain}) begin
            r1_asel = 2'd3;
            r1_bsel = 2'd3;
          end
          if (red1_p == last_pair && red1_e) begin
            res_up = 1'b1;
            res_lane = 1'b1;
            res_kind = RX_W;
            res_idx = chain;
            res_aux = red1_group[4:1];
          end
        end
      end

      // W' = T^T W for the tile's own two columns
      // W is kept in both T macros, so its read always finds the macro that the T(l, i) read leaves free.
      PASS_PHASE2: begin
        if (tri_step == 10'd0) begin
          rd0m2_en = 1'b1;
          r0_m2macro = MACRO_T0;
          rd0m2_addr = ADDR_W;
          r0_hload = 1'b1;
        end else if (p2_slot[9:3] <= {2'b00, wide_group, 3'd7}) begin
          lane0_active = p2_l <= p2_i;
          r0_op = 1'b1;
          r1_op = 1'b1;
          rd0m1_en = lane0_active;
          r0_m1macro = {3'b100, p2_word[0]};
          r1_m1macro = r0_m1macro;
          rd0m1_addr = p2_word[8:1];
          r0_m1half = p2_l[0];
          r1_m1half = p2_l[0];
          r0_m2half = p2_l[0];
          r1_m2half = p2_l[0];
          r0_csel = (p2_l == 5'd0) ? 2'd0 : 2'd1;
          r1_csel = r0_csel;
          if (!lane0_active) begin
            r0_asel = 2'd3;
            r0_bsel = 2'd3;
            r1_asel = 2'd3;
            r1_bsel = 2'd3;
          end
          if (p2_x == 3'd0) begin
            swap = (p2_l <= {wide_group, 3'd0}) & p2_word0[0];
            rd1m2_en = 1'b1;
            r1_m2macro = {3'b100, ~swap};
            rd1m2_addr = ADDR_W + {3'd0, 1'b1, p2_l[4:1]};
            r1_m2bypass = 1'b1;
            r1_hload = 1'b1;
          end
          if (p2_x == 3'd7 && p2_l != {wide_group, 3'd7}) begin
            chain = p2_l + 5'd1;
            rd0m2_en = 1'b1;
            r0_m2macro = {3'b100, ~p2_word7[0]};
            rd0m2_addr = ADDR_W + {4'd0, chain[4:1]};
            r0_hload = 1'b1;
          end
          if (p2_l == {wide_group, 3'd7}) begin
            r0_wdload = 1'b1;
            r1_wdload = 1'b1;
            wr_en = 1'b1;
            wr_macro = MACRO_T0;
            wr_addr = ADDR_WPRIME + {3'd0, p2_i};
          end
        end
      end

      // C -= V W', lane 0 element 0, lane 1 element 1
      PASS_PHASE3: begin
        if (send_active && step[2:0] == 3'd0) begin
          sx_own = tile == send_c[3:1];
          sx_en = sx_own;
          sx_macro = MACRO_T0;
          sx_addr = ADDR_WPRIME + {3'd0, send_i};
          sx_half = send_c[0];
          sx_up = 1'b1;
          sx_tag = UP_SUM;
          sx_kind = RX_WPRIME;
        end
        if (step >= 16'd16 && p3_q <= {1'b0, last_group8}) begin
          chain = {p3_q[1:0], p3_x};
          row0 = {chain, tile, 1'b0};
          row1 = {chain, tile, 1'b1};
          lane0_active = chain <= last_pair && row0 >= {4'd0, p3_i};
          lane1_active = chain <= last_pair && row1 >= {4'd0, p3_i};
          r0_op = 1'b1;
          r1_op = 1'b1;
          rd0m2_en = chain <= last_pair;
          r0_m2macro = {2'b00, p3_i[4], chain[0]};
          r1_m2macro = r0_m2macro;
          rd0m2_addr = {chain[4:1], p3_i[3:0]};
          r0_m2bypass = 1'b1;
          r1_m2bypass = 1'b1;
          r0_m2one = row0 == {4'd0, p3_i};
          r1_m2one = row1 == {4'd0, p3_i};
          r0_asel = 2'd1;
          r1_asel = 2'd1;
          r0_aneg = 1'b1;
          r1_aneg = 1'b1;
          r0_m1macro = {2'b01, buffer, chain[0]};
          r1_m1macro = r0_m1macro;
          if (p3_i == 5'd0) begin
            rd0m1_en = chain <= last_pair;
            rd0m1_addr = {chain[4:1], p3_c};
            r0_csel = lane0_active ? 2'd2 : 2'd0;
            r1_csel = lane1_active ? 2'd2 : 2'd0;
          end else begin
            r0_csel = 2'd1;
            r1_csel = 2'd1;
          end
          if (!lane0_active) begin
            r0_asel = 2'd3;
            r0_bsel = 2'd3;
          end
          if (!lane1_active) begin
            r1_asel = 2'd3;
            r1_bsel = 2'd3;
          end
          if (p3_i == 5'd31 && chain <= last_pair) begin
            r0_wdload = 1'b1;
            r1_wdload = 1'b1;
            wr_en = 1'b1;
            wr_macro = r0_m1macro;
            wr_addr = {chain[4:1], p3_c};
          end
        end
      end

      default: begin
      end

    endcase
  end

  // pass sequencing
  wire [2:0]  groups8 = {1'b0, last_group8} + 3'd1;
  wire [15:0] phase3_length = {1'b0, groups8, 12'd0} + 16'd25;
  wire        send_last = send_q == last_group8 && send_c == 4'd15 && send_i == 5'd31;

  always @(posedge clk) begin
    if (!rst_n) begin
      pass <= PASS_IDLE;
      step <= 16'd0;
      column_j <= 5'd0;
      pairs <= 6'd2;
      buffer <= 1'b0;
      red_x <= 3'd0;
      red_e <= 1'b0;
      red_p <= 5'd0;
      red_group <= 6'd0;
      sweep_k <= 5'd0;
      sweep_p <= 5'd0;
      tri_group <= 1'b0;
      wide_group <= 2'd0;
      tri_step <= 10'd0;
      p3_x <= 3'd0;
      p3_i <= 5'd0;
      p3_c <= 4'd0;
      p3_q <= 3'd0;
      send_i <= 5'd0;
      send_c <= 4'd0;
      send_q <= 2'd0;
      send_active <= 1'b0;
    end else begin
      step <= step + 16'd1;

      if (pass == PASS_DOTS || pass == PASS_PHASE1) begin
        red_x <= red_x + 3'd1;
        if (red_x == 3'd7) begin
          red_e <= ~red_e;
          if (red_e) begin
            red_p <= (red_p == last_pair) ? 5'd0 : red_p + 5'd1;
            if (red_p == last_pair)
              red_group <= red_group + 6'd1;
          end
        end
      end else begin
        red_x <= 3'd0;
        red_e <= 1'b0;
        red_p <= 5'd0;
        red_group <= 6'd0;
      end

      case (pass)
        PASS_IDLE: begin
          step <= 16'd0;
          if (cmd_valid_q) begin
            pairs <= cmd_np_q;
            buffer <= cmd_buf_q;
            column_j <= 5'd0;
            pass <= cmd_op_q ? PASS_PHASE1 : PASS_PIVOT;
          end
        end

        PASS_PIVOT: begin
          if (step == pivot_length - 16'd1) begin
            pass <= PASS_DOTS;
            step <= 16'd0;
          end
        end

        PASS_DOTS: begin
          if (step == dots_length + 16'd15) begin
            pass <= PASS_LOOP;
            step <= 16'd0;
          end
        end

        PASS_LOOP: begin
          if (dn_valid_q && dn_tag_q == DN_SCALE) begin
            pass <= PASS_REFLECT;
            step <= 16'd0;
          end
        end

        PASS_REFLECT: begin
          if (step == reflect_length - 16'd1) begin
            pass <= PASS_SCALE;
            step <= 16'd0;
          end
        end

        PASS_SCALE: begin
          if (step == scale_length - 16'd1) begin
            pass <= (column_j == 5'd31) ? PASS_TFACTOR : PASS_UPDATE;
            step <= 16'd0;
            sweep_k <= column_j + 5'd1;
            sweep_p <= 5'd0;
            tri_group <= 1'b0;
            tri_step <= 10'd0;
          end
        end

        PASS_UPDATE: begin
          sweep_p <= sweep_p + 5'd1;
          if (sweep_p == sweep_last) begin
            sweep_p <= 5'd0;
            sweep_k <= sweep_k + 5'd1;
            if (sweep_k == 5'd31) begin
              pass <= PASS_TFACTOR;
              step <= 16'd0;
              tri_group <= 1'b0;
              tri_step <= 10'd0;
            end
          end
        end

        PASS_TFACTOR: begin
          tri_step <= tri_step + 10'd1;
          if (tri_step == {1'b0, tfactor_length} - 10'd1) begin
            tri_step <= 10'd0;
            step <= 16'd0;
            if (!tri_group && column_j[4]) begin
              tri_group <= 1'b1;
            end else if (column_j == 5'd31) begin
              pass <= PASS_IDLE;
            end else begin
              tri_group <= 1'b0;
              column_j <= column_j + 5'd1;
              pass <= PASS_PIVOT;
            end
          end
        end

        PASS_PHASE1: begin
          if (step == phase1_length + 16'd31) begin
            pass <= PASS_PHASE2;
            step <= 16'd0;
            wide_group <= 2'd0;
            tri_step <= 10'd0;
          end
        end

        PASS_PHASE2: begin
          tri_step <= tri_step + 10'd1;
          if (tri_step == phase2_length - 10'd1) begin
            tri_step <= 10'd0;
            step <= 16'd0;
            wide_group <= wide_group + 2'd1;
            if (wide_group == 2'd3) begin
              pass <= PASS_PHASE3;
              p3_x <= 3'd0;
              p3_i <= 5'd0;
              p3_c <= 4'd0;
              p3_q <= 3'd0;
              send_i <= 5'd0;
              send_c <= 4'd0;
              send_q <= 2'd0;
              send_active <= 1'b1;
            end
          end
        end

        PASS_PHASE3: begin
          if (send_active && step[2:0] == 3'd0) begin
            send_i <= send_i + 5'd1;
            if (send_i == 5'd31) begin
              send_c <= send_c + 4'd1;
              if (send_c == 4'd15)
                send_q <= send_q + 2'd1;
            end
            if (send_last)
              send_active <= 1'b0;
          end
          if (step >= 16'd16) begin
            p3_x <= p3_x + 3'd1;
            if (p3_x == 3'd7) begin
              p3_i <= p3_i + 5'd1;
              if (p3_i == 5'd31) begin
                p3_c <= p3_c + 4'd1;
                if (p3_c == 4'd15)
                  p3_q <= p3_q + 3'd1;
              end
            end
          end
          if (step == phase3_length - 16'd1) begin
            pass <= PASS_IDLE;
            step <= 16'd0;
          end
        end

        default: begin
          pass <= PASS_IDLE;
        end
      endcase
    end
  end

  // load stage
  reg        l0_op;
  reg  [1:0] l0_asel;
  reg        l0_aneg;
  reg  [1:0] l0_bsel;
  reg  [1:0] l0_csel;
  reg        l0_m1half;
  reg        l0_m1raw;
  reg        l0_m1one;
  reg  [3:0] l0_m1macro;
  reg        l0_m2half;
  reg        l0_m2raw;
  reg        l0_m2one;
  reg        l0_m2bypass;
  reg  [3:0] l0_m2macro;
  reg        l0_hload;
  reg        l0_hsrc;
  reg        l1_op;
  reg  [1:0] l1_asel;
  reg        l1_aneg;
  reg  [1:0] l1_bsel;
  reg  [1:0] l1_csel;
  reg        l1_m1half;
  reg        l1_m1raw;
  reg        l1_m1one;
  reg  [3:0] l1_m1macro;
  reg        l1_m2half;
  reg        l1_m2raw;
  reg        l1_m2one;
  reg        l1_m2bypass;
  reg  [3:0] l1_m2macro;
  reg        l1_hload;
  reg        l1_hsrc;
  reg  [3:0] l_sxmacro;
  reg        l_sxhalf;
  reg        l_sxup;
  reg        l_sxown;
  reg  [1:0] l_sxtag;
  reg  [1:0] l_sxkind;
  reg  [4:0] l_sxidx;
  reg        l_sxcoef;
  reg        l_copy;
  reg  [4:0] l_copypair;
  reg  [1:0] l_zerocheck;
  reg        l_sigma;
  reg        l_pivotstart;
  reg        l1_m1same;
  reg        l1_m2same;

  always @(posedge clk) begin
    if (!rst_n) begin
      l0_op <= 1'b0;
      l0_hload <= 1'b0;
      l1_op <= 1'b0;
      l1_hload <= 1'b0;
      l_sxup <= 1'b0;
      l_sxcoef <= 1'b0;
      l_copy <= 1'b0;
      l_zerocheck <= 2'b00;
      l_sigma <= 1'b0;
      l_pivotstart <= 1'b0;
    end else begin
      l0_op <= r0_op;
      l0_hload <= r0_hload;
      l1_op <= r1_op;
      l1_hload <= r1_hload;
      l_sxup <= sx_up;
      l_sxcoef <= sx_coef;
      l_copy <= copy_en;
      l_zerocheck <= zero_check;
      l_sigma <= sigma_send;
      l_pivotstart <= pass == PASS_PIVOT && step == 16'd0;
    end
  end

  always @(posedge clk) begin
    l0_asel <= r0_asel;
    l0_aneg <= r0_aneg;
    l0_bsel <= r0_bsel;
    l0_csel <= r0_csel;
    l0_m1half <= r0_m1half;
    l0_m1raw <= r0_m1raw;
    l0_m1one <= r0_m1one;
    l0_m1macro <= r0_m1macro;
    l0_m2half <= r0_m2half;
    l0_m2raw <= r0_m2raw;
    l0_m2one <= r0_m2one;
    l0_m2bypass <= r0_m2bypass;
    l0_m2macro <= r0_m2macro;
    l0_hsrc <= r0_hsrc;
    l1_asel <= r1_asel;
    l1_aneg <= r1_aneg;
    l1_bsel <= r1_bsel;
    l1_csel <= r1_csel;
    l1_m1half <= r1_m1half;
    l1_m1raw <= r1_m1raw;
    l1_m1one <= r1_m1one;
    l1_m1macro <= r1_m1macro;
    l1_m2half <= r1_m2half;
    l1_m2raw <= r1_m2raw;
    l1_m2one <= r1_m2one;
    l1_m2bypass <= r1_m2bypass;
    l1_m2macro <= r1_m2macro;
    l1_hsrc <= r1_hsrc;
    l1_m1same <= pass != PASS_DOTS && pass != PASS_PHASE1;
    l1_m2same <= pass == PASS_SCALE || pass == PASS_UPDATE || pass == PASS_TFACTOR || pass == PASS_PHASE3;
    l_sxmacro <= sx_macro;
    l_sxhalf <= sx_half;
    l_sxown <= sx_own;
    l_sxtag <= sx_tag;
    l_sxkind <= sx_kind;
    l_sxidx <= sx_idx;
    l_copypair <= step[4:0] - 5'd14;
  end

  reg        copy_q;
  reg  [4:0] copy_pair_q;

  always @(posedge clk) begin
    if (!rst_n)
      copy_q <= 1'b0;
    else
      copy_q <= l_copy;
  end

  always @(posedge clk) begin
    copy_pair_q <= l_copypair;
  end

  // result, write-data and write stages
  reg  [6:0]  yp_valid;
  reg  [6:0]  yp_sigma;
  reg  [83:0] yp_info;
  reg  [7:0]  dp_load0;
  reg  [7:0]  dp_load1;
  reg  [23:0] dp_sel0;
  reg  [23:0] dp_sel1;
  reg  [8:0]  wp_valid;
  reg  [125:0] wp_info;

  always @(posedge clk) begin
    if (!rst_n) begin
      yp_valid <= 7'd0;
      yp_sigma <= 7'd0;
      dp_load0 <= 8'd0;
      dp_load1 <= 8'd0;
      wp_valid <= 9'd0;
    end else begin
      yp_valid <= {yp_valid[5:0], res_up};
      yp_sigma <= {yp_sigma[5:0], res_sigma};
      dp_load0 <= {dp_load0[6:0], r0_wdload};
      dp_load1 <= {dp_load1[6:0], r1_wdload};
      wp_valid <= {wp_valid[7:0], wr_en};
    end
  end

  always @(posedge clk) begin
    yp_info <= {yp_info[71:0], res_lane, res_kind, res_idx, res_aux};
    dp_sel0 <= {dp_sel0[20:0], r0_wdsel};
    dp_sel1 <= {dp_sel1[20:0], r1_wdsel};
    wp_info <= {wp_info[111:0], wr_macro, wr_addr, wr_second};
  end

  wire        y_up = yp_valid[6];
  wire        y_sigma = yp_sigma[6];
  wire        y_lane = yp_info[83];
  wire [1:0]  y_kind = yp_info[82:81];
  wire [4:0]  y_idx = yp_info[80:76];
  wire [3:0]  y_aux = yp_info[75:72];
  wire        d_load0 = dp_load0[7];
  wire        d_load1 = dp_load1[7];
  wire [2:0]  d_sel0 = dp_sel0[23:21];
  wire [2:0]  d_sel1 = dp_sel1[23:21];
  wire        w_en = wp_valid[8];
  wire [3:0]  w_macro = wp_info[125:122];
  wire [7:0]  w_addr = wp_info[121:114];
  wire [1:0]  w_second = wp_info[113:112];

  // memories
  wire [639:0] mem_rdata;
  reg  [9:0]   mem_ce;
  reg  [9:0]   mem_we;
  reg  [79:0]  mem_addr;
  reg  [639:0] mem_wdata;

  // read data selection, AND-OR over the macros each reader can address
  function [63:0] pick;
    input [639:0] words;
    input [9:0]   hot;
    integer i;
    begin
      pick = 64'd0;
      for (i = 0; i < 10; i = i + 1)
        pick = pick | (words[64 * i +: 64] & {64{hot[i]}});
    end
  endfunction

  wire [9:0]  l0_m1hot = 10'd1 << l0_m1macro;
  wire [9:0]  l0_m2hot = 10'd1 << l0_m2macro;
  wire [9:0]  l1_m1hot = (10'd1 << l1_m1macro) & 10'b00_0000_1100;
  wire [9:0]  l1_m2hot = (10'd1 << l1_m2macro) & 10'b11_1111_0000;
  wire [9:0]  sx_hot = (10'd1 << l_sxmacro) & 10'b01_0000_1111;
  wire [63:0] m1_word0 = pick(mem_rdata, l0_m1hot);
  wire [63:0] m2_word0 = pick(mem_rdata, l0_m2hot);
  wire [63:0] m1_word1 = l1_m1same ? m1_word0 : pick(mem_rdata, l1_m1hot);
  wire [63:0] m2_word1 = l1_m2same ? m2_word0 : pick(mem_rdata, l1_m2hot);
  wire [63:0] sx_word = pick(mem_rdata, sx_hot);

  // lanes
  reg  [33:0] coef;
  reg  [33:0] tau;
  reg  [31:0] beta32;
  wire [31:0] tau32;
  wire [33:0] y0;
  wire [33:0] y1;
  wire [31:0] wd0;
  wire [31:0] wd1;
  wire [63:0] hold0;
  wire        overflow0;
  wire        overflow1;
  wire        nan0;
  wire        nan1;
  wire        tau_overflow;
  wire        tau_flush;

  fp_to32 u_tau32 (
    .x        (tau),
    .y        (tau32),
    .overflow (tau_overflow),
    .flush    (tau_flush)
  );

  tile_lane u_lane0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .op_valid  (l0_op),
    .a_sel     (l0_asel),
    .a_neg     (l0_aneg),
    .b_sel     (l0_bsel),
    .c_sel     (l0_csel),
    .m1_half   (l0_m1half),
    .m1_raw    (l0_m1raw),
    .m1_one    (l0_m1one),
    .m2_half   (l0_m2half),
    .m2_raw    (l0_m2raw),
    .m2_one    (l0_m2one),
    .m2_bypass (l0_m2bypass),
    .hold_load (l0_hload),
    .hold_src  (l0_hsrc),
    .m1_word   (m1_word0),
    .m2_word   (m2_word0),
    .coef      (coef),
    .tau       (tau),
    .wd_other  (wd1),
    .wd_load   (d_load0),
    .wd_sel    (d_sel0),
    .beta      (beta32),
    .tau32     (tau32),
    .y         (y0),
    .wd        (wd0),
    .hold      (hold0),
    .overflow  (overflow0),
    .nan       (nan0)
  );

  tile_lane u_lane1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .op_valid  (l1_op),
    .a_sel     (l1_asel),
    .a_neg     (l1_aneg),
    .b_sel     (l1_bsel),
    .c_sel     (l1_csel),
    .m1_half   (l1_m1half),
    .m1_raw    (l1_m1raw),
    .m1_one    (l1_m1one),
    .m2_half   (l1_m2half),
    .m2_raw    (l1_m2raw),
    .m2_one    (l1_m2one),
    .m2_bypass (l1_m2bypass),
    .hold_load (l1_hload),
    .hold_src  (l1_hsrc),
    .m1_word   (m1_word1),
    .m2_word   (m2_word1),
    .coef      (coef),
    .tau       (tau),
    .wd_other  (wd0),
    .wd_load   (d_load1),
    .wd_sel    (d_sel1),
    .beta      (beta32),
    .tau32     (tau32),
    .y         (y1),
    .wd        (wd1),
    .hold      (),
    .overflow  (overflow1),
    .nan       (nan1)
  );

  // star port
  wire [31:0] sx_elem = l_sxhalf ? sx_word[63:32] : sx_word[31:0];
  wire [33:0] sx_value;
  wire [31:0] dn_value32;
  wire        dn_overflow;
  wire        dn_flush;

  fp_from32 u_sx_from32 (
    .x (sx_elem),
    .y (sx_value)
  );

  fp_to32 u_dn_to32 (
    .x        (dn_data_q),
    .y        (dn_value32),
    .overflow (dn_overflow),
    .flush    (dn_flush)
  );

  reg         up_valid_q;
  reg  [1:0]  up_tag_q;
  reg         up_zero_q;
  reg  [33:0] up_data_q;
  reg  [14:0] rx_valid;
  reg  [164:0] rx_info;
  reg         zero_flag;
  reg         loop_open;
  reg  [33:0] sigma;
  reg  [31:0] w_half;

  always @(posedge clk) begin
    if (!rst_n) begin
      up_valid_q <= 1'b0;
      up_tag_q <= UP_SUM;
      up_zero_q <= 1'b0;
      rx_valid <= 15'd0;
      zero_flag <= 1'b1;
      loop_open <= 1'b0;
    end else begin
      up_valid_q <= l_sxup | y_up | l_sigma;
      up_zero_q <= l_sigma & zero_flag;
      if (l_sxup)
        up_tag_q <= l_sxtag;
      else if (l_sigma)
        up_tag_q <= UP_SIGMA;
      else
        up_tag_q <= UP_SUM;
      rx_valid <= {rx_valid[13:0], l_sxup | y_up};
      if (l_pivotstart)
        zero_flag <= 1'b1;
      else if ((l_zerocheck[0] && m2_word0[30:23] != 8'd0) || (l_zerocheck[1] && m2_word0[62:55] != 8'd0))
        zero_flag <= 1'b0;
      if (up_valid_q && up_tag_q == UP_SIGMA)
        loop_open <= 1'b1;
      else if (dn_valid_q && dn_tag_q == DN_SCALE)
        loop_open <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (l_sxup)
      up_data_q <= l_sxown ? sx_value : NEG_ZERO;
    else if (l_sigma)
      up_data_q <= sigma;
    else if (y_up)
      up_data_q <= y_lane ? y1 : y0;
    if (l_sxup)
      rx_info <= {rx_info[153:0], l_sxkind, l_sxidx, 4'd0};
    else
      rx_info <= {rx_info[153:0], y_kind, y_idx, y_aux};
  end

  wire        rx_now = rx_valid[14];
  wire [1:0]  rx_kind = rx_info[164:163];
  wire [4:0]  rx_idx = rx_info[162:158];
  wire [3:0]  rx_aux = rx_info[157:154];
  wire        rx_owner = rx_aux[3:1] == tile;
  wire        rx_pivot = rx_now && rx_kind == RX_PIVOT;
  wire        rx_dot = rx_now && rx_kind == RX_DOT;
  wire        rx_w_low = rx_now && rx_kind == RX_W && rx_owner && !rx_idx[0];
  wire        rx_w_pair = rx_now && rx_kind == RX_W && rx_owner && rx_idx[0];
  wire        rx_wprime = rx_now && rx_kind == RX_WPRIME;
  wire        dn_beta = dn_valid_q && dn_tag_q == DN_BETA;
  wire        dn_tau = dn_valid_q && dn_tag_q == DN_TAU;
  wire        dn_scale = dn_valid_q && dn_tag_q == DN_SCALE;

  wire sigma_clk;
  wire w_half_clk;
  wire coef_clk;
  wire norm_clk;

  clock_gate u_sigma_gate (
    .clk     (clk),
    .enable  (y_sigma),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (sigma_clk)
  );

  clock_gate u_w_half_gate (
    .clk     (clk),
    .enable  (rx_w_low),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (w_half_clk)
  );

  clock_gate u_coef_gate (
    .clk     (clk),
    .enable  (dn_scale | rx_wprime | l_sxcoef),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (coef_clk)
  );

  clock_gate u_norm_gate (
    .clk     (clk),
    .enable  (dn_beta | dn_tau),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (norm_clk)
  );

  always @(posedge sigma_clk) begin
    sigma <= y_lane ? y1 : y0;
  end

  always @(posedge w_half_clk) begin
    w_half <= dn_value32;
  end

  always @(posedge coef_clk) begin
    coef <= l_sxcoef ? sx_value : dn_data_q;
  end

  always @(posedge norm_clk) begin
    if (dn_beta)
      beta32 <= dn_value32;
    if (dn_tau)
      tau <= dn_data_q;
  end

  assign up_valid = up_valid_q;
  assign up_tag = up_tag_q;
  assign up_zero = up_zero_q;
  assign up_data = up_data_q;
  assign status_loop = loop_open;

  // stream words
  wire [3:0] din_macro = (din_sel_q == 2'd0) ? {2'b00, din_col_q[4], din_pair_q[0]} : {2'b01, din_sel_q[0], din_pair_q[0]};
  wire [7:0] din_addr = {din_pair_q[4:1], din_col_q[3:0]};
  wire [8:0] dout_base;
  wire [3:0] dout_row_word = {dout_pair_q[0], tile};
  wire [8:0] dout_word = dout_base + {5'd0, dout_row_word};
  wire       dout_t_empty = dout_row_word > dout_col_q[4:1];
  wire       dout_t_high = {dout_row_word, 1'b1} > dout_col_q;
  reg  [3:0] dout_macro;
  reg  [7:0] dout_addr;
  reg        dout_read;

  tile_base u_base_dout (
    .column (dout_col_q),
    .word   (dout_base)
  );

  always @(*) begin
    dout_read = dout_req_q;
    case (dout_sel_q)
      2'd0: begin
        dout_macro = {2'b00, dout_col_q[4], dout_pair_q[0]};
        dout_addr = {dout_pair_q[4:1], dout_col_q[3:0]};
      end
      2'd1: begin
        dout_macro = {3'b100, dout_word[0]};
        dout_addr = dout_word[8:1];
        dout_read = dout_req_q & ~dout_t_empty;
      end
      default: begin
        dout_macro = {2'b01, dout_sel_q[0], dout_pair_q[0]};
        dout_addr = {dout_pair_q[4:1], dout_col_q[3:0]};
      end
    endcase
  end

  reg        dout_pending;
  reg        dout_valid_q;
  reg  [3:0] dout_macro_q;
  reg  [1:0] dout_keep;
  reg  [63:0] dout_data_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      dout_pending <= 1'b0;
      dout_valid_q <= 1'b0;
    end else begin
      dout_pending <= dout_req_q;
      dout_valid_q <= dout_pending;
    end
  end

  always @(posedge clk) begin
    dout_macro_q <= dout_macro;
    if (dout_sel_q == 2'd1)
      dout_keep <= {~dout_t_empty & ~dout_t_high, ~dout_t_empty};
    else
      dout_keep <= 2'b11;
    if (dout_pending)
      dout_data_q <= pick(mem_rdata, 10'd1 << dout_macro_q) & {{32{dout_keep[1]}}, {32{dout_keep[0]}}};
  end

  assign dout_valid = dout_valid_q;
  assign dout_data = dout_data_q;

  // memory ports
  wire [7:0]  second_addr = (w_second == 2'd2) ? ADDR_V + {3'd0, w_addr[7:4], w_macro[0]} : w_addr;
  wire [7:0]  rx_addr = rx_pivot ? ADDR_PIVOT + {3'd0, rx_idx} : (rx_dot ? ADDR_DOT + {3'd0, rx_idx} : ADDR_W + {3'd0, rx_aux[0], rx_idx[4:1]});
  wire [63:0] rx_data = rx_w_pair ? {dn_value32, w_half} : {30'd0, dn_data_q};
  wire [1:0]  rx_write = {rx_dot | rx_w_pair, rx_pivot | rx_w_pair};
  wire [63:0] seq_data = {wd1, wd0};
  integer n;

  always @(*) begin
    for (n = 0; n < 10; n = n + 1) begin
      mem_ce[n] = 1'b0;
      mem_we[n] = 1'b0;
      mem_addr[8 * n +: 8] = 8'd0;
      mem_wdata[64 * n +: 64] = seq_data;
      if (rd0m1_en && r0_m1macro == n) begin
        mem_ce[n] = 1'b1;
        mem_addr[8 * n +: 8] = rd0m1_addr;
      end
      if (rd0m2_en && r0_m2macro == n) begin
        mem_ce[n] = 1'b1;
        mem_addr[8 * n +: 8] = rd0m2_addr;
      end
      if (rd1m1_en && r1_m1macro == n) begin
        mem_ce[n] = 1'b1;
        mem_addr[8 * n +: 8] = rd1m1_addr;
      end
      if (rd1m2_en && r1_m2macro == n) begin
        mem_ce[n] = 1'b1;
        mem_addr[8 * n +: 8] = rd1m2_addr;
      end
      if (sx_en && sx_macro == n) begin
        mem_ce[n] = 1'b1;
        mem_addr[8 * n +: 8] = sx_addr;
      end
      if (dout_read && dout_macro == n) begin
        mem_ce[n] = 1'b1;
        mem_addr[8 * n +: 8] = dout_addr;
      end
      if (w_en && w_macro == n) begin
        mem_ce[n] = 1'b1;
        mem_we[n] = 1'b1;
        mem_addr[8 * n +: 8] = w_addr;
      end
      if (w_en && w_second != 2'd0 && n == MACRO_T1) begin
        mem_ce[n] = 1'b1;
        mem_we[n] = 1'b1;
        mem_addr[8 * n +: 8] = second_addr;
      end
      if (copy_q && n == MACRO_T0) begin
        mem_ce[n] = 1'b1;
        mem_we[n] = 1'b1;
        mem_addr[8 * n +: 8] = ADDR_COLUMN + {3'd0, copy_pair_q};
        mem_wdata[64 * n +: 64] = hold0;
      end
      if ((n == 8 && rx_write[0]) || (n == 9 && rx_write[1])) begin
        mem_ce[n] = 1'b1;
        mem_we[n] = 1'b1;
        mem_addr[8 * n +: 8] = rx_addr;
        mem_wdata[64 * n +: 64] = rx_data;
      end
      if (din_valid_q && din_macro == n) begin
        mem_ce[n] = 1'b1;
        mem_we[n] = 1'b1;
        mem_addr[8 * n +: 8] = din_addr;
        mem_wdata[64 * n +: 64] = din_data_q;
      end
    end
  end

  sram_256x64 u_mem_p0 (
    .clk   (clk),
    .ce    (mem_ce[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[7:0]),
    .wdata (mem_wdata[63:0]),
    .rdata (mem_rdata[63:0])
  );

  sram_256x64 u_mem_p1 (
    .clk   (clk),
    .ce    (mem_ce[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[15:8]),
    .wdata (mem_wdata[127:64]),
    .rdata (mem_rdata[127:64])
  );

  sram_256x64 u_mem_p2 (
    .clk   (clk),
    .ce    (mem_ce[2]),
    .we    (mem_we[2]),
    .addr  (mem_addr[23:16]),
    .wdata (mem_wdata[191:128]),
    .rdata (mem_rdata[191:128])
  );

  sram_256x64 u_mem_p3 (
    .clk   (clk),
    .ce    (mem_ce[3]),
    .we    (mem_we[3]),
    .addr  (mem_addr[31:24]),
    .wdata (mem_wdata[255:192]),
    .rdata (mem_rdata[255:192])
  );

  sram_256x64 u_mem_c0 (
    .clk   (clk),
    .ce    (mem_ce[4]),
    .we    (mem_we[4]),
    .addr  (mem_addr[39:32]),
    .wdata (mem_wdata[319:256]),
    .rdata (mem_rdata[319:256])
  );

  sram_256x64 u_mem_c1 (
    .clk   (clk),
    .ce    (mem_ce[5]),
    .we    (mem_we[5]),
    .addr  (mem_addr[47:40]),
    .wdata (mem_wdata[383:320]),
    .rdata (mem_rdata[383:320])
  );

  sram_256x64 u_mem_c2 (
    .clk   (clk),
    .ce    (mem_ce[6]),
    .we    (mem_we[6]),
    .addr  (mem_addr[55:48]),
    .wdata (mem_wdata[447:384]),
    .rdata (mem_rdata[447:384])
  );

  sram_256x64 u_mem_c3 (
    .clk   (clk),
    .ce    (mem_ce[7]),
    .we    (mem_we[7]),
    .addr  (mem_addr[63:56]),
    .wdata (mem_wdata[511:448]),
    .rdata (mem_rdata[511:448])
  );

  sram_256x64 u_mem_t0 (
    .clk   (clk),
    .ce    (mem_ce[8]),
    .we    (mem_we[8]),
    .addr  (mem_addr[71:64]),
    .wdata (mem_wdata[575:512]),
    .rdata (mem_rdata[575:512])
  );

  sram_256x64 u_mem_t1 (
    .clk   (clk),
    .ce    (mem_ce[9]),
    .we    (mem_we[9]),
    .addr  (mem_addr[79:72]),
    .wdata (mem_wdata[639:576]),
    .rdata (mem_rdata[639:576])
  );

  // status
  reg status_busy_q;
  reg status_overflow_q;
  reg status_nan_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      status_busy_q <= 1'b0;
      status_overflow_q <= 1'b0;
      status_nan_q <= 1'b0;
    end else begin
      status_busy_q <= pass != PASS_IDLE;
      status_overflow_q <= overflow0 | overflow1 | ((rx_w_low | rx_w_pair) & dn_overflow);
      status_nan_q <= nan0 | nan1;
    end
  end

  assign status_busy = status_busy_q;
  assign status_overflow = status_overflow_q;
  assign status_nan = status_nan_q;

endmodule
