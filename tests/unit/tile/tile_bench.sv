`timescale 1ns/1ps
module tile_bench;

  int rows;
  bit trace;
  int pairs;
  int blocks;
  string dir;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic        cmd_valid = 1'b0;
  logic        cmd_op = 1'b0;
  logic        cmd_buf = 1'b0;
  logic [5:0]  cmd_np = 6'd2;
  logic        din_valid = 1'b0;
  logic [1:0]  din_sel = 2'd0;
  logic [4:0]  din_col = 5'd0;
  logic [4:0]  din_pair = 5'd0;
  logic [63:0] din_data [8];
  logic        dout_req = 1'b0;
  logic [1:0]  dout_sel = 2'd0;
  logic [4:0]  dout_col = 5'd0;
  logic [4:0]  dout_pair = 5'd0;
  logic        dn_valid;
  logic [1:0]  dn_tag;
  logic [33:0] dn_data;

  logic [7:0]  dout_valid;
  logic [63:0] dout_data [8];
  logic [7:0]  up_valid;
  logic [1:0]  up_tag [8];
  logic [7:0]  up_zero;
  logic [33:0] up_data [8];
  logic [7:0]  busy;
  logic [7:0]  loop_open;
  logic [7:0]  overflow;
  logic [7:0]  nan;
  logic [1:0]  scan_out [8];

  for (genvar t = 0; t < 8; t++) begin : g_tile
    qr_tile u_tile (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .scan_in         (2'b00),
      .scan_out        (scan_out[t]),
      .cmd_tile        (3'(t)),
      .cmd_valid       (cmd_valid),
      .cmd_op          (cmd_op),
      .cmd_buf         (cmd_buf),
      .cmd_np          (cmd_np),
      .din_valid       (din_valid),
      .din_sel         (din_sel),
      .din_col         (din_col),
      .din_pair        (din_pair),
      .din_data        (din_data[t]),
      .dout_req        (dout_req),
      .dout_sel        (dout_sel),
      .dout_col        (dout_col),
      .dout_pair       (dout_pair),
      .dout_valid      (dout_valid[t]),
      .dout_data       (dout_data[t]),
      .up_valid        (up_valid[t]),
      .up_tag          (up_tag[t]),
      .up_zero         (up_zero[t]),
      .up_data         (up_data[t]),
      .dn_valid        (dn_valid),
      .dn_tag          (dn_tag),
      .dn_data         (dn_data),
      .status_busy     (busy[t]),
      .status_loop     (loop_open[t]),
      .status_overflow (overflow[t]),
      .status_nan      (nan[t])
    );
  end

  // wide format arithmetic, as the reference model does it
  localparam logic [33:0] NEG_ZERO = 34'h2_0000_0000;
  localparam logic [33:0] ONE = {1'b0, 10'd511, 23'd0};
  localparam logic [33:0] CANON_NAN = {1'b0, 10'h3ff, 23'h400000};

  function automatic real to_real(logic [33:0] x);
    logic [63:0] bits;
    if (x[32:23] == 10'd0)
      return $bitstoreal({x[33], 63'd0});
    if (x[32:23] == 10'h3ff)
      return $bitstoreal({x[33], 11'h7ff, (x[22:0] != 0) ? 52'h8_0000_0000_0000 : 52'd0});
    bits = {x[33], 11'(x[32:23] + 11'd512), x[22:0], 29'd0};
    return $bitstoreal(bits);
  endfunction

  function automatic logic [33:0] fma(logic [33:0] a, logic [33:0] b, logic [33:0] c);
    real product;
    real total;
    real virt;
    real error;
    logic [63:0] bits;
    logic [52:0] mantissa;
    logic [24:0] keep;
    logic [28:0] dropped;
    int exponent;
    logic up;
    product = to_real(a) * to_real(b);
    total = product + to_real(c);
    virt = total - product;
    error = (product - (total - virt)) + (to_real(c) - virt);
    bits = $realtobits(total);
    if (bits[62:52] == 11'h7ff)
      return (bits[51:0] != 0) ? CANON_NAN : {bits[63], 10'h3ff, 23'd0};
    if (bits[62:52] == 11'd0)
      return {bits[63], 33'd0};
    mantissa = {1'b1, bits[51:0]};
    keep = {1'b0, mantissa[52:29]};
    dropped = mantissa[28:0];
    exponent = int'(bits[62:52]) - 1023;
    if (dropped > 29'h1000_0000)
      up = 1'b1;
    else if (dropped < 29'h1000_0000)
      up = 1'b0;
    else if (error != 0.0)
      up = (error < 0.0) == (bits[63] == 1'b1);
    else
      up = keep[0];
    keep = keep + 25'(up);
    if (keep[24]) begin
      keep = keep >> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 512)
      return {bits[63], 10'h3ff, 23'd0};
    if (exponent < -510)
      return {bits[63], 33'd0};
    return {bits[63], 10'(exponent + 511), keep[22:0]};
  endfunction

  function automatic logic [33:0] add(logic [33:0] a, logic [33:0] b);
    return fma(a, ONE, b);
  endfunction

  function automatic logic [33:0] mul(logic [33:0] a, logic [33:0] b);
    return fma(a, b, NEG_ZERO);
  endfunction

  function automatic logic [31:0] to32(logic [33:0] x);
    int e;
    if (x[32:23] == 10'h3ff)
      return (x[22:0] != 0) ? 32'h7fc00000 : {x[33], 8'hff, 23'd0};
    if (x[32:23] == 10'd0)
      return {x[33], 31'd0};
    e = int'(x[32:23]) - 384;
    if (e > 254)
      return {x[33], 8'hff, 23'd0};
    if (e < 1)
      return {x[33], 31'd0};
    return {x[33], 8'(e), x[22:0]};
  endfunction

  function automatic logic [33:0] from32(logic [31:0] x);
    if (x[30:23] == 8'd0)
      return {x[31], 33'd0};
    if (x[30:23] == 8'hff)
      return (x[22:0] != 0) ? CANON_NAN : {x[31], 10'h3ff, 23'd0};
    return {x[31], 10'(x[30:23] + 10'd384), x[22:0]};
  endfunction

  function automatic longint unsigned isqrt(longint unsigned v);
    longint unsigned r;
    r = 0;
    for (int bitpos = 31; bitpos >= 0; bitpos--) begin
      longint unsigned trial;
      trial = r | (64'd1 << bitpos);
      if (trial * trial <= v)
        r = trial;
    end
    return r;
  endfunction

  function automatic void rounding_step(longint unsigned y, output longint unsigned significand, output int e);
    int shift;
    longint unsigned remainder;
    longint unsigned half;
    if (y >= (64'd1 << 30)) begin
      shift = 7;
      e = 0;
    end else begin
      shift = 6;
      e = -1;
    end
    significand = y >> shift;
    remainder = y & ((64'd1 << shift) - 1);
    half = 64'd1 << (shift - 1);
    if (remainder > half || (remainder == half && significand[0]))
      significand = significand + 1;
    if (significand == (64'd1 << 24)) begin
      significand = significand >> 1;
      e = e + 1;
    end
  endfunction

  function automatic logic [33:0] pack(logic sign, int exponent, longint unsigned significand);
    if (exponent > 511)
      return {sign, 10'h3ff, 23'd0};
    if (exponent < -510)
      return {sign, 33'd0};
    return {sign, 10'(exponent + 511), significand[22:0]};
  endfunction

  function automatic logic [33:0] rsqrt(logic [33:0] s);
    int exponent;
    int half_exponent;
    int odd;
    longint unsigned x;
    longint unsigned y0;
    longint unsigned a1;
    longint unsigned b1;
    longint unsigned c1;
    longint unsigned y1;
    longint unsigned a2;
    longint unsigned b2;
    longint unsigned c2;
    longint unsigned y2;
    longint unsigned significand;
    int e;
    if (s[32:23] == 10'h3ff && s[22:0] != 0)
      return CANON_NAN;
    if (s[32:23] == 10'd0)
      return {1'b0, 10'h3ff, 23'd0};
    if (s[33])
      return CANON_NAN;
    if (s[32:23] == 10'h3ff)
      return 34'd0;
    exponent = int'(s[32:23]) - 511;
    half_exponent = exponent >>> 1;
    odd = exponent & 1;
    x = {40'd0, 1'b1, s[22:0]} << odd;
    y0 = (isqrt((64'd1 << 40) / (2 * (x >> 18) + 1)) + 1) >> 1;
    a1 = y0 * y0;
    b1 = (x * a1) >> 25;
    c1 = (64'd3 << 30) - b1;
    y1 = (y0 * c1) >> 17;
    a2 = (y1 * y1) >> 30;
    b2 = (x * a2) >> 23;
    c2 = (64'd3 << 30) - b2;
    y2 = (y1 * c2) >> 31;
    rounding_step(y2, significand, e);
    return pack(1'b0, e - half_exponent, significand);
  endfunction

  function automatic logic [33:0] recip(logic [33:0] t);
    int exponent;
    longint unsigned m;
    longint unsigned q0;
    longint unsigned b1;
    longint unsigned c1;
    longint unsigned q1;
    longint unsigned b2;
    longint unsigned c2;
    longint unsigned q2;
    longint unsigned significand;
    int e;
    if (t[32:23] == 10'h3ff && t[22:0] != 0)
      return CANON_NAN;
    if (t[32:23] == 10'd0)
      return {t[33], 10'h3ff, 23'd0};
    if (t[32:23] == 10'h3ff)
      return {t[33], 33'd0};
    exponent = int'(t[32:23]) - 511;
    m = {40'd0, 1'b1, t[22:0]};
    q0 = (((64'd1 << 24) / (2 * (m >> 17) + 1)) + 1) >> 1;
    b1 = (m * q0) >> 9;
    c1 = (64'd2 << 30) - b1;
    q1 = (q0 * c1) >> 16;
    b2 = (m * q1) >> 23;
    c2 = (64'd2 << 30) - b2;
    q2 = (q1 * c2) >> 30;
    rounding_step(q2, significand, e);
    return pack(t[33], e - exponent, significand);
  endfunction

  // star: tree of exact latency 14 and the norm unit
  logic [33:0] tree_data [13];
  logic        tree_valid [13];
  logic [33:0] alpha;
  logic [33:0] loop_beta;
  logic [33:0] loop_tau;
  logic [33:0] loop_scale;
  int          loop_timer = 0;
  longint      cycle = 0;
  int          errors = 0;
  logic        checking = 1'b0;
  int          loop_cycles = -1;
  int          loop_count = 0;

  function automatic logic [33:0] reduce();
    return add(add(add(up_data[0], up_data[1]), add(up_data[2], up_data[3])),
               add(add(up_data[4], up_data[5]), add(up_data[6], up_data[7])));
  endfunction

  always @(posedge clk) begin
    logic [33:0] sum;
    logic [33:0] s;
    logic [33:0] r;
    logic [33:0] norm;
    cycle <= cycle + 1;
    for (int k = 12; k > 0; k--) begin
      tree_data[k] <= tree_data[k - 1];
      tree_valid[k] <= tree_valid[k - 1];
    end
    tree_valid[0] <= 1'b0;
    if (loop_timer >= 50 && tree_valid[12]) begin
      $display("ERROR cycle %0d: a sum meets a loop result", cycle);
      errors++;
    end
    if (loop_timer != 0)
      loop_timer <= loop_timer + 1;
    if (loop_timer == 52)
      loop_timer <= 0;
    if (!checking) begin
    end else if (up_valid != 8'h00 && up_valid != 8'hff) begin
      $display("ERROR cycle %0d: tiles out of step, up_valid %b", cycle, up_valid);
      errors++;
    end
    if (checking && up_valid[0]) begin
      for (int t = 1; t < 8; t++)
        if (up_tag[t] != up_tag[0]) begin
          $display("ERROR cycle %0d: up tags differ", cycle);
          errors++;
        end
      sum = reduce();
      if (trace)
        $display("TRACE cycle %0d tag %0d sum %09h zero %b tile0 %09h", cycle, up_tag[0], sum, up_zero, up_data[0]);
      if (up_tag[0] == 2'd2) begin
        s = fma(alpha, alpha, sum);
        if (up_zero == 8'hff) begin
          loop_beta = alpha;
          loop_tau = 34'd0;
          loop_scale = 34'd0;
        end else begin
          r = rsqrt(s);
          loop_tau = fma({1'b0, alpha[32:0]}, r, ONE);
          norm = mul(s, r);
          loop_beta = alpha[33] ? norm : {~norm[33], norm[32:0]};
          loop_scale = mul(r, recip(loop_tau));
          if (alpha[33])
            loop_scale = {~loop_scale[33], loop_scale[32:0]};
        end
        loop_beta = from32(to32(loop_beta));
        loop_tau = from32(to32(loop_tau));
        loop_timer <= 1;
      end else begin
        if (up_tag[0] == 2'd1)
          alpha = sum;
        tree_data[0] <= sum;
        tree_valid[0] <= 1'b1;
      end
    end
  end

  always_comb begin
    dn_valid = 1'b0;
    dn_tag = 2'd0;
    dn_data = 34'd0;
    if (tree_valid[12]) begin
      dn_valid = 1'b1;
      dn_data = tree_data[12];
    end
    if (loop_timer >= 50 && loop_timer <= 52) begin
      dn_valid = 1'b1;
      dn_tag = 2'(loop_timer - 49);
      dn_data = (loop_timer == 50) ? loop_beta : ((loop_timer == 51) ? loop_tau : loop_scale);
    end
  end

  // column loop length as tile 0 shows it
  always @(posedge clk) begin
    if (!checking)
      loop_count <= 0;
    else if (loop_open[0])
      loop_count <= loop_count + 1;
    else if (loop_count != 0) begin
      if (loop_cycles >= 0 && loop_cycles != loop_count) begin
        $display("ERROR: column loop %0d cycles, earlier %0d", loop_count, loop_cycles);
        errors++;
      end
      loop_cycles <= loop_count;
      loop_count <= 0;
    end
    if (checking && (overflow != 0 || nan != 0))
      $display("NOTE cycle %0d: overflow %b nan %b", cycle, overflow, nan);
  end

  // stimulus
  logic [31:0] panel [512 * 32];
  logic [31:0] block [512 * 16 * 4];
  int fd;

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic write_words(input int sel, input int columns, input int first);
    for (int k = 0; k < columns; k++)
      for (int p = 0; p < pairs; p++) begin
        din_valid = 1'b1;
        din_sel = 2'(sel);
        din_col = 5'(k);
        din_pair = 5'(p);
        for (int t = 0; t < 8; t++) begin
          int r;
          r = 16 * p + 2 * t;
          if (sel == 0)
            din_data[t] = {panel[(r + 1) * 32 + k], panel[r * 32 + k]};
          else
            din_data[t] = {block[first + (r + 1) * 16 + k], block[first + r * 16 + k]};
        end
        tick();
      end
    din_valid = 1'b0;
    tick();
  endtask

  task automatic read_words(input int sel, input int columns, input int beats, input string name);
    int out;
    out = $fopen({dir, "/", name}, "w");
    for (int k = 0; k < columns; k++)
      for (int p = 0; p < beats; p++) begin
        dout_req = 1'b1;
        dout_sel = 2'(sel);
        dout_col = 5'(k);
        dout_pair = 5'(p);
        tick();
        dout_req = 1'b0;
        tick();
        tick();
        if (dout_valid != 8'hff) begin
          $display("ERROR: dout_valid %b two cycles after the request", dout_valid);
          errors++;
        end
        for (int t = 0; t < 8; t++)
          $fdisplay(out, "%0d %0d %0d %016h", k, p, t, dout_data[t]);
      end
    $fclose(out);
  endtask

  int busy_cycles;

  task automatic run(input int op, input int buffer, output longint length);
    longint command;
    cmd_valid = 1'b1;
    cmd_op = 1'(op);
    cmd_buf = 1'(buffer);
    cmd_np = 6'(pairs);
    command = cycle;
    tick();
    cmd_valid = 1'b0;
    busy_cycles = 0;
    while (busy[0] == 1'b0)
      tick();
    while (busy[0] == 1'b1) begin
      busy_cycles++;
      tick();
    end
    length = cycle - command;
  endtask

  initial begin
    longint panel_length;
    longint block_length;
    int abort_after;
    if (!$value$plusargs("rows=%d", rows))
      rows = 32;
    if (!$value$plusargs("blocks=%d", blocks))
      blocks = 1;
    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    pairs = rows / 16;
    trace = $test$plusargs("trace");
    $readmemh({dir, "/panel.hex"}, panel);
    $readmemh({dir, "/block.hex"}, block);
    for (int t = 0; t < 8; t++)
      din_data[t] = 64'd0;
    repeat (20) tick();
    rst_n = 1'b1;
    tick();
    checking = 1'b1;
    repeat (4) tick();

    if ($value$plusargs("abort=%d", abort_after)) begin
      write_words(0, 32, 0);
      cmd_valid = 1'b1;
      cmd_op = 1'b0;
      cmd_np = 6'(pairs);
      tick();
      cmd_valid = 1'b0;
      repeat (abort_after) tick();
      checking = 1'b0;
      rst_n = 1'b0;
      repeat (16) tick();
      rst_n = 1'b1;
      tick();
      checking = 1'b1;
      if (busy != 8'h00 || up_valid != 8'h00 || dout_valid != 8'h00) begin
        $display("ERROR: outputs active after the reset");
        errors++;
      end
    end

    write_words(0, 32, 0);
    run(0, 0, panel_length);
    read_words(0, 32, pairs, "panel_out.txt");
    read_words(1, 32, 2, "t_out.txt");
    $display("FIGURE panel_cycles %0d (command to busy low), busy high %0d", panel_length, busy_cycles);
    $display("FIGURE column_loop_cycles %0d", loop_cycles);

    // the other buffer drains block n - 1 and fills block n + 1 while block n runs
    write_words(2, 16, 0);
    for (int n = 0; n < blocks; n++) begin
      fork
        run(1, n & 1, block_length);
        begin
          if (n > 0)
            read_words(2 + ((n - 1) & 1), 16, pairs, $sformatf("block_out%0d.txt", n - 1));
          if (n + 1 < blocks)
            write_words(2 + ((n + 1) & 1), 16, (n + 1) * rows * 16);
        end
      join
      $display("FIGURE trailing_cycles %0d (command to busy low), busy high %0d", block_length, busy_cycles);
    end
    read_words(2 + ((blocks - 1) & 1), 16, pairs, $sformatf("block_out%0d.txt", blocks - 1));
    $display("bench errors %0d", errors);
    $finish;
  end

endmodule
