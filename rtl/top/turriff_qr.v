module turriff_qr (
  input          clk,
  input          rst_n,
  input          axi_aclk,
  input          axi_aresetn,

  input  [511:0] mat_in_data,
  input          mat_in_valid,
  output         mat_in_ready,
  output [511:0] res_out_data,
  output         res_out_valid,
  input          res_out_ready,

  input  [11:0]  s_axi_awaddr,
  input          s_axi_awvalid,
  output         s_axi_awready,
  input  [31:0]  s_axi_wdata,
  input  [3:0]   s_axi_wstrb,
  input          s_axi_wvalid,
  output         s_axi_wready,
  output [1:0]   s_axi_bresp,
  output         s_axi_bvalid,
  input          s_axi_bready,
  input  [11:0]  s_axi_araddr,
  input          s_axi_arvalid,
  output         s_axi_arready,
  output [31:0]  s_axi_rdata,
  output [1:0]   s_axi_rresp,
  output         s_axi_rvalid,
  input          s_axi_rready,
  output         irq,

  input          scan_en,
  input  [20:0]  scan_in,
  output [20:0]  scan_out
);

  // resets
  // The stream handshakes take the core reset from its pin register, so they
  // fall one cycle sooner. The rest of the top and the tiles take one more stage.
  reg core_pin_reset_n;
  reg core_reset_n;
  reg tile_reset_n;
  reg axi_reset_n;

  always @(posedge clk) begin
    core_pin_reset_n <= rst_n;
    core_reset_n <= core_pin_reset_n;
    tile_reset_n <= core_pin_reset_n;
  end

  always @(posedge axi_aclk) begin
    axi_reset_n <= axi_aresetn;
  end

  // control registers and bus
  wire        control_start;
  wire        control_mode;
  wire [9:0]  control_rows;
  wire [15:0] control_nblk;
  wire [4:0]  irq_enable;
  wire [4:0]  flags_clear;
  wire [2:0]  status;
  wire [4:0]  flags;
  wire [15:0] column_loop_cycles;
  wire [31:0] trailing_cycles;
  wire [31:0] wait_cycles;
  wire [31:0] job_cycles;
  wire [9:0]  panel_rows;

  axi_regs u_axi_regs (
    .axi_aclk(axi_aclk),
    .reset_n(axi_reset_n),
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
    .control_start(control_start),
    .control_mode(control_mode),
    .control_rows(control_rows),
    .control_nblk(control_nblk),
    .irq_enable(irq_enable),
    .flags_clear(flags_clear),
    .status(status),
    .flags(flags),
    .column_loop_cycles(column_loop_cycles),
    .trailing_cycles(trailing_cycles),
    .wait_cycles(wait_cycles),
    .job_cycles(job_cycles),
    .panel_rows(panel_rows)
  );

  // tile buses
  wire         cmd_valid;
  wire         cmd_op;
  wire         cmd_buf;
  wire [5:0]   cmd_np;
  wire         din_valid;
  wire [1:0]   din_sel;
  wire [4:0]   din_col;
  wire [4:0]   din_pair;
  wire [511:0] din_data;
  wire         dout_req;
  wire [1:0]   dout_sel;
  wire [4:0]   dout_col;
  wire [4:0]   dout_pair;
  wire [7:0]   dout_valid;
  wire [511:0] dout_data;
  wire [7:0]   up_valid;
  wire [15:0]  up_tag;
  wire [7:0]   up_zero;
  wire [271:0] up_data;
  wire [7:0]   dn_valid;
  wire [15:0]  dn_tag;
  wire [271:0] dn_data;
  wire [7:0]   status_busy;
  wire [7:0]   status_loop;
  wire [7:0]   status_overflow;
  wire [7:0]   status_nan;

  // sequencer
  wire star_overflow;
  wire star_nan;
  wire norm_overflow;
  wire norm_nan;

  qr_sequencer u_sequencer (
    .clk(clk),
    .reset_n(core_reset_n),
    .port_reset_n(core_pin_reset_n),
    .control_start(control_start),
    .control_mode(control_mode),
    .control_rows(control_rows),
    .control_nblk(control_nblk),
    .flags_clear(flags_clear),
    .overflow_event(star_overflow | norm_overflow),
    .nan_event(star_nan | norm_nan),
    .tile_busy(status_busy[0]),
    .tile_loop(status_loop[0]),
    .mat_in_valid(mat_in_valid),
    .mat_in_ready(mat_in_ready),
    .din_valid(din_valid),
    .din_sel(din_sel),
    .din_col(din_col),
    .din_pair(din_pair),
    .res_out_valid(res_out_valid),
    .res_out_ready(res_out_ready),
    .dout_req(dout_req),
    .dout_sel(dout_sel),
    .dout_col(dout_col),
    .dout_pair(dout_pair),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_buf(cmd_buf),
    .cmd_np(cmd_np),
    .status(status),
    .flags(flags),
    .column_loop_cycles(column_loop_cycles),
    .trailing_cycles(trailing_cycles),
    .wait_cycles(wait_cycles),
    .job_cycles(job_cycles),
    .panel_rows(panel_rows)
  );

  // stream distributor
  distributor u_distributor (
    .clk(clk),
    .port_reset_n(core_pin_reset_n),
    .scan_en(scan_en),
    .mat_in_data(mat_in_data),
    .mat_in_ready(mat_in_ready),
    .tile_din_data(din_data),
    .tile_dout_valid(dout_valid),
    .tile_dout_data(dout_data),
    .res_out_data(res_out_data),
    .res_out_valid(res_out_valid),
    .res_out_ready(res_out_ready)
  );

  // star and norm unit
  wire        tree_valid;
  wire [1:0]  tree_tag;
  wire        tree_zero;
  wire [33:0] tree_data;
  wire        norm_valid;
  wire [1:0]  norm_tag;
  wire [33:0] norm_data;

  star u_star (
    .clk(clk),
    .reset_n(core_reset_n),
    .tile_up_valid(up_valid[0]),
    .tile_up_tag(up_tag[1:0]),
    .tile_up_zero(up_zero),
    .tile_up_data(up_data),
    .tile_status_overflow(status_overflow),
    .tile_status_nan(status_nan),
    .tree_valid(tree_valid),
    .tree_tag(tree_tag),
    .tree_zero(tree_zero),
    .tree_data(tree_data),
    .norm_valid(norm_valid),
    .norm_tag(norm_tag),
    .norm_data(norm_data),
    .tile_dn_valid(dn_valid),
    .tile_dn_tag(dn_tag),
    .tile_dn_data(dn_data),
    .overflow_event(star_overflow),
    .nan_event(star_nan)
  );

  norm_unit u_norm (
    .clk(clk),
    .reset_n(core_reset_n),
    .tree_valid(tree_valid),
    .tree_tag(tree_tag),
    .tree_zero(tree_zero),
    .tree_data(tree_data),
    .norm_valid(norm_valid),
    .norm_tag(norm_tag),
    .norm_data(norm_data),
    .overflow_event(norm_overflow),
    .nan_event(norm_nan)
  );

  // tile scan inputs
  // Each tile chain enters through an AND with scan_en, which the flow places
  // beside the west-edge pin. In func the tile scan inputs are then constant,
  // so no path runs from those pins across the die within the tile budgets.
  wire [15:0] tile_scan_in;

  genvar chain;
  generate
    for (chain = 0; chain < 16; chain = chain + 1) begin : g_scan_in
      scan_gate u_gate (
        .data(scan_in[chain]),
        .scan_en(scan_en),
        .gated(tile_scan_in[chain])
      );
    end
  endgenerate

  // tiles
  // The tiles run in lockstep, so the sequencer and the star take valids, tags
  // and status from tile 0 alone.
  qr_tile u_tile0 (
    .clk(clk),
    .rst_n(tile_reset_n),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .cmd_tile(3'd0),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_buf(cmd_buf),
    .cmd_np(cmd_np),
    .din_valid(din_valid),
    .din_sel(din_sel),
    .din_col(din_col),
    .din_pair(din_pair),
    .din_data(din_data[63:0]),
    .dout_req(dout_req),
    .dout_sel(dout_sel),
    .dout_col(dout_col),
    .dout_pair(dout_pair),
    .dout_valid(dout_valid[0]),
    .dout_data(dout_data[63:0]),
    .up_valid(up_valid[0]),
    .up_tag(up_tag[1:0]),
    .up_zero(up_zero[0]),
    .up_data(up_data[33:0]),
    .dn_valid(dn_valid[0]),
    .dn_tag(dn_tag[1:0]),
    .dn_data(dn_data[33:0]),
    .status_busy(status_busy[0]),
    .status_loop(status_loop[0]),
    .status_overflow(status_overflow[0]),
    .status_nan(status_nan[0])
  );

  qr_tile u_tile1 (
    .clk(clk),
    .rst_n(tile_reset_n),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .cmd_tile(3'd1),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_buf(cmd_buf),
    .cmd_np(cmd_np),
    .din_valid(din_valid),
    .din_sel(din_sel),
    .din_col(din_col),
    .din_pair(din_pair),
    .din_data(din_data[127:64]),
    .dout_req(dout_req),
    .dout_sel(dout_sel),
    .dout_col(dout_col),
    .dout_pair(dout_pair),
    .dout_valid(dout_valid[1]),
    .dout_data(dout_data[127:64]),
    .up_valid(up_valid[1]),
    .up_tag(up_tag[3:2]),
    .up_zero(up_zero[1]),
    .up_data(up_data[67:34]),
    .dn_valid(dn_valid[1]),
    .dn_tag(dn_tag[3:2]),
    .dn_data(dn_data[67:34]),
    .status_busy(status_busy[1]),
    .status_loop(status_loop[1]),
    .status_overflow(status_overflow[1]),
    .status_nan(status_nan[1])
  );

  qr_tile u_tile2 (
    .clk(clk),
    .rst_n(tile_reset_n),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .cmd_tile(3'd2),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_buf(cmd_buf),
    .cmd_np(cmd_np),
    .din_valid(din_valid),
    .din_sel(din_sel),
    .din_col(din_col),
    .din_pair(din_pair),
    .din_data(din_data[191:128]),
    .dout_req(dout_req),
    .dout_sel(dout_sel),
    .dout_col(dout_col),
    .dout_pair(dout_pair),
    .dout_valid(dout_valid[2]),
    .dout_data(dout_data[191:128]),
    .up_valid(up_valid[2]),
    .up_tag(up_tag[5:4]),
    .up_zero(up_zero[2]),
    .up_data(up_data[101:68]),
    .dn_valid(dn_valid[2]),
    .dn_tag(dn_tag[5:4]),
    .dn_data(dn_data[101:68]),
    .status_busy(status_busy[2]),
    .status_loop(status_loop[2]),
    .status_overflow(status_overflow[2]),
    .status_nan(status_nan[2])
  );

  qr_tile u_tile3 (
    .clk(clk),
    .rst_n(tile_reset_n),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .cmd_tile(3'd3),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_buf(cmd_buf),
    .cmd_np(cmd_np),
    .din_valid(din_valid),
    .din_sel(din_sel),
    .din_col(din_col),
    .din_pair(din_pair),
    .din_data(din_data[255:192]),
    .dout_req(dout_req),
    .dout_sel(dout_sel),
    .dout_col(dout_col),
    .dout_pair(dout_pair),
    .dout_valid(dout_valid[3]),
    .dout_data(dout_data[255:192]),
    .up_valid(up_valid[3]),
    .up_tag(up_tag[7:6]),
    .up_zero(up_zero[3]),
    .up_data(up_data[135:102]),
    .dn_valid(dn_valid[3]),
    .dn_tag(dn_tag[7:6]),
    .dn_data(dn_data[135:102]),
    .status_busy(status_busy[3]),
    .status_loop(status_loop[3]),
    .status_overflow(status_overflow[3]),
    .status_nan(status_nan[3])
  );

  qr_tile u_tile4 (
    .clk(clk),
    .rst_n(tile_reset_n),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .cmd_tile(3'd4),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_buf(cmd_buf),
    .cmd_np(cmd_np),
    .din_valid(din_valid),
    .din_sel(din_sel),
    .din_col(din_col),
    .din_pair(din_pair),
    .din_data(din_data[319:256]),
    .dout_req(dout_req),
    .dout_sel(dout_sel),
    .dout_col(dout_col),
    .dout_pair(dout_pair),
    .dout_valid(dout_valid[4]),
    .dout_data(dout_data[319:256]),
    .up_valid(up_valid[4]),
    .up_tag(up_tag[9:8]),
    .up_zero(up_zero[4]),
    .up_data(up_data[169:136]),
    .dn_valid(dn_valid[4]),
    .dn_tag(dn_tag[9:8]),
    .dn_data(dn_data[169:136]),
    .status_busy(status_busy[4]),
    .status_loop(status_loop[4]),
    .status_overflow(status_overflow[4]),
    .status_nan(status_nan[4])
  );

  qr_tile u_tile5 (
    .clk(clk),
    .rst_n(tile_reset_n),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[11:10]),
    .scan_out(scan_out[11:10]),
    .cmd_tile(3'd5),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_buf(cmd_buf),
    .cmd_np(cmd_np),
    .din_valid(din_valid),
    .din_sel(din_sel),
    .din_col(din_col),
    .din_pair(din_pair),
    .din_data(din_data[383:320]),
    .dout_req(dout_req),
    .dout_sel(dout_sel),
    .dout_col(dout_col),
    .dout_pair(dout_pair),
    .dout_valid(dout_valid[5]),
    .dout_data(dout_data[383:320]),
    .up_valid(up_valid[5]),
    .up_tag(up_tag[11:10]),
    .up_zero(up_zero[5]),
    .up_data(up_data[203:170]),
    .dn_valid(dn_valid[5]),
    .dn_tag(dn_tag[11:10]),
    .dn_data(dn_data[203:170]),
    .status_busy(status_busy[5]),
    .status_loop(status_loop[5]),
    .status_overflow(status_overflow[5]),
    .status_nan(status_nan[5])
  );

  qr_tile u_tile6 (
    .clk(clk),
    .rst_n(tile_reset_n),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[13:12]),
    .scan_out(scan_out[13:12]),
    .cmd_tile(3'd6),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_buf(cmd_buf),
    .cmd_np(cmd_np),
    .din_valid(din_valid),
    .din_sel(din_sel),
    .din_col(din_col),
    .din_pair(din_pair),
    .din_data(din_data[447:384]),
    .dout_req(dout_req),
    .dout_sel(dout_sel),
    .dout_col(dout_col),
    .dout_pair(dout_pair),
    .dout_valid(dout_valid[6]),
    .dout_data(dout_data[447:384]),
    .up_valid(up_valid[6]),
    .up_tag(up_tag[13:12]),
    .up_zero(up_zero[6]),
    .up_data(up_data[237:204]),
    .dn_valid(dn_valid[6]),
    .dn_tag(dn_tag[13:12]),
    .dn_data(dn_data[237:204]),
    .status_busy(status_busy[6]),
    .status_loop(status_loop[6]),
    .status_overflow(status_overflow[6]),
    .status_nan(status_nan[6])
  );

  qr_tile u_tile7 (
    .clk(clk),
    .rst_n(tile_reset_n),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[15:14]),
    .scan_out(scan_out[15:14]),
    .cmd_tile(3'd7),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_buf(cmd_buf),
    .cmd_np(cmd_np),
    .din_valid(din_valid),
    .din_sel(din_sel),
    .din_col(din_col),
    .din_pair(din_pair),
    .din_data(din_data[511:448]),
    .dout_req(dout_req),
    .dout_sel(dout_sel),
    .dout_col(dout_col),
    .dout_pair(dout_pair),
    .dout_valid(dout_valid[7]),
    .dout_data(dout_data[511:448]),
    .up_valid(up_valid[7]),
    .up_tag(up_tag[15:14]),
    .up_zero(up_zero[7]),
    .up_data(up_data[271:238]),
    .dn_valid(dn_valid[7]),
    .dn_tag(dn_tag[15:14]),
    .dn_data(dn_data[271:238]),
    .status_busy(status_busy[7]),
    .status_loop(status_loop[7]),
    .status_overflow(status_overflow[7]),
    .status_nan(status_nan[7])
  );

  // top chains, stitched by the flow
  assign scan_out[20:16] = 5'b00000;

endmodule
