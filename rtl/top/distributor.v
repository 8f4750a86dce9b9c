module distributor (
  input              clk,
  input              port_reset_n,
  input              scan_en,

  input      [511:0] mat_in_data,
  input              mat_in_ready,
  output     [511:0] tile_din_data,

  input      [7:0]   tile_dout_valid,
  input      [511:0] tile_dout_data,
  output     [511:0] res_out_data,
  output reg         res_out_valid,
  input              res_out_ready
);

  // result entry state
  // Each column keeps its own copy of this state so that res_out_ready only
  // fans out within a column. The tiles run in lockstep, so every copy steps
  // through the same sequence as this one, which drives the valid pin. The
  // sequencer allows two beats in flight or held, so a beat never arrives
  // while both entries are full.
  reg result_held;

  always @(posedge clk) begin
    if (!port_reset_n) begin
      res_out_valid <= 1'b0;
      result_held <= 1'b0;
    end else if (~res_out_valid | res_out_ready) begin
      res_out_valid <= result_held | tile_dout_valid[0];
      result_held <= 1'b0;
    end else begin
      result_held <= result_held | tile_dout_valid[0];
    end
  end

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : col
      // matrix-in register
      wire in_clock;
      reg [127:0] in_data;

      clock_gate u_in_gate (
        .clk(clk),
        .enable(mat_in_ready),
        .scan_en(scan_en),
        .rst_n(port_reset_n),
        .gclk(in_clock)
      );

      always @(posedge in_clock) begin
        in_data <= mat_in_data[128*c +: 128];
      end

      assign tile_din_data[128*c +: 128] = in_data;

      // results-out entries
      reg out_full;
      reg hold_full;
      reg [127:0] out_data;
      reg [127:0] hold_data;
      wire arrive = tile_dout_valid[2*c];
      wire [127:0] arrive_data = tile_dout_data[128*c +: 128];
      wire out_free = ~out_full | res_out_ready;
      wire hold_clock;

      always @(posedge clk) begin
        if (!port_reset_n) begin
          out_full <= 1'b0;
          hold_full <= 1'b0;
        end else if (out_free) begin
          out_full <= hold_full | arrive;
          hold_full <= 1'b0;
        end else begin
          hold_full <= hold_full | arrive;
        end
      end

      always @(posedge clk) begin
        if (out_free) begin
          out_data <= hold_full ? hold_data : arrive_data;
        end
      end

      clock_gate u_hold_gate (
        .clk(clk),
        .enable(arrive & out_full),
        .scan_en(scan_en),
        .rst_n(port_reset_n),
        .gclk(hold_clock)
      );

      always @(posedge hold_clock) begin
        hold_data <= arrive_data;
      end

      assign res_out_data[128*c +: 128] = out_data;
    end
  endgenerate

endmodule
