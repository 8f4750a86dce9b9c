`timescale 1ns / 1ps

module tb_top;

  // axi_aclk rises with every other rising edge of clk
  reg clk = 0;
  reg axi_aclk = 0;
  always #5 clk = ~clk;
  initial begin
    #5;
    forever begin
      axi_aclk = 1;
      #10;
      axi_aclk = 0;
      #10;
    end
  end

  reg          rst_n = 0;
  reg          axi_aresetn = 0;
  reg  [511:0] mat_in_data = 0;
  reg          mat_in_valid = 0;
  wire         mat_in_ready;
  wire [511:0] res_out_data;
  wire         res_out_valid;
  reg          res_out_ready = 0;
  reg  [11:0]  awaddr = 0;
  reg          awvalid = 0;
  wire         awready;
  reg  [31:0]  wdata = 0;
  reg  [3:0]   wstrb = 0;
  reg          wvalid = 0;
  wire         wready;
  wire [1:0]   bresp;
  wire         bvalid;
  reg          bready = 0;
  reg  [11:0]  araddr = 0;
  reg          arvalid = 0;
  wire         arready;
  wire [31:0]  rdata;
  wire [1:0]   rresp;
  wire         rvalid;
  reg          rready = 0;
  wire         irq;
  wire [20:0]  scan_out;

  turriff_qr dut (
    .clk(clk), .rst_n(rst_n), .axi_aclk(axi_aclk), .axi_aresetn(axi_aresetn),
    .mat_in_data(mat_in_data), .mat_in_valid(mat_in_valid), .mat_in_ready(mat_in_ready),
    .res_out_data(res_out_data), .res_out_valid(res_out_valid), .res_out_ready(res_out_ready),
    .s_axi_awaddr(awaddr), .s_axi_awvalid(awvalid), .s_axi_awready(awready),
    .s_axi_wdata(wdata), .s_axi_wstrb(wstrb), .s_axi_wvalid(wvalid), .s_axi_wready(wready),
    .s_axi_bresp(bresp), .s_axi_bvalid(bvalid), .s_axi_bready(bready),
    .s_axi_araddr(araddr), .s_axi_arvalid(arvalid), .s_axi_arready(arready),
    .s_axi_rdata(rdata), .s_axi_rresp(rresp), .s_axi_rvalid(rvalid), .s_axi_rready(rready),
    .irq(irq), .scan_en(1'b0), .scan_in(21'd0), .scan_out(scan_out)
  );

  localparam CONTROL = 12'h000, ROWS = 12'h004, NBLK = 12'h008, IRQ_ENABLE = 12'h00C;
  localparam STATUS = 12'h010, FLAGS = 12'h014, IRQ_PENDING = 12'h018;
  localparam LOOP = 12'h020, TRAILING = 12'h024, WAIT = 12'h028, JOB = 12'h02C, PANEL_ROWS = 12'h030;

  integer failures = 0;
  integer checks = 0;
  integer break_case = 0;
  string  break_name;

  task automatic check(input bit ok, input string what);
    checks = checks + 1;
    if (!ok) begin
      failures = failures + 1;
      $display("MISS %0t: %s", $time, what);
    end
  endtask

  // AXI4-Lite master, driven and sampled at falling edges
  integer bready_hold = 0;
  integer rready_hold = 0;

  task automatic axi_aw(input [11:0] addr);
    awaddr = addr;
    awvalid = 1;
    while (!awready) @(negedge axi_aclk);
    @(negedge axi_aclk);
    awvalid = 0;
    awaddr = 12'hFFF;
  endtask

  task automatic axi_w(input [31:0] data, input [3:0] strb);
    wdata = data;
    wstrb = strb;
    wvalid = 1;
    while (!wready) @(negedge axi_aclk);
    @(negedge axi_aclk);
    wvalid = 0;
    wdata = 32'hDEADBEEF;
  endtask

  task automatic axi_b();
    integer k;
    for (k = 0; k < bready_hold; k = k + 1) @(negedge axi_aclk);
    bready = 1;
    while (!bvalid) @(negedge axi_aclk);
    check(bresp == 2'b00, "bresp OKAY");
    @(negedge axi_aclk);
    bready = 0;
  endtask

  task automatic axi_write(input [11:0] addr, input [31:0] data, input [3:0] strb = 4'hF, input integer order = 0);
    @(negedge axi_aclk);
    if (order == 0) begin
      fork
        axi_aw(addr);
        axi_w(data, strb);
      join
    end else if (order == 1) begin
      axi_aw(addr);
      repeat (2) @(negedge axi_aclk);
      axi_w(data, strb);
    end else begin
      axi_w(data, strb);
      repeat (3) @(negedge axi_aclk);
      axi_aw(addr);
    end
    axi_b();
  endtask

  task automatic axi_read(input [11:0] addr, output [31:0] data);
    integer k;
    @(negedge axi_aclk);
    araddr = addr;
    arvalid = 1;
    while (!arready) @(negedge axi_aclk);
    @(negedge axi_aclk);
    arvalid = 0;
    for (k = 0; k < rready_hold; k = k + 1) @(negedge axi_aclk);
    rready = 1;
    while (!rvalid) @(negedge axi_aclk);
    data = rdata;
    check(rresp == 2'b00, "rresp OKAY");
    @(negedge axi_aclk);
    rready = 0;
  endtask

  task automatic expect_reg(input [11:0] addr, input [31:0] value, input string what);
    reg [31:0] data;
    axi_read(addr, data);
    check(data === value, $sformatf("%s: read %h at %h, expected %h", what, data, addr, value));
  endtask

  // streams
  reg [511:0] in_queue [$];
  reg [511:0] out_queue [$];
  integer in_valid_percent = 100;
  integer out_ready_percent = 100;
  integer beats_in = 0;
  integer beats_out = 0;
  integer ready_without_job = 0;
  bit     hold_output = 0;

  bit in_taken = 0;

  always @(posedge clk) begin
    in_taken = 0;
    if (mat_in_valid && mat_in_ready) begin
      if (in_queue.size() == 0) begin
        check(0, "matrix-in beat taken with no job");
      end else begin
        void'(in_queue.pop_front());
      end
      beats_in = beats_in + 1;
      in_taken = 1;
    end
  end

  always @(negedge clk) begin
    if (in_taken || !mat_in_valid) begin
      mat_in_valid = (in_queue.size() > 0) && ($urandom_range(99) < in_valid_percent);
      if (in_queue.size() > 0) mat_in_data = in_queue[0];
    end
    res_out_ready = !hold_output && ($urandom_range(99) < out_ready_percent);
  end

  always @(posedge clk) begin
    if (res_out_valid && res_out_ready) begin
      beats_out = beats_out + 1;
      if (out_queue.size() == 0) begin
        check(0, "results-out beat that no job gives");
      end else begin
        reg [511:0] expected;
        expected = out_queue.pop_front();
        if (break_name == "data" && beats_out == 3) expected[0] = ~expected[0];
        check(res_out_data === expected, $sformatf("results-out beat %0d", beats_out));
      end
    end
  end

  // stand-in tile
  function automatic [63:0] tword(input [4:0] col, input [4:0] beat, input [2:0] tile);
    tword = {8'hA5, 3'd0, col, 3'd0, beat, 5'd0, tile, 32'h0BADF00D};
  endfunction

  function automatic [511:0] random_beat();
    integer k;
    for (k = 0; k < 16; k = k + 1) random_beat[32*k +: 32] = $urandom;
  endfunction

  task automatic queue_panel(input integer rows);
    integer c, p, t;
    reg [511:0] beat;
    for (c = 0; c < 32; c = c + 1) begin
      for (p = 0; p < rows / 16; p = p + 1) begin
        beat = random_beat();
        in_queue.push_back(beat);
        out_queue.push_back(~beat);
      end
    end
    for (c = 0; c < 32; c = c + 1) begin
      for (p = 0; p < 2; p = p + 1) begin
        for (t = 0; t < 8; t = t + 1) beat[64*t +: 64] = tword(c, p, t);
        out_queue.push_back(beat);
      end
    end
  endtask

  task automatic queue_update(input integer rows, input integer blocks);
    integer b, c, p;
    reg [511:0] beat;
    for (b = 0; b < blocks; b = b + 1) begin
      for (c = 0; c < 16; c = c + 1) begin
        for (p = 0; p < rows / 16; p = p + 1) begin
          beat = random_beat();
          in_queue.push_back(beat);
          out_queue.push_back(~beat);
        end
      end
    end
  endtask

  task automatic start_job(input integer mode, input integer rows, input integer blocks);
    axi_write(ROWS, rows);
    axi_write(NBLK, blocks);
    axi_write(CONTROL, 32'd1 | (mode << 1));
  endtask

  task automatic wait_idle(input integer limit);
    integer k;
    reg [31:0] data;
    k = 0;
    data = 1;
    while (data[0] && k < limit) begin
      repeat (50) @(posedge clk);
      axi_read(STATUS, data);
      k = k + 50;
    end
    check(!data[0], "job ends in time");
  endtask

  task automatic wait_queues(input integer limit);
    integer k;
    for (k = 0; k < limit && (in_queue.size() != 0 || out_queue.size() != 0); k = k + 1) @(posedge clk);
    check(in_queue.size() == 0, $sformatf("matrix-in beats left: %0d", in_queue.size()));
    check(out_queue.size() == 0, $sformatf("results-out beats missing: %0d", out_queue.size()));
  endtask

  integer tile_errors;
  task automatic check_tiles();
    tile_errors = dut.u_tile0.errors + dut.u_tile1.errors + dut.u_tile2.errors + dut.u_tile3.errors
                + dut.u_tile4.errors + dut.u_tile5.errors + dut.u_tile6.errors + dut.u_tile7.errors;
    check(tile_errors == 0, $sformatf("tile protocol errors: %0d", tile_errors));
  endtask

  // a core reset must hold both stream handshakes low
  integer reset_cycles = 0;
  always @(posedge clk) begin
    if (!rst_n) reset_cycles = reset_cycles + 1;
    else reset_cycles = 0;
    if (reset_cycles > 2) begin
      if (mat_in_ready) check(0, "mat_in_ready in core reset");
      if (res_out_valid) check(0, "res_out_valid in core reset");
    end
  end

  reg [31:0] value;
  integer job_a, job_b, k, loops_before, sums_before;

  initial begin
    if (!$value$plusargs("break=%s", break_name)) break_name = "";
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    @(negedge axi_aclk);
    axi_aresetn = 1;
    repeat (4) @(posedge axi_aclk);

    // register defaults, strobes and channel orders
    expect_reg(ROWS, 512, "ROWS default");
    expect_reg(NBLK, (break_name == "axi") ? 2 : 1, "NBLK default");
    expect_reg(CONTROL, 0, "CONTROL default");
    expect_reg(STATUS, 0, "STATUS after reset");
    expect_reg(12'h01C, 0, "unmapped read");
    expect_reg(12'hFFC, 0, "unmapped read high");
    axi_write(ROWS, 32'h0000_0123, 4'hF, 0);
    expect_reg(ROWS, 32'h123, "ROWS write");
    axi_write(ROWS, 32'h0000_0240, 4'h2, 1);
    expect_reg(ROWS, 32'h223, "ROWS byte 1 only");
    axi_write(ROWS, 32'h0000_0140, 4'h1, 2);
    expect_reg(ROWS, 32'h240, "ROWS byte 0 only");
    axi_write(NBLK, 32'hFFFF_1234, 4'hC, 2);
    expect_reg(NBLK, 1, "NBLK upper strobes only");
    axi_write(NBLK, 32'h0000_BEEF, 4'h3, 1);
    expect_reg(NBLK, 32'hBEEF, "NBLK write");
    axi_write(12'h100, 32'hFFFF_FFFF);
    expect_reg(12'h100, 0, "unmapped write ignored");
    axi_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(IRQ_ENABLE, 32'h17, "IRQ_ENABLE width");
    axi_write(IRQ_ENABLE, 32'h0);
    bready_hold = 7;
    rready_hold = 5;
    axi_write(NBLK, 32'd3);
    expect_reg(NBLK, 3, "NBLK with bready and rready held low");
    bready_hold = 0;
    rready_hold = 0;

    // a read and a write of one register in one cycle
    @(negedge axi_aclk);
    awaddr = NBLK; awvalid = 1; wdata = 32'd77; wstrb = 4'hF; wvalid = 1; araddr = NBLK; arvalid = 1;
    while (!(awready && wready && arready)) @(negedge axi_aclk);
    @(negedge axi_aclk);
    awvalid = 0; wvalid = 0; arvalid = 0; bready = 1; rready = 1;
    while (!rvalid) @(negedge axi_aclk);
    check(rdata == 3, $sformatf("read in the write's cycle returns the old value, got %0d", rdata));
    @(negedge axi_aclk);
    bready = 0; rready = 0;
    expect_reg(NBLK, 77, "write in the read's cycle");


    $display("step: %s", "flag clear meeting");
    // flag clear meeting a new event in either core cycle of the clear
    for (k = 0; k < 3; k = k + 1) begin
      @(negedge clk);
      force dut.star_overflow = 1'b1;
      @(negedge clk);
      release dut.star_overflow;
      expect_reg(FLAGS, 32'h4, "OVERFLOW set by an event");
      fork
        axi_write(FLAGS, 32'h4);
        begin
          if (k < 2) begin
            wait (dut.flags_clear[2]);
            if (k == 1) @(posedge clk);
            #1;
            force dut.star_overflow = 1'b1;
            @(posedge clk);
            #1;
            release dut.star_overflow;
          end
        end
      join
      expect_reg(FLAGS, (k < 2 || break_name == "clear") ? 32'h4 : 32'h0, $sformatf("clear with an event in core cycle %0d of the clear", k));
      axi_write(FLAGS, 32'h1F);
      expect_reg(FLAGS, 0, "flags clear");
    end

    $display("step: %s", "AXI reset with a write");
    // AXI reset with a write and a read in flight, then an access in the first cycle after it
    @(negedge axi_aclk);
    awaddr = NBLK; awvalid = 1;
    while (!awready) @(negedge axi_aclk);
    @(negedge axi_aclk);
    awvalid = 0;
    araddr = ROWS; arvalid = 1;
    while (!arready) @(negedge axi_aclk);
    @(negedge axi_aclk);
    arvalid = 0;
    axi_aresetn = 0;
    repeat (4) @(negedge axi_aclk);
    axi_aresetn = 1;
    check(!rvalid && !bvalid, "AXI reset drops the transactions in flight");
    araddr = NBLK; arvalid = 1;
    while (!arready) @(negedge axi_aclk);
    @(negedge axi_aclk);
    arvalid = 0;
    rready = 1;
    while (!rvalid) @(negedge axi_aclk);
    check(rdata == 1, "read right after an AXI reset");
    @(negedge axi_aclk);
    rready = 0;
    @(negedge axi_aclk);
    axi_write(NBLK, 32'd9);
    expect_reg(NBLK, 9, "write after the dropped one");

    $display("step: %s", "a START level across");
    // a START level across the end of a core reset starts nothing
    for (k = 0; k < 2; k = k + 1) begin
      @(negedge clk);
      rst_n = 0;
      axi_write(ROWS, 32);
      fork
        axi_write(CONTROL, 32'd1);
        begin
          wait (dut.control_start);
          repeat (k) @(negedge clk);
          rst_n = 1;
        end
      join
      repeat (10) @(posedge clk);
      expect_reg(STATUS, 0, $sformatf("no job from a START across a core reset end, offset %0d", k));
      expect_reg(FLAGS, 0, "no ERROR either");
    end

    // a START that rises in the first cycle after a core reset is taken
    @(negedge clk);
    rst_n = 0;
    queue_panel(32);
    fork
      axi_write(CONTROL, 32'd1);
      begin
        wait (dut.u_axi_regs.write_now);
        @(negedge clk);
        rst_n = 1;
      end
    join
    wait_queues(40000);
    wait_idle(2000);
    expect_reg(FLAGS, 32'h1, "job from a START right after a core reset");
    axi_write(FLAGS, 32'h1F);

    beats_in = 0;
    beats_out = 0;
    loops_before = dut.u_tile3.loops_seen;
    sums_before = dut.u_tile3.sums_seen;
    $display("step: %s", "refused starts");
    // refused starts
    start_job(1, 64, 1);
    expect_reg(FLAGS, 32'h2, "update without panel sets ERROR");
    expect_reg(STATUS, 32'h2, "refused start leaves STATUS");
    axi_write(FLAGS, 32'h2);
    expect_reg(FLAGS, 0, "ERROR cleared");
    start_job(0, 48, 1);
    expect_reg(FLAGS, 32'h2, "ROWS 48 refused");
    axi_write(FLAGS, 32'h1F);
    start_job(0, 544, 1);
    expect_reg(FLAGS, 32'h2, "ROWS 544 refused");
    axi_write(FLAGS, 32'h1F);
    start_job(0, 0, 1);
    expect_reg(FLAGS, 32'h2, "ROWS 0 refused");
    axi_write(FLAGS, 32'h1F);
    start_job(0, 64, 0);
    expect_reg(FLAGS, 32'h2, "NBLK 0 refused");
    axi_write(FLAGS, 32'h1F);
    check(beats_in == 0 && beats_out == 0, "refused starts move no beat");

    $display("step: %s", "panel job, ROWS 64");
    // panel job, ROWS 64, random handshakes
    in_valid_percent = 60;
    out_ready_percent = 50;
    axi_write(IRQ_ENABLE, 32'h1);
    queue_panel(64);
    start_job(0, 64, 1);
    check(!irq, "irq low during the job");
    wait_queues(40000);
    wait_idle(2000);
    expect_reg(FLAGS, 32'h1, "DONE after the panel");
    expect_reg(IRQ_PENDING, 32'h1, "IRQ_PENDING");
    check(irq, "irq with DONE enabled");
    expect_reg(STATUS, 32'h2, "PANEL_VALID after the panel");
    expect_reg(PANEL_ROWS, 64, "PANEL_ROWS");
    expect_reg(LOOP, (break_name == "loop") ? 54 : 53, "COLUMN_LOOP_CYCLES");
    check(dut.u_tile3.loops_seen - loops_before == 2 && dut.u_tile3.sums_seen - sums_before == 4, "loops and sums seen by a tile");
    axi_read(JOB, value);
    check(value > 32 * 4 + 64 + 300, $sformatf("JOB_CYCLES %0d", value));
    axi_write(FLAGS, 32'h1);
    check_tiles();
    @(posedge axi_aclk);
    @(posedge axi_aclk);
    check(!irq, "irq falls after the clear");
    axi_write(IRQ_ENABLE, 32'h0);

    // update with a mismatched ROWS is refused
    start_job(1, 32, 1);
    expect_reg(FLAGS, 32'h2, "update with another ROWS refused");
    axi_write(FLAGS, 32'h1F);

    $display("step: %s", "update job, three");
    // update job, three blocks, random handshakes
    queue_update(64, 3);
    start_job(1, 64, 3);
    repeat (30) @(posedge clk);
    start_job(0, 64, 1);
    expect_reg(FLAGS, 32'h2, "START while busy is refused");
    expect_reg(STATUS, 32'h7, "job goes on in update mode");
    wait_queues(40000);
    wait_idle(2000);
    expect_reg(FLAGS, 32'h3, "DONE after the update");
    expect_reg(TRAILING, dut.u_tile0.trail_cycles + 1, "TRAILING_CYCLES");
    check_tiles();
    axi_write(FLAGS, 32'h1F);

    $display("step: %s", "update job with results");
    // update job with results-out held across block boundaries
    in_valid_percent = 100;
    out_ready_percent = 100;
    queue_update(64, 4);
    start_job(1, 64, 4);
    repeat (200) @(posedge clk);
    hold_output = 1;
    repeat (1500) @(posedge clk);
    hold_output = 0;
    wait_queues(40000);
    wait_idle(2000);
    axi_read(WAIT, value);
    check(value > 1000, $sformatf("WAIT_CYCLES %0d with results-out held", value));
    job_a = value;
    check_tiles();

    $display("step: %s", "the same job without");
    // the same job without stalls has no waiting
    queue_update(64, 4);
    start_job(1, 64, 4);
    wait_queues(40000);
    wait_idle(2000);
    expect_reg(WAIT, 0, "WAIT_CYCLES without stalls");
    axi_write(FLAGS, 32'h1F);

    $display("step: %s", "AXI reset during a job");
    // AXI reset during a job
    in_valid_percent = 70;
    out_ready_percent = 70;
    queue_update(64, 2);
    start_job(1, 64, 2);
    repeat (200) @(posedge clk);
    @(negedge axi_aclk);
    axi_aresetn = 0;
    repeat (4) @(negedge axi_aclk);
    axi_aresetn = 1;
    expect_reg(STATUS, 32'h7, "AXI reset keeps the job");
    expect_reg(ROWS, 512, "AXI reset restores ROWS");
    wait_queues(40000);
    wait_idle(2000);
    expect_reg(FLAGS, 32'h1, "DONE kept through an AXI reset");
    axi_write(FLAGS, 32'h1F);
    check_tiles();

    $display("step: %s", "core reset in mid");
    // core reset in mid-traffic, AXI reads go on
    axi_write(IRQ_ENABLE, 32'h1F);
    queue_update(64, 3);
    start_job(1, 64, 3);
    repeat (500) @(posedge clk);
    @(negedge clk);
    rst_n = 0;
    repeat (3) @(posedge axi_aclk);
    expect_reg(STATUS, 0, "STATUS in core reset");
    expect_reg(PANEL_ROWS, 0, "PANEL_ROWS in core reset");
    expect_reg(IRQ_ENABLE, 32'h17, "control registers kept in core reset");
    while (reset_cycles < 15) @(negedge clk);
    in_queue.delete();
    out_queue.delete();
    mat_in_valid = 0;
    @(negedge clk);
    rst_n = 1;
    expect_reg(FLAGS, 0, "flags cleared by core reset");
    expect_reg(LOOP, 0, "counters cleared by core reset");
    check(!irq, "irq low after core reset");
    axi_write(IRQ_ENABLE, 32'h0);
    in_valid_percent = 50;
    out_ready_percent = 50;
    queue_panel(32);
    start_job(0, 32, 1);
    wait_queues(40000);
    wait_idle(2000);
    expect_reg(PANEL_ROWS, 32, "panel after a core reset");
    check_tiles();

    $display("step: %s", "full-height");
    // full-height panel
    in_valid_percent = 100;
    out_ready_percent = 100;
    queue_panel(512);
    start_job(0, 512, 1);
    wait_queues(40000);
    wait_idle(2000);
    axi_read(JOB, job_b);
    expect_reg(PANEL_ROWS, 512, "panel at ROWS 512");
    check_tiles();

    $display("JOB_CYCLES ROWS 512 panel: %0d, WAIT_CYCLES held: %0d", job_b, job_a);
    $display("checks %0d, misses %0d", checks, failures);
    if (failures == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
