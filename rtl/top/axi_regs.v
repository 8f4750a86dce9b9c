module axi_regs (
  input             axi_aclk,
  input             reset_n,

  input      [11:0] s_axi_awaddr,
  input             s_axi_awvalid,
  output reg        s_axi_awready,
  input      [31:0] s_axi_wdata,
  input      [3:0]  s_axi_wstrb,
  input             s_axi_wvalid,
  output reg        s_axi_wready,
  output     [1:0]  s_axi_bresp,
  output reg        s_axi_bvalid,
  input             s_axi_bready,
  input      [11:0] s_axi_araddr,
  input             s_axi_arvalid,
  output reg        s_axi_arready,
  output reg [31:0] s_axi_rdata,
  output     [1:0]  s_axi_rresp,
  output reg        s_axi_rvalid,
  input             s_axi_rready,
  output reg        irq,

  output reg        control_start,
  output reg        control_mode,
  output reg [9:0]  control_rows,
  output reg [15:0] control_nblk,
  output reg [4:0]  irq_enable,
  output reg [4:0]  flags_clear,

  input      [2:0]  status,
  input      [4:0]  flags,
  input      [15:0] column_loop_cycles,
  input      [31:0] trailing_cycles,
  input      [31:0] wait_cycles,
  input      [31:0] job_cycles,
  input      [9:0]  panel_rows
);

  localparam ADDR_CONTROL = 10'h000;
  localparam ADDR_ROWS = 10'h001;
  localparam ADDR_NBLK = 10'h002;
  localparam ADDR_IRQ_ENABLE = 10'h003;
  localparam ADDR_STATUS = 10'h004;
  localparam ADDR_FLAGS = 10'h005;
  localparam ADDR_IRQ_PENDING = 10'h006;
  localparam ADDR_COLUMN_LOOP = 10'h008;
  localparam ADDR_TRAILING = 10'h009;
  localparam ADDR_WAIT = 10'h00A;
  localparam ADDR_JOB = 10'h00B;
  localparam ADDR_PANEL_ROWS = 10'h00C;

  // the fields of IRQ_ENABLE: [0] DONE, [1] ERROR, [2] OVERFLOW, [4] NAN
  localparam [4:0] IRQ_ENABLE_FIELDS = 5'b10111;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  wire [4:0] irq_pending = flags & irq_enable;

  // pin registers
  // The ready outputs stand high for one cycle at a time, because a handshake
  // is only seen one cycle later through the registered valid.
  reg        aw_taken;
  reg        w_taken;
  reg        ar_taken;
  reg [11:2] aw_addr;
  reg [31:0] w_data;
  reg [3:0]  w_strb;
  reg [11:2] ar_addr;

  always @(posedge axi_aclk) begin
    if (!reset_n) begin
      aw_taken <= 1'b0;
      w_taken <= 1'b0;
      ar_taken <= 1'b0;
    end else begin
      aw_taken <= s_axi_awvalid & s_axi_awready;
      w_taken <= s_axi_wvalid & s_axi_wready;
      ar_taken <= s_axi_arvalid & s_axi_arready;
    end
  end

  always @(posedge axi_aclk) begin
    if (s_axi_awready) begin
      aw_addr <= s_axi_awaddr[11:2];
    end
    if (s_axi_wready) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (s_axi_arready) begin
      ar_addr <= s_axi_araddr[11:2];
    end
  end

  // write channel
  reg aw_held;
  reg w_held;
  wire aw_ready_to_write = aw_taken | aw_held;
  wire w_ready_to_write = w_taken | w_held;
  wire write_now = aw_ready_to_write & w_ready_to_write;

  always @(posedge axi_aclk) begin
    if (!reset_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      aw_held <= aw_ready_to_write & ~write_now;
      w_held <= w_ready_to_write & ~write_now;
      s_axi_awready <= ~s_axi_awready & ~aw_ready_to_write & ~s_axi_bvalid;
      s_axi_wready <= ~s_axi_wready & ~w_ready_to_write & ~s_axi_bvalid;
      s_axi_bvalid <= write_now | (s_axi_bvalid & ~s_axi_bready);
    end
  end

  // control registers
  wire [31:0] strobe_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
  wire [31:0] write_bits = w_data & strobe_mask;
  wire write_control = write_now & (aw_addr == ADDR_CONTROL);
  wire write_rows = write_now & (aw_addr == ADDR_ROWS);
  wire write_nblk = write_now & (aw_addr == ADDR_NBLK);
  wire write_irq_enable = write_now & (aw_addr == ADDR_IRQ_ENABLE);
  wire write_flags = write_now & (aw_addr == ADDR_FLAGS);

  always @(posedge axi_aclk) begin
    if (!reset_n) begin
      control_start <= 1'b0;
      control_mode <= 1'b0;
      control_rows <= 10'd512;
      control_nblk <= 16'd1;
      irq_enable <= 5'd0;
      flags_clear <= 5'd0;
      irq <= 1'b0;
    end else begin
      control_start <= write_control & write_bits[0];
      if (write_control & w_strb[0]) begin
        control_mode <= w_data[1];
      end
      if (write_rows & w_strb[0]) begin
        control_rows[7:0] <= w_data[7:0];
      end
      if (write_rows & w_strb[1]) begin
        control_rows[9:8] <= w_data[9:8];
      end
      if (write_nblk & w_strb[0]) begin
        control_nblk[7:0] <= w_data[7:0];
      end
      if (write_nblk & w_strb[1]) begin
        control_nblk[15:8] <= w_data[15:8];
      end
      if (write_irq_enable & w_strb[0]) begin
        irq_enable <= w_data[4:0] & IRQ_ENABLE_FIELDS;
      end
      flags_clear <= write_flags ? write_bits[4:0] : 5'd0;
      irq <= |irq_pending;
    end
  end

  // read channel
  reg [31:0] read_value;

  always @(*) begin
    case (ar_addr)
      ADDR_CONTROL: read_value = {30'd0, control_mode, 1'b0};
      ADDR_ROWS: read_value = {22'd0, control_rows};
      ADDR_NBLK: read_value = {16'd0, control_nblk};
      ADDR_IRQ_ENABLE: read_value = {27'd0, irq_enable};
      ADDR_STATUS: read_value = {29'd0, status};
      ADDR_FLAGS: read_value = {27'd0, flags};
      ADDR_IRQ_PENDING: read_value = {27'd0, irq_pending};
      ADDR_COLUMN_LOOP: read_value = {16'd0, column_loop_cycles};
      ADDR_TRAILING: read_value = trailing_cycles;
      ADDR_WAIT: read_value = wait_cycles;
      ADDR_JOB: read_value = job_cycles;
      ADDR_PANEL_ROWS: read_value = {22'd0, panel_rows};
      default: read_value = 32'd0;
    endcase
  end

  always @(posedge axi_aclk) begin
    if (!reset_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_arready <= ~s_axi_arready & ~ar_taken & ~s_axi_rvalid;
      s_axi_rvalid <= ar_taken | (s_axi_rvalid & ~s_axi_rready);
    end
  end

  always @(posedge axi_aclk) begin
    if (ar_taken) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
