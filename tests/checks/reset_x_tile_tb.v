`timescale 1ps/1ps

module reset_x_tile_tb;

  localparam CLK_HALF = 588;
  localparam RESET_CYCLES = 16;
  localparam WATCHDOG = 1000000;

  // The tile's rst_n is registered in the top and acts at the first edge that
  // samples it low. Outputs are checked from the second such edge, which gives
  // output registers fed from reset state one cycle to follow.
  localparam RESET_ACTS = 2;

  integer seed;

  reg clk = 1'b0;
  integer clk_edges = 0;

  reg rst_n = 1'b0;
  reg scan_en = 1'b0;
  reg [1:0] scan_in = 2'bxx;
  wire [1:0] scan_out;
  reg cmd_valid = 1'b0;
  reg cmd_op = 1'bx;
  reg cmd_buf = 1'bx;
  reg [5:0] cmd_np = {6{1'bx}};
  reg din_valid = 1'b0;
  reg [1:0] din_sel = 2'bxx;
  reg [4:0] din_col = {5{1'bx}};
  reg [4:0] din_pair = {5{1'bx}};
  reg [63:0] din_data = {64{1'bx}};
  reg dout_req = 1'b0;
  reg [1:0] dout_sel = 2'bxx;
  reg [4:0] dout_col = {5{1'bx}};
  reg [4:0] dout_pair = {5{1'bx}};
  wire dout_valid;
  wire [63:0] dout_data;
  wire up_valid;
  wire [1:0] up_tag;
  wire up_zero;
  wire [33:0] up_data;
  reg dn_valid = 1'b0;
  reg [1:0] dn_tag = 2'bxx;
  reg [33:0] dn_data = {34{1'bx}};
  wire status_busy;
  wire status_loop;
  wire status_overflow;
  wire status_nan;

  qr_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd_tile(3'd5),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_buf(cmd_buf),
    .cmd_np(cmd_np),
    .din_valid(din_valid),
    .din_sel(din_sel),
    .din_col(din_col),
    .din_pair(din_pair),
    .din_data(din_data),
    .dout_req(dout_req),
    .dout_sel(dout_sel),
    .dout_col(dout_col),
    .dout_pair(dout_pair),
    .dout_valid(dout_valid),
    .dout_data(dout_data),
    .up_valid(up_valid),
    .up_tag(up_tag),
    .up_zero(up_zero),
    .up_data(up_data),
    .dn_valid(dn_valid),
    .dn_tag(dn_tag),
    .dn_data(dn_data),
    .status_busy(status_busy),
    .status_loop(status_loop),
    .status_overflow(status_overflow),
    .status_nan(status_nan)
  );

  always begin
    #CLK_HALF;
    clk = 1'b1;
    clk_edges = clk_edges + 1;
    #CLK_HALF;
    clk = 1'b0;
  end

  integer low_edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      low_edges = low_edges + 1;
  end

  wire checked = low_edges >= RESET_ACTS;

  // output checks
  // up_tag, up_zero and up_data qualify up_valid, and dout_data dout_valid, so
  // they are checked only while their valid is high.
  localparam SIGNALS = 9;

  integer samples = 0;
  integer unknown_samples = 0;
  integer failures = 0;
  integer words_read = 0;
  reg [SIGNALS-1:0] reported = 0;
  reg known_at_start;

  // the first sample, before any clock edge, shows that the run starts unknown
  initial begin
    #(CLK_HALF / 2);
    known_at_start = (^{dout_valid, up_valid, status_busy, status_loop, status_overflow, status_nan}) !== 1'bx;
  end

  task check;
    input integer index;
    input [8*16:1] name;
    input unknown;
    begin
      samples = samples + 1;
      if (unknown) begin
        unknown_samples = unknown_samples + 1;
        if (!reported[index]) begin
          reported[index] = 1'b1;
          $display("FAIL reset_x tile: %0s is unknown at %0.3f ns (rst_n %b)", name, $realtime / 1000.0, rst_n);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (checked) begin
      check(0, "dout_valid", ^dout_valid === 1'bx);
      check(1, "up_valid", ^up_valid === 1'bx);
      check(2, "status_busy", ^status_busy === 1'bx);
      check(3, "status_loop", ^status_loop === 1'bx);
      check(4, "status_overflow", ^status_overflow === 1'bx);
      check(5, "status_nan", ^status_nan === 1'bx);
      check(6, "scan_out", ^scan_out === 1'bx);
      if (up_valid === 1'b1)
        check(7, "up_tag/zero/data", ^{up_tag, up_zero, up_data} === 1'bx);
      if (dout_valid === 1'b1) begin
        words_read = words_read + 1;
        check(8, "dout_data", ^dout_data === 1'bx);
      end
    end
  end

  // one stream word written and read back
  // Called at the falling edge that releases the reset, so the write stands in
  // the first cycle after the reset ends.
  task write_and_read;
    input [4:0] column;
    input [4:0] pair;
    begin
      din_valid = 1'b1;
      din_sel = 2'd0;
      din_col = column;
      din_pair = pair;
      din_data = {$random(seed), $random(seed)};
      @(negedge clk);
      din_valid = 1'b0;
      din_sel = 2'bxx;
      din_col = {5{1'bx}};
      din_pair = {5{1'bx}};
      din_data = {64{1'bx}};
      @(negedge clk);
      dout_req = 1'b1;
      dout_sel = 2'd0;
      dout_col = column;
      dout_pair = pair;
      @(negedge clk);
      dout_req = 1'b0;
      dout_sel = 2'bxx;
      dout_col = {5{1'bx}};
      dout_pair = {5{1'bx}};
    end
  endtask

  task hold_reset;
    begin
      repeat (RESET_CYCLES) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    end
  endtask

  initial begin
    #WATCHDOG;
    $display("FAIL reset_x tile: watchdog at %0.3f ns", $realtime / 1000.0);
    $display("END reset_x");
    $finish;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    hold_reset;
    write_and_read(5'd3, 5'd5);
    repeat (32) @(negedge clk);

    // reset with a read in flight
    dout_req = 1'b1;
    dout_sel = 2'd0;
    dout_col = 5'd3;
    dout_pair = 5'd5;
    @(negedge clk);
    rst_n = 1'b0;
    dout_req = 1'b0;
    dout_sel = 2'bxx;
    dout_col = {5{1'bx}};
    dout_pair = {5{1'bx}};
    hold_reset;
    write_and_read(5'd17, 5'd30);
    repeat (64) @(negedge clk);

    if (known_at_start) begin
      failures = failures + 1;
      $display("FAIL reset_x tile: every control output was known before the reset, so the run is not four-state");
    end
    if (words_read < 2) begin
      failures = failures + 1;
      $display("FAIL reset_x tile: %0d words read back, at least 2 expected", words_read);
    end
    if (unknown_samples == 0 && failures == 0)
      $display("PASS reset_x tile: %0d samples, every one known, %0d words read back, in %0d clk cycles", samples, words_read, clk_edges);
    else
      $display("FAIL reset_x tile: %0d of %0d samples unknown, %0d other failures", unknown_samples, samples, failures);
    $display("END reset_x");
    $finish;
  end

endmodule
