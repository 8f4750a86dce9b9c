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
  output reg        dout_valid,
  output reg [63:0] dout_data,
  output reg        up_valid,
  output reg [1:0]  up_tag,
  output reg        up_zero,
  output reg [33:0] up_data,
  input         dn_valid,
  input  [1:0]  dn_tag,
  input  [33:0] dn_data,
  output reg    status_busy,
  output reg    status_loop,
  output        status_overflow,
  output        status_nan
);
  // protocol misses seen by the stand-in
  integer errors = 0;
  integer loops_seen = 0;
  integer sums_seen = 0;
  integer factor_cycles = 300;
  integer trail_cycles = 400;

  assign scan_out = scan_in;
  assign status_overflow = 1'b0;
  assign status_nan = 1'b0;

  reg [63:0] panel [0:1023];
  reg [63:0] buffer [0:1023];
  reg [63:0] tfac [0:63];

  // input registers
  reg        cmd_valid_q, cmd_op_q, cmd_buf_q;
  reg [5:0]  cmd_np_q;
  reg        din_valid_q;
  reg [1:0]  din_sel_q;
  reg [4:0]  din_col_q, din_pair_q;
  reg [63:0] din_data_q;
  reg        dout_req_q;
  reg [1:0]  dout_sel_q;
  reg [4:0]  dout_col_q, dout_pair_q;
  reg        dn_valid_q;
  reg [1:0]  dn_tag_q;
  reg [33:0] dn_data_q;
  reg        read_valid;
  reg [63:0] read_data;

  // running command
  reg        running;
  reg        run_op;
  reg        run_buf;
  integer    run_count;
  integer    now = 0;
  integer    sigma_sent;
  integer    sum_times [$];
  integer    sum_sent;
  integer    k;

  function automatic [63:0] tword(input [4:0] col, input [4:0] beat, input [2:0] tile);
    tword = {8'hA5, 3'd0, col, 3'd0, beat, 5'd0, tile, 32'h0BADF00D};
  endfunction

  always @(posedge clk) begin
    now <= now + 1;
    if (!rst_n) begin
      cmd_valid_q <= 0;
      din_valid_q <= 0;
      dout_req_q <= 0;
      dn_valid_q <= 0;
      read_valid <= 0;
      dout_valid <= 0;
      up_valid <= 0;
      status_busy <= 0;
      status_loop <= 0;
      running <= 0;
      sum_times.delete();
      sigma_sent = -1;
    end else begin
      cmd_valid_q <= cmd_valid;
      cmd_op_q <= cmd_op;
      cmd_buf_q <= cmd_buf;
      cmd_np_q <= cmd_np;
      din_valid_q <= din_valid;
      din_sel_q <= din_sel;
      din_col_q <= din_col;
      din_pair_q <= din_pair;
      din_data_q <= din_data;
      dout_req_q <= dout_req;
      dout_sel_q <= dout_sel;
      dout_col_q <= dout_col;
      dout_pair_q <= dout_pair;
      dn_valid_q <= dn_valid;
      dn_tag_q <= dn_tag;
      dn_data_q <= dn_data;

      // stream words, refused for the array that a command uses
      if (din_valid_q) begin
        if (running & ((run_op == 0) | (din_sel_q == {1'b1, run_buf}))) begin
          errors = errors + 1;
          $display("tile %0d: din sel %0d while busy", cmd_tile, din_sel_q);
        end
        if (din_sel_q == 2'd0) panel[{din_col_q, din_pair_q}] <= din_data_q;
        else if (din_sel_q[1]) buffer[{din_sel_q[0], din_col_q[3:0], din_pair_q}] <= din_data_q;
        else errors = errors + 1;
      end
      read_valid <= dout_req_q;
      if (dout_req_q) begin
        if (running & ((run_op == 0) | (dout_sel_q == {1'b1, run_buf}))) begin
          errors = errors + 1;
          $display("tile %0d: dout sel %0d while busy", cmd_tile, dout_sel_q);
        end
        case (dout_sel_q)
          2'd0: read_data <= panel[{dout_col_q, dout_pair_q}];
          2'd1: read_data <= tfac[{dout_col_q, dout_pair_q[0]}];
          default: read_data <= buffer[{dout_sel_q[0], dout_col_q[3:0], dout_pair_q}];
        endcase
      end
      dout_valid <= read_valid;
      dout_data <= read_data;

      // commands
      up_valid <= 0;
      if (cmd_valid_q) begin
        if (running) errors = errors + 1;
        running <= 1;
        run_op <= cmd_op_q;
        run_buf <= cmd_buf_q;
        run_count <= 0;
        status_busy <= 1;
      end else if (running) begin
        run_count <= run_count + 1;
        if (run_op == 0) begin
          // two column loops, the second a zero column, each after a SUM
          if (run_count == 10 || run_count == 110) begin
            up_valid <= 1;
            up_tag <= 2'd0;
            up_zero <= 0;
            up_data <= {1'b0, 10'd511 + cmd_tile, 23'd0};
            sum_times.push_back(now + 1);
          end
          if (run_count == 20 || run_count == 120) begin
            up_valid <= 1;
            up_tag <= 2'd1;
            up_zero <= 0;
            up_data <= (cmd_tile == 0) ? {1'b1, 10'd512, 23'd0} : {1'b1, 33'd0};
            sum_times.push_back(now + 1);
          end
          if (run_count == 30 || run_count == 130) begin
            up_valid <= 1;
            up_tag <= 2'd2;
            up_zero <= run_count == 130;
            up_data <= {1'b0, 10'd511, 23'd0};
            sigma_sent = now + 1;
          end
          if (run_count == factor_cycles - 1) begin
            for (k = 0; k < 1024; k = k + 1) panel[k] = ~panel[k];
            for (k = 0; k < 64; k = k + 1) tfac[k] = tword(k >> 1, k & 1, cmd_tile);
          end
          if (run_count == factor_cycles) begin
            running <= 0;
            status_busy <= 0;
          end
        end else begin
          if (run_count == trail_cycles - 1) begin
            for (k = 0; k < 512; k = k + 1) buffer[{run_buf, k[8:0]}] = ~buffer[{run_buf, k[8:0]}];
          end
          if (run_count == trail_cycles) begin
            running <= 0;
            status_busy <= 0;
          end
        end
      end

      // down-link checks
      if (sigma_sent >= 0 && now == sigma_sent) status_loop <= 1;
      if (dn_valid_q) begin
        if (dn_tag_q == 2'd0) begin
          sums_seen = sums_seen + 1;
          sum_sent = (sum_times.size() > 0) ? sum_times.pop_front() : -100;
          if (now != sum_sent + 14) begin
            errors = errors + 1;
            $display("tile %0d: SUM at %0d, sent %0d", cmd_tile, now, sum_sent);
          end
        end else if (now != sigma_sent + 50 + dn_tag_q) begin
          errors = errors + 1;
          $display("tile %0d: tag %0d at %0d, sigma %0d", cmd_tile, dn_tag_q, now, sigma_sent);
        end
        if (dn_tag_q == 2'd3) begin
          loops_seen = loops_seen + 1;
          status_loop <= 0;
        end
      end
    end
  end
endmodule
