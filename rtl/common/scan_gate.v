module scan_gate (
  input  data,
  input  scan_en,
  output gated
);

  assign gated = data & scan_en;

endmodule
