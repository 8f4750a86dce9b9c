module qr_sequencer (
  input             clk,
  input             reset_n,
  input             port_reset_n,

  input             control_start,
  input             control_mode,
  input      [9:0]  control_rows,
  input      [15:0] control_nblk,
  input      [4:0]  flags_clear,

  input             overflow_event,
  input             nan_event,
  input             tile_busy,
  input             tile_loop,

  input             mat_in_valid,
  output reg        mat_in_ready,
  output            din_valid,
  output reg [1:0]  din_sel,
  output reg [4:0]  din_col,
  output reg [4:0]  din_pair,

  input             res_out_valid,
  input             res_out_ready,
  output reg        dout_req,
  output reg [1:0]  dout_sel,
  output reg [4:0]  dout_col,
  output reg [4:0]  dout_pair,

  output reg        cmd_valid,
  output reg        cmd_op,
  output reg        cmd_buf,
  output reg [5:0]  cmd_np,

  output     [2:0]  status,
  output reg [4:0]  flags,
  output reg [15:0] column_loop_cycles,
  output reg [31:0] trailing_cycles,
  output reg [31:0] wait_cycles,
  output reg [31:0] job_cycles,
  output reg [9:0]  panel_rows
);

  localparam OP_FACTOR = 1'b0;
  localparam OP_TRAIL = 1'b1;

  localparam SEL_PANEL = 2'd0;
  localparam SEL_T = 2'd1;
  localparam SEL_BUFFER = 2'b10;

  localparam STREAM_IDLE = 2'd0;
  localparam STREAM_FILL = 2'd1;
  localparam STREAM_DRAIN = 2'd2;
  localparam STREAM_FLUSH = 2'd3;

  localparam BLOCK_IDLE = 2'd0;
  localparam BLOCK_RISE = 2'd1;
  localparam BLOCK_FALL = 2'd2;

  localparam FLAG_DONE = 0;
  localparam FLAG_ERROR = 1;
  localparam FLAG_OVERFLOW = 2;
  localparam FLAG_RESERVED = 3;
  localparam FLAG_NAN = 4;

  // job state
  reg        busy;
  reg        job_mode;
  reg [9:0]  job_rows;
  reg [5:0]  job_np;
  reg [15:0] job_nblk;
  reg        panel_valid;

  assign status = {job_mode, panel_valid, busy};

  // start edge and legality
  // The previous START value follows START in reset as well, so a START level
  // that spans the end of a core reset is not taken.
  reg start_seen;

  always @(posedge clk) begin
    start_seen <= control_start;
  end

  wire start_edge = control_start & ~start_seen;
  wire rows_legal = (control_rows[4:0] == 5'd0) & (control_rows != 10'd0) & (~control_rows[9] | (control_rows[8:0] == 9'd0));
  wire nblk_legal = control_nblk != 16'd0;
  wire panel_match = panel_valid & (panel_rows == control_rows);
  wire start_legal = rows_legal & nblk_legal & ~busy & (~control_mode | panel_match);
  wire start_accept = start_edge & start_legal;
  wire start_refuse = start_edge & ~start_legal;

  // tile status
  reg tile_busy_seen;
  reg tile_loop_seen;

  always @(posedge clk) begin
    if (!reset_n) begin
      tile_busy_seen <= 1'b0;
      tile_loop_seen <= 1'b0;
    end else begin
      tile_busy_seen <= tile_busy;
      tile_loop_seen <= tile_loop;
    end
  end

  // block bookkeeping
  reg [15:0] fills_done;
  reg [15:0] blocks_started;
  reg [15:0] drains_done;
  reg [1:0]  stream_state;
  reg [1:0]  block_state;

  wire block_running = block_state != BLOCK_IDLE;
  wire [15:0] blocks_ended = blocks_started - {15'd0, block_running};
  wire [16:0] drains_ahead = {1'b0, drains_done} + 17'd1;
  wire fill_wanted = (fills_done != job_nblk) & ({1'b0, fills_done} <= drains_ahead);
  wire drain_wanted = drains_done != blocks_ended;
  wire block_wanted = busy & ~block_running & (blocks_started != job_nblk) & (fills_done != blocks_started);
  wire block_end = (block_state == BLOCK_FALL) & ~tile_busy_seen;
  wire fill_begin = busy & (stream_state == STREAM_IDLE) & fill_wanted;
  wire drain_begin = busy & (stream_state == STREAM_IDLE) & ~fill_wanted & drain_wanted;
  wire [1:0] fill_sel = job_mode ? {1'b1, fills_done[0]} : SEL_PANEL;
  wire [1:0] drain_sel = job_mode ? {1'b1, drains_done[0]} : SEL_PANEL;

  // matrix-in acceptance
  // Ready is set one cycle ahead and counts the beat that may be taken in the
  // current cycle, so no beat beyond the fill is ever taken.
  reg  [10:0] fill_remaining;
  reg         beat_taken;
  wire [4:0]  last_col = job_mode ? 5'd15 : 5'd31;
  wire [10:0] fill_beats = job_mode ? {1'b0, job_np, 4'd0} : {job_np, 5'd0};
  wire [10:0] fill_next = fill_remaining - {10'd0, beat_taken};
  wire [1:0]  beats_pending = {1'b0, beat_taken} + {1'b0, mat_in_ready};
  wire        fill_end = (stream_state == STREAM_FILL) & (fill_remaining == 11'd0);

  always @(posedge clk) begin
    if (!port_reset_n) begin
      beat_taken <= 1'b0;
      mat_in_ready <= 1'b0;
    end else begin
      beat_taken <= mat_in_valid & mat_in_ready;
      mat_in_ready <= fill_remaining > {9'd0, beats_pending};
    end
  end

  assign din_valid = beat_taken;

  always @(posedge clk) begin
    if (!reset_n) begin
      fill_remaining <= 11'd0;
    end else if (fill_begin) begin
      fill_remaining <= fill_beats;
    end else begin
      fill_remaining <= fill_next;
    end
  end

  // din position, advanced after each beat
  always @(posedge clk) begin
    if (fill_begin) begin
      din_sel <= fill_sel;
      din_col <= 5'd0;
      din_pair <= 5'd0;
    end else if (beat_taken) begin
      if ({1'b0, din_pair} == job_np - 6'd1) begin
        din_pair <= 5'd0;
        din_col <= din_col + 5'd1;
      end else begin
        din_pair <= din_pair + 5'd1;
      end
    end
  end

  // results-out requests
  // Every request holds one of the two result entries from its issue until
  // its beat is taken, so the tiles never return a beat that has no room.
  reg  [1:0] outstanding;
  reg  [4:0] drain_col;
  reg  [4:0] drain_pair;
  reg  [1:0] drain_sel_now;
  reg  [4:0] drain_last_pair;
  reg        drain_t_next;
  wire       beat_given = res_out_valid & res_out_ready;
  wire       request = (stream_state == STREAM_DRAIN) & ~outstanding[1];
  wire       request_col_end = drain_pair == drain_last_pair;
  wire       request_end = request & request_col_end & (drain_col == last_col);
  wire [1:0] outstanding_next = outstanding + {1'b0, request} - {1'b0, beat_given};
  wire       flush_end = (stream_state == STREAM_FLUSH) & (outstanding_next == 2'd0);

  always @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= 2'd0;
      dout_req <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      dout_req <= request;
    end
  end

  always @(posedge clk) begin
    if (request) begin
      dout_sel <= drain_sel_now;
      dout_col <= drain_col;
      dout_pair <= drain_pair;
    end
  end

  always @(posedge clk) begin
    if (drain_begin) begin
      drain_sel_now <= drain_sel;
      drain_col <= 5'd0;
      drain_pair <= 5'd0;
      drain_last_pair <= job_np[4:0] - 5'd1;
      drain_t_next <= ~job_mode;
    end else if (request_end & drain_t_next) begin
      drain_sel_now <= SEL_T;
      drain_col <= 5'd0;
      drain_pair <= 5'd0;
      drain_last_pair <= 5'd1;
      drain_t_next <= 1'b0;
    end else if (request) begin
      if (request_col_end) begin
        drain_pair <= 5'd0;
        drain_col <= drain_col + 5'd1;
      end else begin
        drain_pair <= drain_pair + 5'd1;
      end
    end
  end

  // stream steps
  always @(posedge clk) begin
    if (!reset_n) begin
      stream_state <= STREAM_IDLE;
      fills_done <= 16'd0;
      drains_done <= 16'd0;
    end else if (start_accept) begin
      fills_done <= 16'd0;
      drains_done <= 16'd0;
    end else begin
      case (stream_state)
        STREAM_IDLE: begin
          if (fill_begin) begin
            stream_state <= STREAM_FILL;
          end else if (drain_begin) begin
            stream_state <= STREAM_DRAIN;
          end
        end
        STREAM_FILL: begin
          if (fill_end) begin
            stream_state <= STREAM_IDLE;
            fills_done <= fills_done + 16'd1;
          end
        end
        STREAM_DRAIN: begin
          if (request_end & ~drain_t_next) begin
            stream_state <= STREAM_FLUSH;
          end
        end
        default: begin
          if (flush_end) begin
            stream_state <= STREAM_IDLE;
            drains_done <= drains_done + 16'd1;
          end
        end
      endcase
    end
  end

  // tile commands
  always @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid <= 1'b0;
      block_state <= BLOCK_IDLE;
      blocks_started <= 16'd0;
    end else begin
      cmd_valid <= block_wanted;
      if (start_accept) begin
        blocks_started <= 16'd0;
      end else if (block_wanted) begin
        blocks_started <= blocks_started + 16'd1;
      end
      case (block_state)
        BLOCK_IDLE: begin
          if (block_wanted) begin
            block_state <= BLOCK_RISE;
          end
        end
        BLOCK_RISE: begin
          if (tile_busy_seen) begin
            block_state <= BLOCK_FALL;
          end
        end
        default: begin
          if (block_end) begin
            block_state <= BLOCK_IDLE;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (block_wanted) begin
      cmd_op <= job_mode ? OP_TRAIL : OP_FACTOR;
      cmd_buf <= blocks_started[0];
      cmd_np <= job_np;
    end
  end

  // jobs
  wire job_end = flush_end & (drains_done == job_nblk - 16'd1);

  always @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      job_mode <= 1'b0;
      panel_valid <= 1'b0;
      panel_rows <= 10'd0;
    end else if (start_accept) begin
      busy <= 1'b1;
      job_mode <= control_mode;
      if (!control_mode) begin
        panel_valid <= 1'b0;
      end
    end else if (job_end) begin
      busy <= 1'b0;
      if (!job_mode) begin
        panel_valid <= 1'b1;
        panel_rows <= job_rows;
      end
    end
  end

  always @(posedge clk) begin
    if (start_accept) begin
      job_rows <= control_rows;
      job_np <= control_rows[9:4];
      job_nblk <= control_mode ? control_nblk : 16'd1;
    end
  end

  // cycle counters
  reg [15:0] loop_run;
  reg [31:0] busy_run;
  wire waiting = busy & job_mode & ~block_running & (blocks_started != 16'd0) & (blocks_started != job_nblk) & (fills_done == blocks_started);

  always @(posedge clk) begin
    if (!reset_n) begin
      loop_run <= 16'd0;
      busy_run <= 32'd0;
      column_loop_cycles <= 16'd0;
      trailing_cycles <= 32'd0;
      wait_cycles <= 32'd0;
      job_cycles <= 32'd0;
    end else begin
      loop_run <= tile_loop_seen ? loop_run + 16'd1 : 16'd0;
      if (~tile_loop_seen & (loop_run != 16'd0)) begin
        column_loop_cycles <= loop_run;
      end

      busy_run <= tile_busy_seen ? busy_run + 32'd1 : 32'd0;
      if (block_end & job_mode) begin
        trailing_cycles <= busy_run;
      end

      if (start_accept & control_mode) begin
        wait_cycles <= 32'd0;
      end else if (waiting) begin
        wait_cycles <= wait_cycles + 32'd1;
      end

      if (start_accept) begin
        job_cycles <= 32'd0;
      end else if (busy) begin
        job_cycles <= job_cycles + 32'd1;
      end
    end
  end

  // sticky flags
  // A host clear is a level that the core sees for two cycles. It acts in the
  // first only, so an event in either cycle is kept.
  reg  [4:0] clear_seen;
  wire [4:0] clear_now = flags_clear & ~clear_seen;
  wire [4:0] events;

  assign events[FLAG_DONE] = job_end;
  assign events[FLAG_ERROR] = start_refuse;
  assign events[FLAG_OVERFLOW] = overflow_event;
  assign events[FLAG_RESERVED] = 1'b0;
  assign events[FLAG_NAN] = nan_event;

  always @(posedge clk) begin
    clear_seen <= flags_clear;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      flags <= 5'd0;
    end else begin
      flags <= (flags & ~clear_now) | events;
    end
  end

endmodule
