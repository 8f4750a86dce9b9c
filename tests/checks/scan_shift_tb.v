`timescale 1ns/1ps
module scan_shift_tb;
  parameter CHAINS = 1;
  parameter CYCLES = 1;
  parameter PERIOD = 10.0;

  reg scan_clock = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  reg [CHAINS-1:0] pattern [0:CYCLES-1];
  reg [8*512-1:0] pattern_file;
  reg [8*512-1:0] trace_file;
  integer trace;
  integer cycle;

  `include "scan_shift_dut.vh"

  // scan_out is sampled at each falling edge, before scan_in changes, so
  // sample n follows n rising edges
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $display("scan_shift_tb: +pattern= and +trace= are needed");
      $finish(1);
    end
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("scan_shift_tb: cannot write %0s", trace_file);
      $finish(1);
    end

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      $fwrite(trace, "%b\n", scan_out);
      scan_in = pattern[cycle];
      #(PERIOD / 2) scan_clock = 1'b1;
      #(PERIOD / 2) scan_clock = 1'b0;
    end
    $fwrite(trace, "%b\n", scan_out);
    $fwrite(trace, "end\n");
    $fclose(trace);
    $finish(0);
  end
endmodule
