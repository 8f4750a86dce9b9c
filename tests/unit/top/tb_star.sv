`timescale 1ns / 1ps

module tb_star;

  localparam CASES = 61;
  localparam WORDS = 31;

  reg clk = 0;
  always #5 clk = ~clk;
  reg reset_n = 0;

  // tile up-link output registers
  reg         up_valid = 0;
  reg [1:0]   up_tag = 0;
  reg [7:0]   up_zero = 0;
  reg [271:0] up_data = 0;

  wire        tree_valid;
  wire [1:0]  tree_tag;
  wire        tree_zero;
  wire [33:0] tree_data;
  wire        norm_valid;
  wire [1:0]  norm_tag;
  wire [33:0] norm_data;
  wire [7:0]  dn_valid;
  wire [15:0] dn_tag;
  wire [271:0] dn_data;
  wire star_overflow, star_nan, norm_overflow, norm_nan;

  star u_star (
    .clk(clk), .reset_n(reset_n),
    .tile_up_valid(up_valid), .tile_up_tag(up_tag), .tile_up_zero(up_zero), .tile_up_data(up_data),
    .tile_status_overflow(8'd0), .tile_status_nan(8'd0),
    .tree_valid(tree_valid), .tree_tag(tree_tag), .tree_zero(tree_zero), .tree_data(tree_data),
    .norm_valid(norm_valid), .norm_tag(norm_tag), .norm_data(norm_data),
    .tile_dn_valid(dn_valid), .tile_dn_tag(dn_tag), .tile_dn_data(dn_data),
    .overflow_event(star_overflow), .nan_event(star_nan)
  );

  norm_unit u_norm (
    .clk(clk), .reset_n(reset_n),
    .tree_valid(tree_valid), .tree_tag(tree_tag), .tree_zero(tree_zero), .tree_data(tree_data),
    .norm_valid(norm_valid), .norm_tag(norm_tag), .norm_data(norm_data),
    .overflow_event(norm_overflow), .nan_event(norm_nan)
  );

  // tile input registers
  reg [7:0]   in_valid;
  reg [15:0]  in_tag;
  reg [271:0] in_data;
  always @(posedge clk) begin
    in_valid <= reset_n ? dn_valid : 8'd0;
    in_tag <= dn_tag;
    in_data <= dn_data;
  end

  reg [33:0] cases [0:CASES*WORDS-1];
  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  integer failures = 0;
  integer checks = 0;
  string break_name;

  task automatic check(input bit ok, input string what);
    checks = checks + 1;
    if (!ok) begin
      failures = failures + 1;
      $display("MISS cycle %0d: %s", cycle, what);
    end
  endtask

  // expected down-link traffic, by the cycle it stands in the tile input registers
  integer expect_cycle [$];
  reg [1:0] expect_tag [$];
  reg [33:0] expect_data [$];
  reg [2:0] events;

  always @(posedge clk) begin
    if (reset_n) begin
      events = events | {1'b0, star_nan | norm_nan, star_overflow | norm_overflow};
    end
    if (in_valid != 8'd0) begin
      integer t;
      check(in_valid == 8'hFF, "down-link reaches every tile");
      if (expect_cycle.size() == 0) begin
        check(0, "down-link value nobody sent");
      end else begin
        integer when;
        reg [1:0] tag;
        reg [33:0] data;
        when = expect_cycle.pop_front();
        tag = expect_tag.pop_front();
        data = expect_data.pop_front();
        for (t = 0; t < 8; t = t + 1) begin
          check(in_tag[2*t +: 2] == tag, $sformatf("tile %0d tag %0d, expected %0d", t, in_tag[2*t +: 2], tag));
          check(in_data[34*t +: 34] == data, $sformatf("tile %0d tag %0d data %h, expected %h", t, tag, in_data[34*t +: 34], data));
        end
        check(cycle == when, $sformatf("tag %0d in cycle %0d, expected %0d", tag, cycle, when));
      end
    end
  end

  task automatic send(input [1:0] tag, input integer base, input [7:0] zero);
    integer t;
    @(negedge clk);
    up_valid = 1;
    up_tag = tag;
    up_zero = zero;
    for (t = 0; t < 8; t = t + 1) up_data[34*t +: 34] = cases[base + t];
    @(negedge clk);
    up_valid = 0;
    up_data = {8{1'b1, 33'd0}};
  endtask

  integer n, k, base, sent, latency_sum, latency_loop;
  reg [2:0] expected_events;

  initial begin
    if (!$value$plusargs("break=%s", break_name)) break_name = "";
    latency_sum = (break_name == "latency") ? 15 : 14;
    latency_loop = 51;
    $readmemh("build/unit_top/star_cases.hex", cases);
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset_n = 1;
    repeat (4) @(posedge clk);
    for (n = 0; n < CASES; n = n + 1) begin
      base = n * WORDS;
      events = 0;
      // SUM, then ALPHA, then SIGMA, two cycles apart
      send(2'd0, base, 8'd0);
      sent = cycle - 1;
      expect_cycle.push_back(sent + latency_sum); expect_tag.push_back(2'd0); expect_data.push_back(cases[base + 25]);
      @(negedge clk);
      send(2'd1, base + 8, 8'd0);
      expect_cycle.push_back(sent + 3 + latency_sum); expect_tag.push_back(2'd0); expect_data.push_back(cases[base + 26]);
      @(negedge clk);
      send(2'd2, base + 16, cases[base + 24][7:0]);
      expect_cycle.push_back(sent + 6 + latency_loop); expect_tag.push_back(2'd1); expect_data.push_back(cases[base + 27]);
      expect_cycle.push_back(sent + 6 + latency_loop + 1); expect_tag.push_back(2'd2); expect_data.push_back(cases[base + 28]);
      expect_cycle.push_back(sent + 6 + latency_loop + 2); expect_tag.push_back(2'd3); expect_data.push_back(cases[base + 29]);
      repeat (70) @(posedge clk);
      expected_events = cases[base + 30][2:0];
      check(expect_cycle.size() == 0, $sformatf("case %0d: %0d values never arrived", n, expect_cycle.size()));
      check(events == expected_events, $sformatf("case %0d: events %b, expected %b", n, events, expected_events));
    end
    $display("checks %0d, misses %0d", checks, failures);
    if (failures == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #1_000_000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
