`timescale 1ns / 1ps

module arith_tb;

  reg clk = 1'b0;
  integer cycle = 0;
  integer seed = 1;
  integer reset_at = 20011;
  reg [1023:0] directory;
  reg [1279:0] path;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // core reset at the start and once in mid traffic, each 3 cycles long
  wire rst_n = !(cycle < 4 || (cycle >= reset_at && cycle < reset_at + 3));
  wire reset_ending = cycle == 4 || cycle == reset_at + 3;

  // fma
  reg         fma_valid = 1'b0;
  reg  [33:0] fma_a = 34'd0;
  reg  [33:0] fma_b = 34'd0;
  reg  [33:0] fma_c = 34'd0;
  wire        fma_out_valid;
  wire [33:0] fma_y;
  wire        fma_overflow;
  wire        fma_nan;
  reg  [35:0] fma_expect [0:31];
  reg  [4:0] fma_shadow;
  integer     fma_file;
  integer     fma_head = 0;
  integer     fma_tail = 0;
  integer     fma_issued = 0;
  integer     fma_checked = 0;
  integer     fma_dropped = 0;
  integer     fma_errors = 0;
  reg         fma_done = 1'b0;
  reg  [33:0] fma_read [0:3];
  reg  [3:0]  fma_read_flags;
  integer     fma_status;

  fp_fma fma_unit (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(fma_valid),
    .a(fma_a),
    .b(fma_b),
    .c(fma_c),
    .out_valid(fma_out_valid),
    .y(fma_y),
    .overflow(fma_overflow),
    .nan(fma_nan)
  );

  always @(posedge clk) begin
    if (!rst_n)
      fma_shadow <= 5'd0;
    else
      fma_shadow <= {fma_shadow[3:0], fma_valid};
  end

  always @(negedge clk) begin
    if (fma_out_valid !== fma_shadow[4]) begin
      fma_errors = fma_errors + 1;
      $display("MISS fma cycle %0d: out_valid %b, expected %b", cycle, fma_out_valid, fma_shadow[4]);
    end
    if (fma_out_valid === 1'b1 && fma_tail < fma_head) begin
      if ({fma_overflow, fma_nan, fma_y} !== fma_expect[fma_tail % 32]) begin
        fma_errors = fma_errors + 1;
        if (fma_errors <= 10)
          $display("MISS fma vector %0d: got %h, expected %h", fma_tail, {fma_overflow, fma_nan, fma_y}, fma_expect[fma_tail % 32]);
      end
      fma_checked = fma_checked + 1;
      fma_tail = fma_tail + 1;
    end
    if (!rst_n) begin
      fma_dropped = fma_dropped + fma_head - fma_tail;
      fma_tail = fma_head;
      fma_valid = 1'b0;
    end else if (!fma_done && (reset_ending || ($random(seed) & 7) != 0)) begin
      fma_status = $fscanf(fma_file, "%h %h %h %h %h\n", fma_read[0], fma_read[1], fma_read[2], fma_read[3], fma_read_flags);
      if (fma_status == 5) begin
        fma_a = fma_read[0];
        fma_b = fma_read[1];
        fma_c = fma_read[2];
        fma_expect[fma_head % 32] = {fma_read_flags[1:0], fma_read[3]};
        fma_head = fma_head + 1;
        fma_issued = fma_issued + 1;
        fma_valid = 1'b1;
      end else begin
        fma_done = 1'b1;
        fma_valid = 1'b0;
      end
    end else
      fma_valid = 1'b0;
  end

  // add
  reg         add_valid = 1'b0;
  reg  [33:0] add_a = 34'd0;
  reg  [33:0] add_b = 34'd0;
  wire        add_out_valid;
  wire [33:0] add_y;
  wire        add_overflow;
  wire        add_nan;
  reg  [35:0] add_expect [0:31];
  reg  [2:0] add_shadow;
  integer     add_file;
  integer     add_head = 0;
  integer     add_tail = 0;
  integer     add_issued = 0;
  integer     add_checked = 0;
  integer     add_dropped = 0;
  integer     add_errors = 0;
  reg         add_done = 1'b0;
  reg  [33:0] add_read [0:3];
  reg  [3:0]  add_read_flags;
  integer     add_status;

  fp_add add_unit (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(add_valid),
    .a(add_a),
    .b(add_b),
    .out_valid(add_out_valid),
    .y(add_y),
    .overflow(add_overflow),
    .nan(add_nan)
  );

  always @(posedge clk) begin
    if (!rst_n)
      add_shadow <= 3'd0;
    else
      add_shadow <= {add_shadow[1:0], add_valid};
  end

  always @(negedge clk) begin
    if (add_out_valid !== add_shadow[2]) begin
      add_errors = add_errors + 1;
      $display("MISS add cycle %0d: out_valid %b, expected %b", cycle, add_out_valid, add_shadow[2]);
    end
    if (add_out_valid === 1'b1 && add_tail < add_head) begin
      if ({add_overflow, add_nan, add_y} !== add_expect[add_tail % 32]) begin
        add_errors = add_errors + 1;
        if (add_errors <= 10)
          $display("MISS add vector %0d: got %h, expected %h", add_tail, {add_overflow, add_nan, add_y}, add_expect[add_tail % 32]);
      end
      add_checked = add_checked + 1;
      add_tail = add_tail + 1;
    end
    if (!rst_n) begin
      add_dropped = add_dropped + add_head - add_tail;
      add_tail = add_head;
      add_valid = 1'b0;
    end else if (!add_done && (reset_ending || ($random(seed) & 7) != 0)) begin
      add_status = $fscanf(add_file, "%h %h %h %h\n", add_read[0], add_read[1], add_read[2], add_read_flags);
      if (add_status == 4) begin
        add_a = add_read[0];
        add_b = add_read[1];
        add_expect[add_head % 32] = {add_read_flags[1:0], add_read[2]};
        add_head = add_head + 1;
        add_issued = add_issued + 1;
        add_valid = 1'b1;
      end else begin
        add_done = 1'b1;
        add_valid = 1'b0;
      end
    end else
      add_valid = 1'b0;
  end

  // rsqrt
  reg         rsqrt_valid = 1'b0;
  reg         rsqrt_accept = 1'b0;
  integer     rsqrt_spacing = 0;
  reg  [33:0] rsqrt_s = 34'd0;
  wire        rsqrt_out_valid;
  wire [33:0] rsqrt_y;
  reg  [35:0] rsqrt_expect [0:31];
  reg  [13:0] rsqrt_shadow;
  integer     rsqrt_file;
  integer     rsqrt_head = 0;
  integer     rsqrt_tail = 0;
  integer     rsqrt_issued = 0;
  integer     rsqrt_checked = 0;
  integer     rsqrt_dropped = 0;
  integer     rsqrt_errors = 0;
  reg         rsqrt_done = 1'b0;
  reg  [33:0] rsqrt_read [0:3];
  reg  [3:0]  rsqrt_read_flags;
  integer     rsqrt_status;

  fp_rsqrt rsqrt_unit (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(rsqrt_valid),
    .s(rsqrt_s),
    .out_valid(rsqrt_out_valid),
    .y(rsqrt_y)
  );

  always @(posedge clk) begin
    if (!rst_n)
      rsqrt_shadow <= 14'd0;
    else
      rsqrt_shadow <= {rsqrt_shadow[12:0], rsqrt_accept};
  end

  always @(negedge clk) begin
    if (rsqrt_out_valid !== rsqrt_shadow[13]) begin
      rsqrt_errors = rsqrt_errors + 1;
      $display("MISS rsqrt cycle %0d: out_valid %b, expected %b", cycle, rsqrt_out_valid, rsqrt_shadow[13]);
    end
    if (rsqrt_out_valid === 1'b1 && rsqrt_tail < rsqrt_head) begin
      if ({2'b00, rsqrt_y} !== rsqrt_expect[rsqrt_tail % 32]) begin
        rsqrt_errors = rsqrt_errors + 1;
        if (rsqrt_errors <= 10)
          $display("MISS rsqrt vector %0d: got %h, expected %h", rsqrt_tail, {2'b00, rsqrt_y}, rsqrt_expect[rsqrt_tail % 32]);
      end
      rsqrt_checked = rsqrt_checked + 1;
      rsqrt_tail = rsqrt_tail + 1;
    end
    rsqrt_spacing = rsqrt_spacing + 1;
    rsqrt_accept = 1'b0;
    if (!rst_n) begin
      rsqrt_dropped = rsqrt_dropped + rsqrt_head - rsqrt_tail;
      rsqrt_tail = rsqrt_head;
      rsqrt_valid = 1'b0;
      rsqrt_spacing = 100;
    end else if (rsqrt_spacing < 14) begin
      // one operation per latency, an offer in between must be ignored
      rsqrt_valid = ($random(seed) & 3) == 0;
      rsqrt_s = $random(seed);
    end else if (!rsqrt_done && (reset_ending || ($random(seed) & 7) != 0)) begin
      rsqrt_status = $fscanf(rsqrt_file, "%h %h\n", rsqrt_read[0], rsqrt_read[1]);
      if (rsqrt_status == 2) begin
        rsqrt_s = rsqrt_read[0];
        rsqrt_expect[rsqrt_head % 32] = {2'b00, rsqrt_read[1]};
        rsqrt_head = rsqrt_head + 1;
        rsqrt_issued = rsqrt_issued + 1;
        rsqrt_valid = 1'b1;
        rsqrt_accept = 1'b1;
        rsqrt_spacing = 0;
      end else begin
        rsqrt_done = 1'b1;
        rsqrt_valid = 1'b0;
      end
    end else
      rsqrt_valid = 1'b0;
  end

  // recip
  reg         recip_valid = 1'b0;
  reg         recip_accept = 1'b0;
  integer     recip_spacing = 0;
  reg  [33:0] recip_t = 34'd0;
  wire        recip_out_valid;
  wire [33:0] recip_y;
  reg  [35:0] recip_expect [0:31];
  reg  [9:0] recip_shadow;
  integer     recip_file;
  integer     recip_head = 0;
  integer     recip_tail = 0;
  integer     recip_issued = 0;
  integer     recip_checked = 0;
  integer     recip_dropped = 0;
  integer     recip_errors = 0;
  reg         recip_done = 1'b0;
  reg  [33:0] recip_read [0:3];
  reg  [3:0]  recip_read_flags;
  integer     recip_status;

  fp_recip recip_unit (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(recip_valid),
    .t(recip_t),
    .out_valid(recip_out_valid),
    .y(recip_y)
  );

  always @(posedge clk) begin
    if (!rst_n)
      recip_shadow <= 10'd0;
    else
      recip_shadow <= {recip_shadow[8:0], recip_accept};
  end

  always @(negedge clk) begin
    if (recip_out_valid !== recip_shadow[9]) begin
      recip_errors = recip_errors + 1;
      $display("MISS recip cycle %0d: out_valid %b, expected %b", cycle, recip_out_valid, recip_shadow[9]);
    end
    if (recip_out_valid === 1'b1 && recip_tail < recip_head) begin
      if ({2'b00, recip_y} !== recip_expect[recip_tail % 32]) begin
        recip_errors = recip_errors + 1;
        if (recip_errors <= 10)
          $display("MISS recip vector %0d: got %h, expected %h", recip_tail, {2'b00, recip_y}, recip_expect[recip_tail % 32]);
      end
      recip_checked = recip_checked + 1;
      recip_tail = recip_tail + 1;
    end
    recip_spacing = recip_spacing + 1;
    recip_accept = 1'b0;
    if (!rst_n) begin
      recip_dropped = recip_dropped + recip_head - recip_tail;
      recip_tail = recip_head;
      recip_valid = 1'b0;
      recip_spacing = 100;
    end else if (recip_spacing < 10) begin
      // one operation per latency, an offer in between must be ignored
      recip_valid = ($random(seed) & 3) == 0;
      recip_t = $random(seed);
    end else if (!recip_done && (reset_ending || ($random(seed) & 7) != 0)) begin
      recip_status = $fscanf(recip_file, "%h %h\n", recip_read[0], recip_read[1]);
      if (recip_status == 2) begin
        recip_t = recip_read[0];
        recip_expect[recip_head % 32] = {2'b00, recip_read[1]};
        recip_head = recip_head + 1;
        recip_issued = recip_issued + 1;
        recip_valid = 1'b1;
        recip_accept = 1'b1;
        recip_spacing = 0;
      end else begin
        recip_done = 1'b1;
        recip_valid = 1'b0;
      end
    end else
      recip_valid = 1'b0;
  end

  // conversions, combinational
  reg  [31:0] from32_x = 32'd0;
  wire [33:0] from32_y;
  reg  [33:0] to32_x = 34'd0;
  wire [31:0] to32_y;
  wire        to32_overflow;
  wire        to32_flush;
  integer     from32_file;
  integer     to32_file;
  integer     from32_checked = 0;
  integer     to32_checked = 0;
  integer     from32_errors = 0;
  integer     to32_errors = 0;
  reg         conversions_done = 1'b0;
  reg  [33:0] conversion_in;
  reg  [33:0] conversion_out;
  reg  [3:0]  conversion_flags;
  integer     conversion_status;

  fp_from32 from32_unit (
    .x(from32_x),
    .y(from32_y)
  );

  fp_to32 to32_unit (
    .x(to32_x),
    .y(to32_y),
    .overflow(to32_overflow),
    .flush(to32_flush)
  );

  initial begin
    if (!$value$plusargs("vectors=%s", directory))
      directory = "vectors";
    $sformat(path, "%0s/fma.txt", directory);
    fma_file = $fopen(path, "r");
    if (fma_file == 0) begin
      $display("MISS fma: no vector file");
      $fatal(1);
    end
    $sformat(path, "%0s/add.txt", directory);
    add_file = $fopen(path, "r");
    if (add_file == 0) begin
      $display("MISS add: no vector file");
      $fatal(1);
    end
    $sformat(path, "%0s/rsqrt.txt", directory);
    rsqrt_file = $fopen(path, "r");
    if (rsqrt_file == 0) begin
      $display("MISS rsqrt: no vector file");
      $fatal(1);
    end
    $sformat(path, "%0s/recip.txt", directory);
    recip_file = $fopen(path, "r");
    if (recip_file == 0) begin
      $display("MISS recip: no vector file");
      $fatal(1);
    end
    $sformat(path, "%0s/from32.txt", directory);
    from32_file = $fopen(path, "r");
    if (from32_file == 0) begin
      $display("MISS from32: no vector file");
      $fatal(1);
    end
    $sformat(path, "%0s/to32.txt", directory);
    to32_file = $fopen(path, "r");
    if (to32_file == 0) begin
      $display("MISS to32: no vector file");
      $fatal(1);
    end

    conversion_status = $fscanf(from32_file, "%h %h\n", conversion_in, conversion_out);
    while (conversion_status == 2) begin
      from32_x = conversion_in[31:0];
      #0.1;
      if (from32_y !== conversion_out) begin
        from32_errors = from32_errors + 1;
        if (from32_errors <= 10)
          $display("MISS from32 %h: got %h, expected %h", from32_x, from32_y, conversion_out);
      end
      from32_checked = from32_checked + 1;
      conversion_status = $fscanf(from32_file, "%h %h\n", conversion_in, conversion_out);
    end

    conversion_status = $fscanf(to32_file, "%h %h %h\n", conversion_in, conversion_out, conversion_flags);
    while (conversion_status == 3) begin
      to32_x = conversion_in;
      #0.1;
      if ({to32_overflow, to32_flush, to32_y} !== {conversion_flags[1:0], conversion_out[31:0]}) begin
        to32_errors = to32_errors + 1;
        if (to32_errors <= 10)
          $display("MISS to32 %h: got %b %h, expected %b %h", to32_x, {to32_overflow, to32_flush}, to32_y, conversion_flags[1:0], conversion_out[31:0]);
      end
      to32_checked = to32_checked + 1;
      conversion_status = $fscanf(to32_file, "%h %h %h\n", conversion_in, conversion_out, conversion_flags);
    end
    conversions_done = 1'b1;
  end

  // summary
  integer passed;
  integer failed;

  task report;
    input [47:0] name;
    input integer issued;
    input integer checked;
    input integer dropped;
    input integer errors;
    begin
      $display("%0s: %0d issued, %0d checked, %0d dropped at reset, %0d misses", name, issued, checked, dropped, errors);
      if (errors == 0 && checked > 0 && checked + dropped == issued)
        passed = passed + 1;
      else
        failed = failed + 1;
    end
  endtask

  always @(negedge clk) begin
    if ((fma_done && fma_tail == fma_head && fma_shadow == 0 && add_done && add_tail == add_head && add_shadow == 0 && rsqrt_done && rsqrt_tail == rsqrt_head && rsqrt_shadow == 0 && recip_done && recip_tail == recip_head && recip_shadow == 0 && conversions_done) || cycle > 6000000) begin
      passed = 0;
      failed = 0;
      report("fma", fma_issued, fma_checked, fma_dropped, fma_errors);
      report("add", add_issued, add_checked, add_dropped, add_errors);
      report("rsqrt", rsqrt_issued, rsqrt_checked, rsqrt_dropped, rsqrt_errors);
      report("recip", recip_issued, recip_checked, recip_dropped, recip_errors);
      report("from32", from32_checked, from32_checked, 0, from32_errors);
      report("to32", to32_checked, to32_checked, 0, to32_errors);
      if (cycle > 6000000)
        $display("MISS: out of cycles");
      $display("arith: %0d passed, %0d failed", passed, failed);
      if (failed != 0 || cycle > 6000000)
        $fatal(1);
      $finish;
    end
  end

endmodule
