`timescale 1ps/1ps

module reset_x_tb;

  localparam CLK_HALF = 588;
  localparam CORE_RESET_CYCLES = 16;
  localparam AXI_RESET_CYCLES = 4;
  localparam AXI_TIMEOUT = 64;
  localparam WATCHDOG = 4000000;

  // A domain's outputs are checked from the third rising edge that samples its
  // reset pin low, because the reset acts from the second edge after the first.
  localparam RESET_ACTS = 3;

  reg [8*16:1] scenario;
  integer phase;
  integer seed;
  reg verbose;

  reg clk = 1'b0;
  reg axi_aclk = 1'b0;
  integer clk_edges = 0;

  reg rst_n = 1'b0;
  reg axi_aresetn = 1'b0;
  reg [511:0] mat_in_data = {512{1'bx}};
  reg mat_in_valid = 1'b0;
  wire mat_in_ready;
  wire [511:0] res_out_data;
  wire res_out_valid;
  reg res_out_ready = 1'b0;

  reg [11:0] s_axi_awaddr = {12{1'bx}};
  reg s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  reg [31:0] s_axi_wdata = {32{1'bx}};
  reg [3:0] s_axi_wstrb = 4'bxxxx;
  reg s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  reg s_axi_bready = 1'b0;
  reg [11:0] s_axi_araddr = {12{1'bx}};
  reg s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  reg s_axi_rready = 1'b0;
  wire irq;

  // scan_in is unused in func, so it stays unknown
  reg scan_en = 1'b0;
  reg [20:0] scan_in = {21{1'bx}};
  wire [20:0] scan_out;

  turriff_qr dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .mat_in_data(mat_in_data),
    .mat_in_valid(mat_in_valid),
    .mat_in_ready(mat_in_ready),
    .res_out_data(res_out_data),
    .res_out_valid(res_out_valid),
    .res_out_ready(res_out_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  // axi_aclk rises on every other rising edge of clk, and phase picks which.
  always begin
    #CLK_HALF;
    clk = 1'b1;
    axi_aclk = (clk_edges % 2) == phase;
    clk_edges = clk_edges + 1;
    #CLK_HALF;
    clk = 1'b0;
  end

  // reset samples
  integer core_low_edges = 0;
  integer axi_low_edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      core_low_edges = core_low_edges + 1;
  end

  always @(posedge axi_aclk) begin
    if (axi_aresetn === 1'b0)
      axi_low_edges = axi_low_edges + 1;
  end

  wire core_checked = core_low_edges >= RESET_ACTS;
  wire axi_checked = axi_low_edges >= RESET_ACTS;

  // output checks
  // Control outputs are checked in the middle of every clk cycle. res_out_data
  // and s_axi_rdata are checked only while their valid is high, because they
  // carry no meaning otherwise and unwritten SRAM words read as unknown.
  // scan_out is tied low until the flow stitches the chains, so it is checked
  // with the domain of its chain.
  localparam SIGNALS = 14;

  integer samples = 0;
  integer unknown_samples = 0;
  integer failures = 0;
  reg [SIGNALS-1:0] reported = 0;
  reg known_at_start;

  // the first sample, before any clock edge, shows that the run starts unknown
  initial begin
    #(CLK_HALF / 2);
    known_at_start = (^{mat_in_ready, res_out_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                        s_axi_arready, s_axi_rvalid, irq}) !== 1'bx;
  end

  task check;
    input integer index;
    input [8*16:1] name;
    input unknown;
    input [8*8:1] domain;
    begin
      samples = samples + 1;
      if (unknown) begin
        unknown_samples = unknown_samples + 1;
        if (!reported[index]) begin
          reported[index] = 1'b1;
          $display("FAIL reset_x top %0s phase %0d: %0s is unknown at %0.3f ns (%0s, rst_n %b, axi_aresetn %b)",
                   scenario, phase, name, $realtime / 1000.0, domain, rst_n, axi_aresetn);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      check(0, "mat_in_ready", ^mat_in_ready === 1'bx, "clk");
      check(1, "res_out_valid", ^res_out_valid === 1'bx, "clk");
      check(2, "scan_out clk", ^{scan_out[20:19], scan_out[17:0]} === 1'bx, "clk");
      if (res_out_valid === 1'b1)
        check(3, "res_out_data", ^res_out_data === 1'bx, "clk");
    end

    if (axi_checked) begin
      check(4, "s_axi_awready", ^s_axi_awready === 1'bx, "axi_aclk");
      check(5, "s_axi_wready", ^s_axi_wready === 1'bx, "axi_aclk");
      check(6, "s_axi_bvalid", ^s_axi_bvalid === 1'bx, "axi_aclk");
      check(7, "s_axi_bresp", ^s_axi_bresp === 1'bx, "axi_aclk");
      check(8, "s_axi_arready", ^s_axi_arready === 1'bx, "axi_aclk");
      check(9, "s_axi_rvalid", ^s_axi_rvalid === 1'bx, "axi_aclk");
      check(10, "s_axi_rresp", ^s_axi_rresp === 1'bx, "axi_aclk");
      check(11, "irq", ^irq === 1'bx, "axi_aclk");
      check(12, "scan_out[18]", ^scan_out[18] === 1'bx, "axi_aclk");
      if (s_axi_rvalid === 1'b1)
        check(13, "s_axi_rdata", ^s_axi_rdata === 1'bx, "axi_aclk");
    end
  end

  // ready inputs
  // The readies enable output registers without a pin register, so they are
  // driven with random known values in every cycle, reset included.
  always @(negedge clk) begin
    res_out_ready = $random(seed);
    s_axi_bready = $random(seed);
    s_axi_rready = $random(seed);
  end

  // resets
  task hold_core_reset;
    input integer cycles;
    begin
      repeat (cycles) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    end
  endtask

  task hold_axi_reset;
    input integer cycles;
    begin
      repeat (cycles) @(posedge axi_aclk);
      @(negedge clk);
      axi_aresetn = 1'b1;
    end
  endtask

  task pulse_core_reset;
    begin
      @(negedge clk);
      rst_n = 1'b0;
      hold_core_reset(CORE_RESET_CYCLES);
    end
  endtask

  task pulse_axi_reset;
    begin
      @(negedge clk);
      axi_aresetn = 1'b0;
      hold_axi_reset(AXI_RESET_CYCLES);
    end
  endtask

  // inputs change at falling edges of clk
  task align;
    begin
      if (clk !== 1'b0)
        @(negedge clk);
    end
  endtask

  // matrix-in beats
  // No job runs, so an offered beat must not be taken. Called as a reset is
  // released, it offers a beat from the first cycle after the reset ends.
  task offer_beats;
    input integer cycles;
    begin
      align;
      mat_in_valid = 1'b1;
      mat_in_data = {16{$random(seed)}};
      repeat (cycles) @(negedge clk);
      mat_in_valid = 1'b0;
      mat_in_data = {512{1'bx}};
    end
  endtask

  // register access
  task fail_timeout;
    input [8*8:1] what;
    input [11:0] address;
    begin
      failures = failures + 1;
      $display("FAIL reset_x top %0s phase %0d: no %0s handshake at 0x%03h within %0d axi_aclk cycles (at %0.3f ns)",
               scenario, phase, what, address, AXI_TIMEOUT, $realtime / 1000.0);
    end
  endtask

  task axi_read;
    input [11:0] address;
    integer waited;
    begin
      align;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = address;
      waited = 0;
      @(posedge axi_aclk);
      while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT) begin
        waited = waited + 1;
        @(posedge axi_aclk);
      end
      @(negedge clk);
      s_axi_arvalid = 1'b0;
      s_axi_araddr = {12{1'bx}};
      if (waited >= AXI_TIMEOUT) begin
        fail_timeout("AR", address);
      end else begin
        waited = 0;
        @(posedge axi_aclk);
        while ((s_axi_rvalid & s_axi_rready) !== 1'b1 && waited < AXI_TIMEOUT) begin
          waited = waited + 1;
          @(posedge axi_aclk);
        end
        if (waited >= AXI_TIMEOUT)
          fail_timeout("R", address);
        else if (verbose)
          $display("%0.3f ns: read 0x%03h gives %h, rst_n %b", $realtime / 1000.0, address, s_axi_rdata, rst_n);
      end
    end
  endtask

  task axi_write;
    input [11:0] address;
    input [31:0] data;
    integer waited;
    reg address_taken;
    reg data_taken;
    begin
      align;
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = address;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hf;
      address_taken = 1'b0;
      data_taken = 1'b0;
      waited = 0;
      while (!(address_taken && data_taken) && waited < AXI_TIMEOUT) begin
        @(posedge axi_aclk);
        if (s_axi_awvalid && s_axi_awready === 1'b1)
          address_taken = 1'b1;
        if (s_axi_wvalid && s_axi_wready === 1'b1)
          data_taken = 1'b1;
        @(negedge clk);
        if (address_taken) begin
          s_axi_awvalid = 1'b0;
          s_axi_awaddr = {12{1'bx}};
        end
        if (data_taken) begin
          s_axi_wvalid = 1'b0;
          s_axi_wdata = {32{1'bx}};
          s_axi_wstrb = 4'bxxxx;
        end
        waited = waited + 1;
      end
      s_axi_awvalid = 1'b0;
      s_axi_awaddr = {12{1'bx}};
      s_axi_wvalid = 1'b0;
      s_axi_wdata = {32{1'bx}};
      s_axi_wstrb = 4'bxxxx;
      if (!(address_taken && data_taken)) begin
        fail_timeout("AW or W", address);
      end else begin
        waited = 0;
        @(posedge axi_aclk);
        while ((s_axi_bvalid & s_axi_bready) !== 1'b1 && waited < AXI_TIMEOUT) begin
          waited = waited + 1;
          @(posedge axi_aclk);
        end
        if (waited >= AXI_TIMEOUT)
          fail_timeout("B", address);
      end
    end
  endtask

  // every register, and one address that holds none
  task read_registers;
    begin
      axi_read(12'h000);
      axi_read(12'h004);
      axi_read(12'h008);
      axi_read(12'h00c);
      axi_read(12'h010);
      axi_read(12'h014);
      axi_read(12'h018);
      axi_read(12'h020);
      axi_read(12'h024);
      axi_read(12'h028);
      axi_read(12'h02c);
      axi_read(12'h030);
      axi_read(12'hffc);
    end
  endtask

  task idle;
    input integer cycles;
    begin
      repeat (cycles) @(negedge clk);
    end
  endtask

  // watchdog
  initial begin
    #WATCHDOG;
    $display("FAIL reset_x top %0s phase %0d: watchdog at %0.3f ns", scenario, phase, $realtime / 1000.0);
    $display("END reset_x");
    $finish;
  end

  // sequence
  // Both resets are low from time zero, with every register unknown. The
  // scenario releases them together, or one at its minimum length while the
  // other is held. Each reset is then applied alone and both together, at
  // their minimum lengths.
  initial begin
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "together";
    if (!$value$plusargs("phase=%d", phase))
      phase = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");

    if (scenario == "together") begin
      fork
        begin
          hold_core_reset(CORE_RESET_CYCLES);
          offer_beats(8);
        end
        begin
          hold_axi_reset(AXI_RESET_CYCLES);
          read_registers;
        end
      join
    end else if (scenario == "core_first") begin
      fork
        begin
          hold_core_reset(CORE_RESET_CYCLES);
          offer_beats(8);
          idle(24);
        end
        hold_axi_reset(24);
      join
      read_registers;
    end else if (scenario == "axi_first") begin
      fork
        hold_core_reset(120);
        begin
          hold_axi_reset(AXI_RESET_CYCLES);
          read_registers;
        end
      join
      idle(1);
      offer_beats(8);
    end else begin
      failures = failures + 1;
      $display("FAIL reset_x top %0s phase %0d: unknown scenario", scenario, phase);
    end

    idle(32);
    axi_write(12'h00c, 32'h17);
    read_registers;

    // core reset alone, during register reads
    fork
      begin
        pulse_core_reset;
        offer_beats(8);
      end
      read_registers;
    join
    read_registers;

    // axi reset alone
    pulse_axi_reset;
    read_registers;
    axi_write(12'h00c, 32'h17);

    // both resets together
    fork
      begin
        pulse_core_reset;
        offer_beats(8);
      end
      begin
        pulse_axi_reset;
        read_registers;
      end
    join
    idle(64);

    if (known_at_start) begin
      failures = failures + 1;
      $display("FAIL reset_x top %0s phase %0d: every control output was known before any reset, so the run is not four-state",
               scenario, phase);
    end
    if (!core_checked || !axi_checked) begin
      failures = failures + 1;
      $display("FAIL reset_x top %0s phase %0d: a reset never acted", scenario, phase);
    end
    if (unknown_samples == 0 && failures == 0)
      $display("PASS reset_x top %0s phase %0d: %0d samples, every one known, in %0d clk cycles",
               scenario, phase, samples, clk_edges);
    else
      $display("FAIL reset_x top %0s phase %0d: %0d of %0d samples unknown, %0d other failures",
               scenario, phase, unknown_samples, samples, failures);
    $display("END reset_x");
    $finish;
  end

endmodule
